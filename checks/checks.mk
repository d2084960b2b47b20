# ==============================================================
# checks.mk: project checks beside the sign-off command
# ==============================================================

CHECK_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD     := $(CHECK_ROOT)/build/checks
CHECK_THREADS   ?= 2
CHECK_NUM_TILES ?= 12
PYTHON          ?= python3
OPENROAD        ?= openroad

# The scripts share a module, whose byte code would land in checks/
CHECK_PYTHON    := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------
# Each level is read at its most advanced stage. A missing stage
# leaves the name of the first one, so the check reports it missing.
CHECK_TILE_DIR  := $(CHECK_ROOT)/build/tvm_tile
CHECK_TOP_DIR   := $(CHECK_ROOT)/build/tvm_top/results/asap7/tvm_top/base

CHECK_TILE_DB   ?= $(or $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,\
                     $(wildcard $(CHECK_TILE_DIR)/$(stage).odb))),$(CHECK_TILE_DIR)/3_place.odb)
CHECK_TOP_DB    ?= $(or $(lastword $(foreach stage,2_floorplan 3_place 4_cts 5_route 6_final,\
                     $(wildcard $(CHECK_TOP_DIR)/$(stage).odb))),$(CHECK_TOP_DIR)/2_floorplan.odb)

CHECK_TILE_NETLIST ?= $(or $(wildcard $(CHECK_TILE_DIR)/6_final.v),$(CHECK_TILE_DB))
CHECK_TOP_NETLIST  ?= $(or $(wildcard $(CHECK_TOP_DIR)/6_final.v),$(CHECK_TOP_DB))

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------
.PHONY: checks check-latency check-xstate check-slvt check-outline check-scan-shift check-scan-shift-top \
        check-clock-spread check-root-gate

checks: check-latency check-xstate check-slvt check-outline check-scan-shift check-scan-shift-top \
        check-clock-spread check-root-gate

check-latency:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_latency.py --build $(CHECK_BUILD)/latency \
	  --num-tiles $(CHECK_NUM_TILES) --threads $(CHECK_THREADS)

check-xstate:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_xstate.py --build $(CHECK_BUILD)/xstate \
	  --num-tiles $(CHECK_NUM_TILES)

check-slvt:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_slvt.py --build $(CHECK_BUILD)/slvt \
	  --tile $(CHECK_TILE_NETLIST) --top $(CHECK_TOP_NETLIST) --num-tiles $(CHECK_NUM_TILES)

# OpenROAD's Python has no time-out of its own, so the shell gives one.
check-outline:
	status=0; \
	cd $(CHECK_ROOT) && PYTHONDONTWRITEBYTECODE=1 timeout 300 $(OPENROAD) -python -no_splash -exit checks/check_outline.py \
	  --tile $(CHECK_TILE_DB) --top $(CHECK_TOP_DB) --num-tiles $(CHECK_NUM_TILES) || status=$$?; \
	if [ $$status -eq 124 ]; then echo "check-outline: timed out after 300 s"; fi; \
	exit $$status

check-scan-shift:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_scan_shift.py --build $(CHECK_BUILD)/scan_shift \
	  --netlist $(CHECK_TILE_NETLIST) --threads $(CHECK_THREADS)

# The top's bench on the RTL with a probe on each tile's root gate.
# CHECK_RTL_OVERRIDE names mutated copies of RTL files, each simulated
# in place of the design file of the same name. The bench took 4 to 5
# minutes to build on three threads, and the script gives the build an
# hour and each run 300 s.
CHECK_RTL_OVERRIDE      ?=
CHECK_ROOT_GATE_THREADS ?= 3
check-root-gate:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_root_gate.py --build $(CHECK_BUILD)/root_gate \
	  --num-tiles $(CHECK_NUM_TILES) --threads $(CHECK_ROOT_GATE_THREADS) \
	  $(foreach file,$(CHECK_RTL_OVERRIDE),--rtl-override $(abspath $(file)))

