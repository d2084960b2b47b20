# ==============================================================
# layer_rc.tcl: wire RC of M8, which the platform leaves out
# ==============================================================

# Without it, estimates would take M8 wires as free. Resistance is
# the extraction rules' value for a minimum-width wire; capacitance
# is taken from M7, the nearest layer it gives.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
