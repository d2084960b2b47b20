# ==============================================================
# Makefile: build targets of the marker
# ==============================================================

FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
PYTHON     ?= python3
PYTHON_EXE ?= $(PYTHON)
THREADS    ?= 6

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME

# DFFHQx4 has no scan twin, so it is kept out. The platform sets this
# list itself, so it must reach ORFS on make's command line.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# --------------------------------------------------------------
# Tile
# --------------------------------------------------------------
TILE_BUILD   := build/tvm_tile
TILE_ORFS    := $(TILE_BUILD)/orfs
TILE_STAMPS  := $(TILE_BUILD)/stamps
TILE_VIEWS   := $(TILE_BUILD)/views
TILE_CONFIG  := flow/tvm_tile/config.mk
TILE_RTL_DIR ?= rtl
TILE_RTL     := $(addprefix $(TILE_RTL_DIR)/,tvm_tile.sv tvm_lod.sv tvm_squarer.sv tvm_lane.sv tvm_bitmap.sv tvm_clock_gate.sv)
TILE_SDC     := flow/constraints/tvm_tile.sdc flow/constraints/tvm_tile_shift.sdc flow/constraints/tvm_tile_io.sdc
TILE_OR      := QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit

export TILE_BUILD

DESIGN_CONFIG := $(abspath $(TILE_CONFIG))
include $(TILE_CONFIG)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-gds tile-views \
        signoff-tile ci-tile check-floorplan clean-tile FORCE

tile-synth:     $(TILE_BUILD)/1_synth.odb
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place:     $(TILE_BUILD)/3_place.odb
tile-cts:       $(TILE_BUILD)/4_cts.odb
tile-route:     $(TILE_BUILD)/5_route.odb
tile-final:     $(TILE_BUILD)/6_final.odb
tile-gds:       $(TILE_BUILD)/6_final.gds
tile-views:     $(TILE_VIEWS)/views.done

