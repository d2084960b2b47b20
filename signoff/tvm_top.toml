# ==============================================================
# tvm_top.toml: sign-off configuration of the marker top
# ==============================================================

include = "signoff/tvm_top.limits.toml"
design  = "design.json"

# --------------------------------------------------------------
# Bench
# --------------------------------------------------------------

# Full-load power is taken over the steady window of the workload run
[power]
workload = "test=workload,case=sustained"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their chains and the clock-gate test enables are added after synthesis"
