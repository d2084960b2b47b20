# ==============================================================
# config.mk: flow settings of the marker top
# ==============================================================

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ==============================================================
# Design
# ==============================================================

export DESIGN_NAME     = tvm_top
export DESIGN_NICKNAME = tvm_top
export PLATFORM        = asap7
export VERILOG_FILES   = $(sort $(wildcard $(TOP_ROOT)/rtl/tvm_*.sv))
export SDC_FILE        = $(TOP_ROOT)/flow/constraints/tvm_top.sdc
export SHIFT_SDC_FILE  = $(TOP_ROOT)/flow/constraints/tvm_top_shift.sdc

# ==============================================================
# Synthesis
# ==============================================================

# The tile is a black box here: the netlist needs only its ports,
# and its views join from the floorplan on. DONT_USE_CELLS is given
# on make's command line, because the platform overwrites it.

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = tvm_tile
export SYNTH_SCRIPT           = $(TOP_ROOT)/flow/tvm_top/synth.tcl
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ==============================================================
# Floorplan
# ==============================================================

export TOP_TILE_MASTER   = tvm_tile
export TOP_CHANNEL       = 6.0
export TOP_SPINE_HEIGHT  = 89.1
export TOP_CORE_MARGIN   = 1.08
export TOP_HALO_X        = 3.0
export TOP_HALO_Y        = 1.08

# ==============================================================
# Scan
# ==============================================================

export TOP_SCAN_MAX_CHAIN = 350
# Each top chain starts at a buffer beside its scan_in pin, since
# no later stage need put one there (scan_in[183] of
# tvm_top_route_09 met its first flop's SI directly).
export TOP_SCAN_HEAD_BUFFER = BUFx2_ASAP7_75t_R

# ==============================================================
# Placement
# ==============================================================

# The top's cells cover about a fifth of the spine. At 0.60 the placer
# packed the west third at up to 0.61 in 10 um bins, where the first
# detailed-route pass left most of its markers (tvm_top_final_01).
# With M8 for signals, 0.40 spread the intake's slot registers so far
# that one slot's select tree took 285 ps (setup -79.9 ps at global
# route, tvm_top_route_05); at 0.55 global routing had no overflow,
# less demand, and setup -26.9 ps (tvm_top_route_06).
export PLACE_DENSITY      = 0.55

# The placer's routability estimate and the placement stage's closing
# global route use the adjustments that overflowed where the 14-tile
# router failed (tvm_top_place_05): M2 to M4 keep 35, 50 and 60% of
# their tracks. They judge a placement; the global route of the
# routing stage uses its own, below.
export PLACE_LAYER_ADJUSTMENTS = M2 0.65 M3 0.50 M4 0.40 M5 0.15 M6 0.15 M7 0.15
export PLACE_PAD_SITES    = 0

# The worst path of tvm_top_route_04 lost 49 ps to the clock tree
# (derate on the unshared branches, less pessimism removal) and 60 to
# 70 ps of wire and slew between placement and global route, and
# repair after the tree gives each path one pass only. Placement
# repairs every path to this margin.
export PLACE_SETUP_MARGIN_PS = 80
# Signals route on M2 to M7, so the spine's M2, M4 and M6 carry all
# of the top's horizontal wiring (section 4.2 of the specification
# derives the spine's height from it).
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ==============================================================
# Clock tree
# ==============================================================

# As in the tile: the tree is estimated on M5, where it is routed.

export MIN_CLK_ROUTING_LAYER = M4
export CTS_CLOCK_LAYER       = M5
export CTS_ROOT_BUFFER       = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE      = 20
export CTS_CLUSTER_DIAMETER  = 20
export CTS_BUFFERS_TAP       = BUFx8_ASAP7_75t_L
export CLOCK_LEAF_FANOUT     = 8

# The register tree ends in eight stations, one for each eighth of
# the spine (87 um at 12 tiles), and runs along the spine get a repeater at
# least every 120 um. A station buffer drives at most 8 clock gates.
# Each gate's registers are split by station, and a piece of fewer
# than 16 joins its neighbour when their centres are within 40 um. No branch (a gate or an ungated tap)
# keeps more than 96 registers, because the tree builder spread one
# of 418 registers over 48 ps.
export CLOCK_STATIONS        = 8
export CLOCK_SEGMENT_UM      = 120
export CLOCK_STATION_BUFFER  = BUFx16f_ASAP7_75t_L
export CLOCK_GATE_GROUP      = 8
export CLOCK_BRANCH_REGS     = 96
export CLOCK_SPLIT_MIN_REGS  = 16
export CLOCK_MERGE_UM        = 40

# A gate of at most 16 registers whose enable has less than 200 ps of
# slack with ideal clocks at placement drives its registers directly,
# with no tree below it (cts.tcl). An ICGx3 drives 16 flops of a
# cluster of about 20 by 14 um.
export CLOCK_GATE_DIRECT_SLACK_PS = 200
export CLOCK_GATE_DIRECT_REGS     = 16
export CLOCK_GATE_DIRECT_CELL     = ICGx3_ASAP7_75t_L

# A direct gate steps up through these sizes until its registers'
# clock slew at SS, on placement estimates, is within the bound. The
# gate's output slew at TT is about 0.65 of that at SS in the
# library, and the wire's share is the same at both, so 60 ps at SS
# keeps TT under the 60 ps clock-pin limit with room for routing.
# The ICGx3 of 15 registers that gave 64.2 ps at TT on
# tvm_top_route_14 had no such bound.
export CLOCK_GATE_DIRECT_SIZES    = ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export CLOCK_GATE_SLEW_PS         = 60

