# ==============================================================
# synth.tcl: Yosys synthesis of the top with gated clocks
# ==============================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Tile parameters
# slang hands the tile's localparams to each black-box instance, and
# OpenSTA can't read a netlist with parameters on a cell.
set tile_cell [tee -q -s result.string dump t:tvm_tile]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $tile_cell] {
    setparam -unset $name t:tvm_tile
}

# Coarse and fine generic synthesis
synth -flatten -top $::env(DESIGN_NAME) -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates
# Every enable of at least eight flops gets an ICG, because a smaller
# group saves less clock power than the gate costs. The test enable
# is tied low here and moved to scan_en by the floorplan's scan step.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and feed-through buffers
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