# --------------------------------------------------------------
# Stage stamps
# --------------------------------------------------------------
# A stage reruns when its stamp changes. The stamp holds a hash of
# the previous stamp, the stage's files and its settings, and it is
# rewritten only when that hash changes, so a fresh checkout with
# new file dates rebuilds nothing.
define stamp_rule
$(TILE_STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $(TILE_STAMPS)
	@{ cat $(2) /dev/null; sha256sum $(3); echo '$(foreach v,$(4),$(v)=$($(v)))'; } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SYNTH_FILES     := $(TILE_RTL) $(TILE_SDC) flow/scripts/synth.tcl flow/scripts/clock_gate_test.tcl
SYNTH_VARS      := DONT_USE_CELLS PLATFORM DESIGN_NAME SYNTH_HDL_FRONTEND CORNER ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS \
                   ADDER_MAP_FILE SYNTH_ARGS SYNTH_KEEP_MODULES CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS
FLOORPLAN_FILES := $(TILE_SDC) flow/scripts/tile_libs.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
                   flow/scripts/pdn.tcl
FLOORPLAN_VARS  := PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN BITMAP_CELLS TAP_DISTANCE \
                   IO_PLACER_H IO_PLACER_V SCAN_CHAINS SCAN_MAX_FLOPS
PLACE_FILES     := $(TILE_SDC) flow/scripts/tile_libs.tcl flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
                   flow/scripts/join_bands.tcl
PLACE_VARS      := DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY \
                   IO_PLACER_H IO_PLACER_V SCAN_CHAINS SCAN_MAX_FLOPS
CTS_FILES       := $(TILE_SDC) flow/scripts/tile_libs.tcl flow/scripts/cts.tcl flow/scripts/join_bands.tcl
CTS_VARS        := DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER CTS_CLOCK_LAYER \
                   CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_DELAY_BUFFER \
                   CLOCK_BALANCE_STEP_PS CLOCK_BALANCE_PASSES SETUP_MARGIN_PS HOLD_MARGIN_PS \
                   CLOCK_INSERTION_PS CLOCK_INSERTION_TOLERANCE_PS CLOCK_SPREAD_PS \
                   CTS_CLOCK_WIRE_RES CTS_CLOCK_WIRE_CAP CLOCK_DELAY_CELLS
ROUTE_FILES     := $(TILE_SDC) flow/scripts/tile_libs.tcl flow/scripts/route.tcl flow/scripts/join_bands.tcl \
                   flow/scripts/clock_trim.tcl
ROUTE_VARS      := DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER CTS_CLOCK_LAYER \
                   ROUTE_LAYER_ADJUSTMENT SETUP_MARGIN_PS HOLD_MARGIN_PS ROUTE_SLACK_FLOOR_PS \
                   DETAILED_ROUTE_END_ITER CTS_CLOCK_WIRE_RES CTS_CLOCK_WIRE_CAP CLOCK_DELAY_CELLS
FINAL_FILES     := $(TILE_SDC) flow/scripts/tile_libs.tcl flow/scripts/final.tcl
FINAL_VARS      := FILL_CELLS
STREAM_FILES    := flow/scripts/stream_gds.py
VIEWS_FILES     := flow/constraints/tvm_tile_view.sdc flow/constraints/tvm_tile.sdc flow/constraints/tvm_tile_io.sdc \
                   flow/scripts/write_views.tcl flow/scripts/view_checks.py flow/scripts/view_arcs.py \
                   flow/scripts/output_arrivals.tcl
VIEWS_VARS      := VIEW_CORNERS VIEW_INPUT_SLEW_PS VIEW_CLOCK_SLEW_SS_PS VIEW_CLOCK_SLEW_TT_PS VIEW_CLOCK_SLEW_FF_PS \
                   VIEW_EARLY_CORNERS

$(eval $(call stamp_rule,synth,,$(SYNTH_FILES),$(SYNTH_VARS)))
$(eval $(call stamp_rule,floorplan,$(TILE_STAMPS)/synth.hash,$(FLOORPLAN_FILES),$(FLOORPLAN_VARS)))
$(eval $(call stamp_rule,place,$(TILE_STAMPS)/floorplan.hash,$(PLACE_FILES),$(PLACE_VARS)))
$(eval $(call stamp_rule,cts,$(TILE_STAMPS)/place.hash,$(CTS_FILES),$(CTS_VARS)))
$(eval $(call stamp_rule,route,$(TILE_STAMPS)/cts.hash,$(ROUTE_FILES),$(ROUTE_VARS)))
$(eval $(call stamp_rule,final,$(TILE_STAMPS)/route.hash,$(FINAL_FILES),$(FINAL_VARS)))
$(eval $(call stamp_rule,gds,$(TILE_STAMPS)/final.hash,$(STREAM_FILES),))
$(eval $(call stamp_rule,views,$(TILE_STAMPS)/final.hash,$(VIEWS_FILES),$(VIEWS_VARS)))

FORCE:

# A stage that fails leaves no target behind to pass for up to date
.DELETE_ON_ERROR:

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
$(TILE_BUILD)/1_synth.odb: $(TILE_STAMPS)/synth.hash
	rm -rf $(TILE_ORFS) $@
	mkdir -p $(TILE_BUILD)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) TILE_RTL_DIR=$(abspath $(TILE_RTL_DIR)) WORK_HOME=$(abspath $(TILE_ORFS)) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" synth
	cp $(TILE_ORFS)/results/asap7/tvm_tile/base/1_2_yosys.v $(TILE_BUILD)/1_synth.v
	cp $(TILE_ORFS)/reports/asap7/tvm_tile/base/synth_stat.txt $(TILE_BUILD)/1_synth_stat.txt
	cp $(TILE_ORFS)/results/asap7/tvm_tile/base/1_synth.odb $@

# --------------------------------------------------------------
# Floorplan and placement
# --------------------------------------------------------------
$(TILE_BUILD)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.hash | $(TILE_BUILD)/1_synth.odb
	rm -f $@
	$(TILE_OR) flow/scripts/floorplan.tcl 2>&1 | tee $(TILE_BUILD)/2_floorplan.log
	test -f $@

$(TILE_BUILD)/3_place.odb: $(TILE_STAMPS)/place.hash | $(TILE_BUILD)/2_floorplan.odb
	rm -f $@
	$(TILE_OR) flow/scripts/place.tcl 2>&1 | tee $(TILE_BUILD)/3_place.log
	test -f $@

check-floorplan: $(TILE_BUILD)/3_place.odb
	$(PYTHON) flow/check_floorplan.py --placed $(TILE_BUILD)/3_place.def \
	  --floorplan $(TILE_BUILD)/2_floorplan.def --settings $(TILE_CONFIG)

ci-tile: tile-place check-floorplan

# --------------------------------------------------------------
# Clock tree and routing
# --------------------------------------------------------------
$(TILE_BUILD)/4_cts.odb: $(TILE_STAMPS)/cts.hash | $(TILE_BUILD)/3_place.odb
	rm -f $@
	$(TILE_OR) flow/scripts/cts.tcl 2>&1 | tee $(TILE_BUILD)/4_cts.log
	test -f $@

$(TILE_BUILD)/5_route.odb: $(TILE_STAMPS)/route.hash | $(TILE_BUILD)/4_cts.odb
	rm -f $@
	$(TILE_OR) flow/scripts/route.tcl 2>&1 | tee $(TILE_BUILD)/5_route.log
	test -f $@

