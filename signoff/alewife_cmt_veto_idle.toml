include = "signoff/alewife_cmt_veto.toml"

# Idle power of the final revision, on the same run and window as the base
# revision's (signoff/alewife_cmt_idle.toml)
[power]
workload = "+test=idle +cases=build/veto/src/tests/cases"
from_ns = 20000
to_ns = 260000
