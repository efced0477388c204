include = "signoff/alewife_cmt_f130.toml"

# Idle power of the 130 MHz grade over the same 27,600 idle cycles as the
# 115 MHz revisions' window of 20,000 to 260,000 ns: at 7.692 ns they run from
# 17,700 to 230,000 ns, before the closing reads and the drain
[power]
workload = "+test=idle +cases=build/f130/src/tests/cases"
from_ns = 17700
to_ns = 230000
