include = "signoff/alewife_cmt.toml"

# Idle power: both clocks run, the block is configured as for the workload and
# no hit arrives. The window starts after the bank clear and the configuration
# writes and ends before the closing status reads, so it holds about 27,600
# idle core cycles.
[power]
workload = "+test=idle"
from_ns = 20000
to_ns = 260000
