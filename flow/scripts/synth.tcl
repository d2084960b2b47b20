# ==============================================================
# synth.tcl: Yosys synthesis of the tile with clock gating
# ==============================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# --------------------------------------------------------------
# Coarse synthesis
# --------------------------------------------------------------
# The slang frontend names each elaborated module after its
# instance (tvm_lane$tvm_tile.g_lane[0].u_lane).
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module ${module}\$*
}

synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$::env(SYNTH_ARGS)
memory_map
opt -full -nosdff

# --------------------------------------------------------------
# Clock gating
# --------------------------------------------------------------
# Turn each synchronous reset into data plus enable, so that a gate
# in front of reset registers opens while the reset is asserted.
dffunmap -srst-only
opt -fast -nosdff
techmap
opt -fast -nosdff

# SE is tied low here and moved onto scan_en after synthesis.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)

# --------------------------------------------------------------
# Fine synthesis and mapping
# --------------------------------------------------------------
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# Registers keep the name of the RTL variable they hold.
splitnets
yosys rename -wire t:*DFF*
opt -purge

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# --------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
