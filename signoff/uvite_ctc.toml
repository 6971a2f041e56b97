include = "signoff/uvite_ctc.common.toml"

# full-rate steady frames of the workload, derived in the specification (Power)
[power]
workload = "test=workload"
mode = "func_hi"
from_ns = 36000
to_ns = 151000

# the func_hi budget B, release 1.1's func_hi power on the same window
[[goal]]
figure = "power_mw"
max = 33.865
