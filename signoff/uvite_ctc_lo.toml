include = "signoff/uvite_ctc.common.toml"

# half-rate steady frames of the workload, derived in the specification (Power)
[power]
workload = "test=workload"
mode = "func_lo"
from_ns = 323000
to_ns = 555000

# the func_lo budget, half of B
[[goal]]
figure = "power_mw"
max = 16.932
