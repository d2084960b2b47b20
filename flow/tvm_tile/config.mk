# ==============================================================
# config.mk: ORFS synthesis settings of the marker tile
# ==============================================================

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------
export PROJECT_ROOT       ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM            = asap7
export DESIGN_NAME         = tvm_tile
export DESIGN_NICKNAME     = tvm_tile
export TILE_RTL_DIR       ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES       = $(sort $(wildcard $(TILE_RTL_DIR)/tvm_*.sv))
export SDC_FILE            = $(PROJECT_ROOT)/flow/constraints/tvm_tile.sdc
export SYNTH_HDL_FRONTEND  = slang

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------
# LVT comes first because it gives the flops and clock buffers.
# ABC takes SLVT only where the delay target needs it.
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
export SYNTH_SCRIPT        = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export POST_SYNTH_TCL      = $(PROJECT_ROOT)/flow/scripts/clock_gate_test.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock FAx1/HAxp5 adder map is slow at SS, so ABC maps the
# squarers and comparators from plain gates.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

# Modules kept apart so that the floorplan can find the bitmap
# band by instance name.
export SYNTH_KEEP_MODULES  = tvm_bitmap tvm_lod tvm_lane

export CLOCK_GATE_CELL     = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------
export PLACE_SITE          = asap7sc7p5t
export CORE_UTILIZATION    = 54
export CORE_ASPECT_RATIO   = 0.5
export CORE_MARGIN         = 1.08
export BITMAP_CELLS        = bitmap/*
export TAP_DISTANCE        = 25
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# --------------------------------------------------------------
# Placement and routing layers
# --------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export MIN_CLK_ROUTING_LAYER = M4
export PLACE_DENSITY       = 0.62

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------
export SCAN_CHAINS         = 12
export SCAN_MAX_FLOPS      = 350

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# Clock wire RC (kohm/um, fF/um) with which the tree is built,
# balanced and trimmed, fitted to the extracted SS arrivals of run
# tvm_tile_route_02 c. Its mean came within 2.2 ps and the free
# branch's offset within 0.4 ps, where the M5 estimate was 11 and
# 12 ps off. Routing estimates the clock on CTS_CLOCK_LAYER.
export CTS_CLOCK_WIRE_RES  = 0.025
export CTS_CLOCK_WIRE_CAP  = 0.12
export CTS_CLOCK_LAYER     = M5
export CTS_ROOT_BUFFER     = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS         = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE    = 20
export CTS_CLUSTER_DIAMETER = 20

# Branches behind the clock gates are evened out after the tree by
# delay buffers on the gates' clock inputs. The coarse step inserts
# one buffer a pass into each branch that is early by more than the
# step, and each branch's buffers then take the cell of the list
# (17 to 28 ps each at SS) that brings it nearest the target.
export CLOCK_DELAY_BUFFER  = BUFx3_ASAP7_75t_L
export CLOCK_DELAY_CELLS   = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                             BUFx3_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx2_ASAP7_75t_L \
                             BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_STEP_PS = 8
export CLOCK_BALANCE_PASSES = 8

# Insertion delay from the clk pin to the flops at SS, which the
# top balances its own registers to (routed tile in a trial build of
# this flow: 292.6 ps at SS, 215.1 at TT, 171.8 at FF), and the spread allowed to the tile's
# leaves within the 100 ps core skew budget.
export CLOCK_INSERTION_PS  = 293
export CLOCK_INSERTION_TOLERANCE_PS = 10
export CLOCK_SPREAD_PS     = 30

# --------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------
# Flat timing of the top reads hold inside a tile 4 to 6 ps worse
# than the tile alone, so the tile keeps 10 ps of hold margin.
export SETUP_MARGIN_PS     = 0
export HOLD_MARGIN_PS      = 10

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------
export ROUTE_LAYER_ADJUSTMENT = 0.25
export ROUTE_SLACK_FLOOR_PS   = -25
export DETAILED_ROUTE_END_ITER = 40

# --------------------------------------------------------------
# Fill and views
# --------------------------------------------------------------
export FILL_CELLS          = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export VIEW_CORNERS        = SS TT FF
# Input checks of the views (write_views.tcl, view_checks.py). Setup
# is measured at the slowest edge that the top may give a data input,
# 10% of the clock period, which the view sets as each data input's
# max_transition for the top's repair (tile data inputs of
# tvm_top_route_11 read 0 to 290 ps at SS, half of them over 100 ps).
# The clk pin takes the slew of the top's clock taps (37.0 to 56.6 ps
# at SS on tvm_top_route_11). A BUFx8's output slew at TT and FF is
# 0.68 and 0.51 of that at SS in the library, which gives the other
# two corners. The model's clock-to-output arcs take this slew alone:
# 25 ps less at FF made them 2.3 ps earlier.
export VIEW_INPUT_SLEW_PS    = 100
export VIEW_CLOCK_SLEW_SS_PS = 50
export VIEW_CLOCK_SLEW_TT_PS = 35
export VIEW_CLOCK_SLEW_FF_PS = 27

# write_timing_model takes every clock-to-output arc from the late
# path, and the top reads hold from it too. The views of these
# corners get the early arrivals instead (view_arcs.py), measured at
# the model's loads. Hold binds at FF, where setup has hundreds of ps
# to spare; the SS view keeps the late arcs for setup.
export VIEW_EARLY_CORNERS  = FF