# Sign-off's limit of clock-pin slew at TT, read by clock_slew.tcl
# after the tree and on the final database
export CLOCK_PIN_SLEW_PS          = 60

# A gate of 17 to 64 registers whose enable has less than 200 ps of
# slack at placement is cut into direct gates of at most 8 registers
# each, so that its enable loses no tree's insertion delay. A piece
# of 8 is about half the direct gate that gives 61.87 ps of clock
# slew at TT from an ICGx3 on tvm_top_route_12 (15 registers). On the
# placement of commit e33531e the rule takes one gate, that of the
# output record register (u_drain.pop, 64 registers, 173.0 ps), whose
# enable comes from rec_ready; the next gate of 17 to 64 registers
# has 269.7 ps.
export CLOCK_GATE_SPLIT_REGS      = 64
export CLOCK_GATE_SPLIT_PIECE     = 8

# Delay chains of this buffer balance the branches, the tile tree's
# taps and the two trees' roots (clock_balance.tcl), one buffer for
# each step of skew. Chains of BUFx12f drew 11.1 of the 19.7 mW of
# idle power in run tvm_top_eco_01, because they sit ahead of the
# clock gates. BUFx3 gives 19.5 ps a stage at SS and draws 0.11 uW
# per ps of delay at TT, against 17.9 ps and 0.38 uW for BUFx12f.
export CLOCK_DELAY_BUFFER    = BUFx3_ASAP7_75t_L
export CLOCK_BALANCE_STEP_PS = 20

# ==============================================================
# Timing repair
# ==============================================================

export SETUP_MARGIN_PS       = 0
export HOLD_MARGIN_PS        = 10

# Setup repair after the tree and at global route takes every
# violating endpoint once. Twenty passes on each made no progress in
# 12 minutes; one pass on each took 332 s on the tree of trial t05b
# and moved WNS from -91.7 to -57.5 ps and TNS from -12.9 to -3.9 ns.
export CTS_REPAIR_TNS        = 100
export REPAIR_PASSES         = 1

# ==============================================================
# Routing
# ==============================================================

# With 0.10 on every layer, global routing filled M2 to M4 over the
# intake to 80 to 100% (tvm_top_route_04), and the first detailed
# route left 96,896 markers there, mostly shorts and end-of-line
# spacing on M2 at the cells' pins (tvm_top_final_01). The placement
# adjustments (above) mark where the router fails, but on the routed
# stage they cost the clock: on the 12-tile top, global routing with
# them needed 17 overflow iterations, which routed the clock trunks in
# the intake's stretch at three to four times their length, so that
# the top registers' clock spread over 248 ps and setup read -551.5 ps
# (tvm_top_route_09). At 0.25 on M2 to M4, the value on which the
# tile, placed at 0.62, routes clean, the same database routed in 8
# iterations, the longest trunk's guides fell from 3.7 to 1.7 times
# its pins' half-perimeter, and the balance gave a spread of 32.7 ps
# and setup -125.7 ps before repair. At 0.50, 0.30 and 0.25 on M2 to
# M4 the 14-tile global route showed no overflow where its router then
# failed (tvm_top_route_06), so with these values the router's markers,
# not the global route's overflow, judge the intake's stretch.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15

# ==============================================================
# Repair at global route
# ==============================================================

# Hold repair on global-route parasitics reroutes each net it touches
# incrementally, and on 4,758 endpoints it made no progress in 5
# minutes, so it is left out until hold is mended after routing.
export ROUTE_HOLD_REPAIR       = 0

# ==============================================================
# Detailed routing
# ==============================================================

# Detailed routing starts only from a global route within 30 ps of
# setup closure at SS, since the router and the hold ECO then have
# little left to mend.
export ROUTE_SLACK_FLOOR_PS    = -30

export DETAILED_ROUTE_END_ITER = 64

# ==============================================================
# Post-route ECO
# ==============================================================

# The incremental routes after the global-route balance left the
# branch means over 38 ps (tvm_top_route_06), so the ECO trims them.
export ECO_CLOCK_TRIM          = 1

# Setup on extracted parasitics was 95 ps below its global-route
# figure on the four-pass route of tvm_top_route_06, so the ECO
# repairs setup by threshold swaps, sizing and pin swaps, which leave
# the routed nets in place (an empty list skips the repair).
export ECO_SETUP_MOVES         = vt_swap sizeup swap
export ECO_SETUP_REPAIR_TNS    = 100
# Slew margin of the repair pass's electrical repair, in percent of
# 320 ps, for the nets it makes, which carry no wire until routed
export ECO_SLEW_MARGIN         = 10
# Rounds of driver sizing on the extracted slews after repair_design
# (eco_procs.tcl size_slow_drivers); a trial on tvm_top_route_11's
# third pass needed three.
export ECO_SLEW_ROUNDS         = 4

# ==============================================================
# Fourth ECO pass
# ==============================================================
# The fourth repair pass swaps thresholds only, which keeps every
# routed net, so that its estimate is what its route reads, with a
# setup margin. On tvm_top_route_12 the third pass's estimate of
# +0.9 ps read -0.7 ps routed, and a fourth pass with sizing and a
# 5 ps margin estimated +4.8 ps and read -0.7 ps again: the sized
# cells' nets were routed anew. The path launches 109 ps late
# (u_intake.order_tile[12] to u_intake.room_eligible[1]).
export ECO4_SETUP_MARGIN_PS    = 5
export ECO4_SETUP_MOVES        = vt_swap

# ==============================================================
# Fill
# ==============================================================

export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