# --------------------------------------------------------------
# Fill, GDS and views
# --------------------------------------------------------------
$(TILE_BUILD)/6_final.odb: $(TILE_STAMPS)/final.hash | $(TILE_BUILD)/5_route.odb
	rm -f $@
	$(TILE_OR) flow/scripts/final.tcl 2>&1 | tee $(TILE_BUILD)/6_final.log
	test -f $@

$(TILE_BUILD)/6_final.gds: $(TILE_STAMPS)/gds.hash | $(TILE_BUILD)/6_final.odb
	rm -f $@
	$(PYTHON_EXE) flow/scripts/stream_gds.py --def $(TILE_BUILD)/6_final.def --out $@ \
	  --platform $(FLOW_HOME)/platforms/asap7 2>&1 | tee $(TILE_BUILD)/6_gds.log
	test -f $@

# Each corner gets its own session, because with several corners
# loaded every timing view takes the slow clock-to-output. A missed
# clock target fails the target only after every view is written.
$(TILE_VIEWS)/views.done: $(TILE_STAMPS)/views.hash | $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds
	rm -rf $(TILE_VIEWS)
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_BUILD)/6_final.gds $(TILE_VIEWS)/tvm_tile.gds
	missed=0; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(TILE_VIEWS)/write_views_$$corner.log; \
	  VIEW_CORNER=$$corner $(TILE_OR) flow/scripts/write_views.tcl > $$log 2>&1 || { tail -3 $$log; missed=1; }; \
	  $(PYTHON) flow/scripts/view_checks.py $(TILE_VIEWS)/tvm_tile_$${corner}_model.lib \
	    $(TILE_VIEWS)/tvm_tile_checks_$$corner.tsv $(VIEW_INPUT_SLEW_PS) $(TILE_VIEWS)/tvm_tile_$${corner}_checks.lib || exit 1; \
	  path=max; case " $(VIEW_EARLY_CORNERS) " in *" $$corner "*) path=min;; esac; \
	  $(PYTHON) flow/scripts/view_arcs.py write $(TILE_VIEWS)/tvm_tile_$${corner}_checks.lib \
	    $(TILE_VIEWS)/tvm_tile_arcs_$$corner.tsv $$path $(TILE_VIEWS)/tvm_tile_$$corner.lib || exit 1; \
	  test -s $(TILE_VIEWS)/tvm_tile_$$corner.lib; \
	  test -s $(TILE_VIEWS)/tvm_tile_$$corner.spef; \
	done; \
	test -s $(TILE_VIEWS)/tvm_tile.v; \
	test -s $(TILE_VIEWS)/tvm_tile.sdc; \
	test -s $(TILE_VIEWS)/tvm_tile.lef; \
	test $$missed = 0; \
	touch $@

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
signoff-tile: tile-gds
	signoff run signoff/tvm_tile.toml -j $(THREADS)

# The top counts each tile with the power of the tile's own run, so
# it is judged only after that run has passed on the tile GDS that
# the top places. SIGNOFF_TOP_ARGS takes --record.
TILE_SIGNOFF_READY = $(PYTHON) checks/check_tile_signoff.py --report build/signoff/tvm_tile/report.json \
	--tile-gds build/tvm_tile/6_final.gds --top-gds build/tvm_top/views/tvm_tile.gds
SIGNOFF_TOP_ARGS ?=

signoff-top: top-final
	$(TILE_SIGNOFF_READY)
	signoff run signoff/tvm_top.toml -j $(THREADS) $(SIGNOFF_TOP_ARGS)

# Every level from RTL to GDS with its hand-off views, then both
# sign-off runs and the project's own checks. The builds must
# succeed; the judging steps all run, and each one's verdict goes
# into build/signoff/steps.txt.
SIGNOFF_STEPS := signoff-tile signoff-top check-latency check-xstate check-slvt check-outline \
                 check-scan-shift check-scan-shift-top check-clock-spread check-flat-timing check-skew \
                 check-idle-power check-root-gate check-ir-neighbours

.PHONY: signoff signoff-top
signoff:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-final top-handoff
	@mkdir -p build/signoff; : > build/signoff/steps.txt; status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then verdict=done; else verdict=FAILED; status=1; fi; \
	  printf '%-20s %s\n' $$step $$verdict >> build/signoff/steps.txt; \
	done; \
	cat build/signoff/steps.txt; exit $$status

clean-tile:
	rm -rf $(TILE_BUILD)

# --------------------------------------------------------------
# Top, own checks and CI
# --------------------------------------------------------------
include flow/top.mk
include flow/handoff.mk
include checks/checks.mk
include ci.mk