# Verilator took about 11 minutes to build the top's bench of about
# 430,000 cells, so the build is given 2 hours and the run, about
# 51,000 shift cycles, half an hour.
CHECK_SCAN_TOP_THREADS ?= 4
check-scan-shift-top:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_scan_shift.py --build $(CHECK_BUILD)/scan_shift_top \
	  --top tvm_top --netlist $(CHECK_TOP_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
	  --threads $(CHECK_SCAN_TOP_THREADS) --build-timeout 7200 --run-timeout 1800

# --------------------------------------------------------------
# Flat timing, core skew and idle power
# --------------------------------------------------------------
# These need the routed top and tile. The top's netlist and SPEF are
# written from its database, where a placed one gives estimated
# parasitics and figures named *_estimate. check-skew reads the
# arrivals that check-flat-timing leaves in its report folder.
CHECK_TOP_FINAL     ?= $(CHECK_TOP_DIR)/6_final.odb
CHECK_TILE_VIEWS    ?= $(CHECK_TILE_DIR)/views
CHECK_FLAT_DIR      := $(CHECK_BUILD)/h_flat_timing
CHECK_POWER_DIR     := $(CHECK_BUILD)/h_idle_power
CHECK_FINAL_THREADS ?= 4
CHECK_TOP_MODES     := func=flow/constraints/tvm_top.sdc shift=flow/constraints/tvm_top_shift.sdc

.PHONY: check-flat-timing check-skew check-idle-power

check-flat-timing:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_flat_timing.py --top-db $(CHECK_TOP_FINAL) \
	  --tile-netlist $(CHECK_TILE_VIEWS)/tvm_tile.v --tile-spef '$(CHECK_TILE_VIEWS)/tvm_tile_{corner}.spef' \
	  --num-tiles $(CHECK_NUM_TILES) --sdc $(CHECK_TOP_MODES) --corners SS FF \
	  --reports $(CHECK_FLAT_DIR) --threads $(CHECK_FINAL_THREADS)

check-skew:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_skew.py --reports $(CHECK_FLAT_DIR) \
	  --num-tiles $(CHECK_NUM_TILES) --modes func --corners SS FF

check-idle-power:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_idle_power.py --top-db $(CHECK_TOP_FINAL) \
	  --tile-netlist $(CHECK_TILE_VIEWS)/tvm_tile.v --tile-spef '$(CHECK_TILE_VIEWS)/tvm_tile_{corner}.spef' \
	  --num-tiles $(CHECK_NUM_TILES) --corner TT --build $(CHECK_POWER_DIR) --threads $(CHECK_FINAL_THREADS)

# The tile's leaf spread at each corner, as its views measured it,
# against the tile's share of the core skew budget
CHECK_SPREAD_PS ?= 30
check-clock-spread:
	@for corner in SS TT FF; do \
	  report=$(CHECK_TILE_DIR)/views/tvm_tile_clock_$$corner.txt; \
	  spread=$$(awk '$$1 == "spread_ps" { print $$2 }' $$report 2>/dev/null); \
	  if [ -z "$$spread" ]; then echo "check-clock-spread: no spread in $$report"; exit 1; fi; \
	  echo "check-clock-spread: $$corner leaf spread $$spread ps, limit $(CHECK_SPREAD_PS) ps"; \
	  awk -v s=$$spread -v l=$(CHECK_SPREAD_PS) 'BEGIN { exit !(s <= l) }' || status=1; \
	done; exit $${status:-0}

# --------------------------------------------------------------
# IR drop with four neighbouring tiles loaded
# --------------------------------------------------------------
# The sign-off gives every tile one power, so this case is judged here.
# Tiles 0 to 3 take their power from the tile's sign-off power check on
# the bench case neighbours, each at its own instance, and the other
# tiles the idle power of tile 4 on the same case. The top's own cells
# take their power from the sign-off's power check of the top on that
# case, run on CHECK_TOP_FINAL. CHECK_IR_TOP_POWER can name another
# instances.tsv, such as build/signoff/tvm_top/power/instances.tsv of
# the sustained workload. The six power runs take about 12 minutes and
# up to 4.5 GB each, two at a time, and are kept in CHECK_IR_DIR/power
# to be made again only when an input changes. The solve takes about
# 6 minutes and 5 GB.
CHECK_IR_DIR       := $(CHECK_BUILD)/h_ir_neighbours
CHECK_IR_SOURCES   ?=
CHECK_IR_TOP_POWER ?=
CHECK_IR_THREADS   ?= 2

.PHONY: check-ir-neighbours

check-ir-neighbours:
	cd $(CHECK_ROOT) && $(TILE_SIGNOFF_READY)
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) checks/check_ir_neighbours.py --db $(CHECK_TOP_FINAL) \
	  --build $(CHECK_IR_DIR) --power-build $(CHECK_IR_DIR)/power --threads $(CHECK_IR_THREADS) \
	  $(if $(CHECK_IR_SOURCES),--sources $(abspath $(CHECK_IR_SOURCES))) \
	  $(if $(CHECK_IR_TOP_POWER),--top-power $(abspath $(CHECK_IR_TOP_POWER)))
