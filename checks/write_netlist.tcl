# ==============================================================
# write_netlist.tcl: Verilog netlist of a placed database
# ==============================================================

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
