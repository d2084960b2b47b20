# ==============================================================
# tvm_top.toml: sign-off configuration of the marker top
# ==============================================================

include  = ["signoff/tvm_top.limits.toml", "signoff/tvm_top_power.toml"]
design   = "design.json"

# The flat top holds about 430,000 cells, so every tool gets three
# times its usual time.
patience = 3

# --------------------------------------------------------------
# Bench
# --------------------------------------------------------------

# Full-load power is taken over the steady window of the workload run
[power]
workload = "test=workload,case=sustained"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

# --------------------------------------------------------------
# Files
# --------------------------------------------------------------

[files]
synth = "build/tvm_top/results/asap7/tvm_top/base/1_2_yosys.v"
odb   = "build/tvm_top/results/asap7/tvm_top/base/6_final.odb"
gds   = "build/tvm_top/results/asap7/tvm_top/base/6_final.gds"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/tvm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tvm_top_shift.sdc"]

# --------------------------------------------------------------
# Hardened tile
# --------------------------------------------------------------

[[macro]]
name = "tvm_tile"
lef  = "build/tvm_top/views/tvm_tile.lef"
gds  = "build/tvm_top/views/tvm_tile.gds"
lib  = { slow = "build/tvm_top/views/tvm_tile_SS.lib", typical = "build/tvm_top/views/tvm_tile_TT.lib", fast = "build/tvm_top/views/tvm_tile_FF.lib" }

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, the top's chains and the clock-gate test enables are added by the floorplan and placement scripts; the tile chains are wired through in the RTL"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each sampled by two plain flops of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request", "u_regs.acknowledge", "u_core_reset_sync.rst_n_out"]
reason = "four-phase APB request and acknowledge, and the core reset state seen by the pclk side"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_index", "u_regs.core_write", "u_regs.core_wdata", "u_regs.core_rdata"]
reason = "address, write data and read data are held while the request or acknowledge that qualifies them is high"

# --------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------

# The resolve unit abuts: a BUFx2 drives one BUFx4 input and 20 um of M4.
[[timing.port]]
name    = "quad_*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.3

# Records and APB cross the engine behind repeaters: 100 um of M4.
[[timing.port]]
name    = "rec_*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name    = "apb_*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "scan_*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "presetn"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name   = "pclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name      = "quad_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "rec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
