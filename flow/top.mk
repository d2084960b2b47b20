# ==============================================================
# top.mk: flow targets of the marker top
# ==============================================================

TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK     := $(TOP_ROOT)/build/tvm_top
TOP_CONFIG   := $(TOP_ROOT)/flow/tvm_top/config.mk
TOP_RESULTS  := $(TOP_WORK)/results/asap7/tvm_top/base
TOP_VIEWS    := $(TOP_WORK)/views
TOP_THREADS  ?= 6

# Settings given to the flow for a trial run, as VAR=value words
TOP_FLOW_ARGS ?=
TOP_SCRIPTS  := $(wildcard $(TOP_ROOT)/flow/tvm_top/*.tcl)
TOP_SDC      := $(TOP_ROOT)/flow/constraints/tvm_top.sdc $(TOP_ROOT)/flow/constraints/tvm_top_shift.sdc
TOP_RTL      := $(wildcard $(TOP_ROOT)/rtl/tvm_*.sv)

# The platform overwrites DONT_USE_CELLS, so it is given here.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The including Makefile exports the tile's flow settings, so the
# top's runs start from a clean environment.
TOP_ENV  = env -i PATH="$(PATH)" HOME="$(HOME)" FLOW_HOME="$(FLOW_HOME)" \
	$(if $(PYTHON_EXE),PYTHON_EXE="$(PYTHON_EXE)")
TOP_ORFS = $(TOP_ENV) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_FLOW_ARGS)
TOP_RUN  = $(TOP_ORFS) run \
	TOP_TILE_LEF=$(TOP_VIEWS)/tvm_tile.lef TOP_TILE_LIB=$(TOP_VIEWS)/tvm_tile_SS.lib

# Tile database: the most advanced of its placed or later stages
TILE_WORK    ?= $(TOP_ROOT)/build/tvm_tile
TILE_DB      ?= $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(wildcard $(TILE_WORK)/$(stage).odb)))
TOP_CORNERS  := SS FF TT
TOP_STAMPS   := $(TOP_WORK)/stamps

# ==============================================================
# Stage stamps
# ==============================================================
# As for the tile, a stage reruns when the content of its files,
# its sections of config.mk or the stamp of the stage before it
# changes, and never for a file's date alone.
hash := \#
top_config_sections = awk -v want='$(1)' 'BEGIN { n = split(want, list, "|") } \
	/^$(hash) [A-Z]/ && rule { name = substr($$0, 3); keep = 0; for (i = 1; i <= n; i++) if (name == list[i]) keep = 1 } \
	{ rule = ($$0 ~ /^$(hash) =+$$/) } keep' $(TOP_CONFIG)

define top_stamp_rule
$(TOP_STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $(TOP_STAMPS)
	@{ cat $(2) /dev/null; sha256sum $(3); $$(call top_config_sections,$(4)); } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

TOP_DIR := $(TOP_ROOT)/flow/tvm_top
$(eval $(call top_stamp_rule,synth,,$(TOP_RTL) $(TOP_DIR)/synth.tcl $(TOP_SDC),Design|Synthesis))
$(eval $(call top_stamp_rule,floorplan,$(TOP_STAMPS)/synth.hash $(TOP_VIEWS)/tvm_tile.lef $(TOP_VIEWS)/tvm_tile_SS.lib,$(addprefix $(TOP_DIR)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl) $(TOP_SDC),Floorplan|Scan))
$(eval $(call top_stamp_rule,place,$(TOP_STAMPS)/floorplan.hash $(TOP_VIEWS)/tvm_tile_SS.lib,$(addprefix $(TOP_DIR)/,place.tcl scan_stitch.tcl layer_rc.tcl) $(TOP_SDC),Placement|Scan))
$(eval $(call top_stamp_rule,cts,$(TOP_STAMPS)/place.hash $(TOP_VIEWS)/tvm_tile.lef,$(addprefix $(TOP_DIR)/,cts.tcl clock_balance.tcl corners.tcl layer_rc.tcl clock_slew.tcl) $(TOP_SDC) $(addprefix $(TOP_VIEWS)/tvm_tile_,SS.lib FF.lib clock_SS.txt),Clock tree|Timing repair))
$(eval $(call top_stamp_rule,grt,$(TOP_STAMPS)/cts.hash,$(addprefix $(TOP_DIR)/,grt.tcl clock_balance.tcl corners.tcl layer_rc.tcl) $(TOP_SDC) $(TOP_VIEWS)/tvm_tile_clock_SS.txt,Clock tree|Routing))
$(eval $(call top_stamp_rule,grt_repair,$(TOP_STAMPS)/grt.hash,$(addprefix $(TOP_DIR)/,grt_repair.tcl clock_balance.tcl corners.tcl layer_rc.tcl) $(TOP_SDC),Routing|Timing repair|Repair at global route))
# The route's snapshots are kept for a route_start stamp, so that a
# changed route.tcl resumes the route rather than starting it anew.
$(eval $(call top_stamp_rule,route_start,$(TOP_STAMPS)/grt_repair.hash,$(TOP_DIR)/corners.tcl,Detailed routing))
$(eval $(call top_stamp_rule,route,$(TOP_STAMPS)/route_start.hash,$(TOP_DIR)/route.tcl $(TOP_DIR)/route_steps.tcl,))
$(eval $(call top_stamp_rule,eco,$(TOP_STAMPS)/route.hash,$(addprefix $(TOP_DIR)/,eco.tcl eco_procs.tcl eco_route.tcl eco_check.tcl route_steps.tcl clock_balance.tcl clock_trim.tcl corners.tcl layer_rc.tcl) $(TOP_SDC),Timing repair|Detailed routing|Post-route ECO))
$(eval $(call top_stamp_rule,eco2,$(TOP_STAMPS)/eco.hash,$(TOP_DIR)/eco.tcl,))
$(eval $(call top_stamp_rule,eco3,$(TOP_STAMPS)/eco2.hash,$(TOP_DIR)/eco.tcl,))
$(eval $(call top_stamp_rule,eco4,$(TOP_STAMPS)/eco3.hash,$(TOP_DIR)/eco.tcl,Fourth ECO pass))
$(eval $(call top_stamp_rule,final,$(TOP_STAMPS)/eco4.hash,$(addprefix $(TOP_DIR)/,final.tcl corners.tcl clock_slew.tcl) $(TOP_SDC) $(TOP_VIEWS)/tvm_tile_TT.lib,Fill))
$(eval $(call top_stamp_rule,gds,$(TOP_STAMPS)/final.hash,$(TOP_ROOT)/flow/scripts/stream_gds.py $(TOP_VIEWS)/tvm_tile.gds,))

.PHONY: top-synth top-views top-floorplan top-place top-cts top-grt top-route top-eco top-eco2 top-eco3 top-eco4 top-final top-bumps ci-top-early

# ==============================================================
# Synthesis
# ==============================================================

top-synth: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	touch $@

# ==============================================================
# Tile views
# ==============================================================

top-views: $(TOP_VIEWS)/tvm_tile.lef

# The routed tile's hand-off views are used once they exist, and
# views written from its most advanced database before that.
TILE_FINAL_VIEWS := $(TILE_WORK)/views
TILE_VIEWS_DONE  := $(wildcard $(TILE_FINAL_VIEWS)/views.done)

ifneq ($(TILE_VIEWS_DONE),)
$(TOP_VIEWS)/tvm_tile.lef: $(TILE_VIEWS_DONE)
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	cp $(TILE_FINAL_VIEWS)/tvm_tile.lef $(TILE_FINAL_VIEWS)/tvm_tile.v $(TILE_FINAL_VIEWS)/tvm_tile.gds $(TOP_VIEWS)/
	for corner in $(TOP_CORNERS); do \
	    cp $(TILE_FINAL_VIEWS)/tvm_tile_$$corner.lib $(TILE_FINAL_VIEWS)/tvm_tile_$$corner.spef \
	       $(TILE_FINAL_VIEWS)/tvm_tile_clock_$$corner.txt $(TOP_VIEWS)/ || exit 1; \
	done
else
$(TOP_VIEWS)/tvm_tile.lef: $(TILE_DB) $(TOP_ROOT)/flow/scripts/top_write_views.tcl
	@test -n "$(TILE_DB)" || { echo "top-views: no placed tile database under $(TILE_WORK)"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_CORNERS); do \
	    $(TOP_ENV) VIEW_CORNER=$$corner TILE_DB=$(TILE_DB) VIEWS_DIR=$(TOP_VIEWS) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(TOP_THREADS) \
	    openroad -exit -no_init -no_splash $(TOP_ROOT)/flow/scripts/top_write_views.tcl \
	        > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done
	for corner in $(TOP_CORNERS); do test -s $(TOP_VIEWS)/tvm_tile_$$corner.lib || exit 1; done
endif

# ==============================================================
# Floorplan and placement
# ==============================================================

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash | $(TOP_RESULTS)/1_2_yosys.v
	rm -f $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan
	test -s $@

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.hash | $(TOP_RESULTS)/2_floorplan.odb
	rm -f $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/place.tcl RUN_LOG_NAME_STEM=3_place
	test -s $@

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.hash | $(TOP_RESULTS)/3_place.odb
	rm -f $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/cts.tcl RUN_LOG_NAME_STEM=4_cts
	test -s $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/clock_slew.tcl RUN_LOG_NAME_STEM=4_cts_clock_slew CLOCK_SLEW_STAGE=4_cts

top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_balance.odb: $(TOP_STAMPS)/grt.hash | $(TOP_RESULTS)/4_cts.odb
	rm -f $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/grt.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -s $@

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt_repair.hash | $(TOP_RESULTS)/5_1_balance.odb
	rm -f $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	test -s $@

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.hash | $(TOP_RESULTS)/5_1_grt.odb
	rm -f $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/route.tcl RUN_LOG_NAME_STEM=5_route \
		ROUTE_START_KEY=$$(cat $(TOP_STAMPS)/route_start.hash)
	test -s $@

# The clock tree is trimmed on the routed database with extracted
# parasitics, and the changed nets are routed again.
#
# Each ECO pass is a repair session (eco.tcl), route sessions
# (eco_route.tcl) and a check session (eco_check.tcl). A route
# session that meets DRT-1231 writes its database and asks for a new
# session, up to four in all. The fourth argument sets variables of
# the repair session alone.
define top_eco_pass
	rm -f $(TOP_RESULTS)/$(3).odb $(TOP_RESULTS)/$(3)_work.odb $(TOP_WORK)/reports/asap7/tvm_top/base/$(3)_route_sessions.txt
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/eco.tcl RUN_LOG_NAME_STEM=$(3) ECO_PASS=$(1) ECO_IN=$(2) ECO_OUT=$(3).odb $(4)
	status=$(TOP_WORK)/reports/asap7/tvm_top/base/$(3)_route_status.txt; \
	for session in 1 2 3 4; do \
	  $(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/eco_route.tcl RUN_LOG_NAME_STEM=$(3)_route_$$session ECO_OUT=$(3).odb || exit 1; \
	  cat $$status >> $(TOP_WORK)/reports/asap7/tvm_top/base/$(3)_route_sessions.txt || exit 1; \
	  if grep -q '^routed' $$status; then break; fi; \
	done; \
	grep -q '^routed' $$status || { echo "top $(3): no route session ended routed"; exit 1; }
	mv $(TOP_RESULTS)/$(3)_work.odb $(TOP_RESULTS)/$(3).odb
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/eco_check.tcl RUN_LOG_NAME_STEM=$(3)_check ECO_PASS=$(1) ECO_IN=$(2) ECO_OUT=$(3).odb \
	  || { rm -f $(TOP_RESULTS)/$(3).odb; exit 1; }
endef

top-eco: $(TOP_RESULTS)/5_3_eco.odb

$(TOP_RESULTS)/5_3_eco.odb: $(TOP_STAMPS)/eco.hash | $(TOP_RESULTS)/5_route.odb
	$(call top_eco_pass,trim,5_route.odb,5_3_eco)

# The first ECO pass trims the clock tree; the second repairs setup
# and hold on the first pass's extracted route (eco.tcl says why the
# two jobs do not share a session).
top-eco2: $(TOP_RESULTS)/5_4_eco.odb

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco2.hash | $(TOP_RESULTS)/5_3_eco.odb
	$(call top_eco_pass,repair,5_3_eco.odb,5_4_eco)

# A third pass repairs again on the second pass's extracted route.
# The second pass's buffers carry no wire until they are routed, so
# its estimate is optimistic: +0.1 ps of setup and 0 slew violations
# became -37.3 ps and 12 pins over 320 ps once routed
# (tvm_top_route_11). The third pass sees every net extracted.
top-eco3: $(TOP_RESULTS)/5_5_eco.odb

$(TOP_RESULTS)/5_5_eco.odb: $(TOP_STAMPS)/eco3.hash | $(TOP_RESULTS)/5_4_eco.odb
	$(call top_eco_pass,repair,5_4_eco.odb,5_5_eco)

# A fourth pass repairs the third pass's extracted route with the
# moves and setup margin of config.mk's section "Fourth ECO pass".
top_config_value = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_CONFIG))
top-eco4: $(TOP_RESULTS)/5_6_eco.odb

$(TOP_RESULTS)/5_6_eco.odb: $(TOP_STAMPS)/eco4.hash | $(TOP_RESULTS)/5_5_eco.odb
	$(call top_eco_pass,repair,5_5_eco.odb,5_6_eco,SETUP_MARGIN_PS=$(call top_config_value,ECO4_SETUP_MARGIN_PS) \
	  ECO_SETUP_MOVES='$(call top_config_value,ECO4_SETUP_MOVES)')

top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.hash | $(TOP_RESULTS)/5_6_eco.odb
	rm -f $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/final.tcl RUN_LOG_NAME_STEM=6_final
	test -s $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/clock_slew.tcl RUN_LOG_NAME_STEM=6_final_clock_slew CLOCK_SLEW_STAGE=6_final \
	  CLOCK_SLEW_SPEF=6_final.spef

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds.hash | $(TOP_RESULTS)/6_final.odb
	rm -f $@
	cd $(TOP_ROOT) && $(PYTHON_EXE) flow/scripts/stream_gds.py --def $(TOP_RESULTS)/6_final.def --out $@ \
	  --platform $(FLOW_HOME)/platforms/asap7 --top tvm_top --vias V1,V2,V3,V4,V5,V6,V7,V8 \
	  --macro tvm_tile $(TOP_VIEWS)/tvm_tile.lef $(TOP_VIEWS)/tvm_tile.gds 2>&1 | tee $(TOP_WORK)/6_gds.log
	test -s $@

# Feed points for the IR analysis, regenerated from the floorplan
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	cd $(TOP_ROOT) && $(TOP_ENV) openroad -python -exit flow/tvm_top/bumps.py $< signoff/tvm_top_power.toml

# ==============================================================
# Early sign-off
# ==============================================================

ci-top-early: $(TOP_RESULTS)/1_2_yosys.v
	cd $(TOP_ROOT) && signoff run signoff/tvm_top.toml --early $(TOP_RESULTS:$(TOP_ROOT)/%=%)/1_2_yosys.v

# ==============================================================
# Hand-off views
# ==============================================================
# Each corner gets its own session, because with several corners
# loaded every timing view takes the slow clock-to-output. The
# database and GDS can be pointed at another routed top.

TOP_HANDOFF        ?= $(TOP_WORK)/handoff
TOP_HANDOFF_DB     ?= $(TOP_RESULTS)/6_final.odb
TOP_HANDOFF_GDS    ?= $(TOP_RESULTS)/6_final.gds
TOP_HANDOFF_FILES  := $(TOP_ROOT)/flow/scripts/write_top_views.tcl $(TOP_ROOT)/flow/constraints/tvm_top_view.sdc $(TOP_SDC)
TOP_HANDOFF_TILE   := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/tvm_tile_$(corner).lib)
TOP_HANDOFF_VIEWS  := tvm_top.gds tvm_top.lef tvm_top.v tvm_top.sdc \
                      $(foreach corner,$(TOP_CORNERS),tvm_top_$(corner).lib tvm_top_$(corner).spef)

# The stamp takes the database and GDS as content, so the views are
# rewritten only when the routed top or a script really changed.
$(eval $(call top_stamp_rule,handoff,$(TOP_HANDOFF_DB) $(TOP_HANDOFF_GDS),$(TOP_HANDOFF_FILES) $(TOP_HANDOFF_TILE),))

.PHONY: top-handoff

top-handoff: $(TOP_HANDOFF)/handoff.done

$(TOP_HANDOFF)/handoff.done: $(TOP_STAMPS)/handoff.hash
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)/logs
	cp $(TOP_HANDOFF_GDS) $(TOP_HANDOFF)/tvm_top.gds
	missed=0; \
	for corner in $(TOP_CORNERS); do \
	  log=$(TOP_HANDOFF)/logs/write_top_views_$$corner.log; \
	  ( cd $(TOP_ROOT) && $(TOP_ENV) VIEW_CORNER=$$corner TOP_HANDOFF=$(TOP_HANDOFF) \
	      TOP_HANDOFF_DB=$(TOP_HANDOFF_DB) TOP_TILE_VIEWS=$(TOP_VIEWS) \
	      openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/scripts/write_top_views.tcl ) \
	    > $$log 2>&1 || { tail -3 $$log; missed=1; }; \
	done; \
	for view in $(TOP_HANDOFF_VIEWS); do \
	  test -s $(TOP_HANDOFF)/$$view || { echo "top-handoff: $$view is missing or empty"; missed=1; }; \
	done; \
	test $$missed = 0
	touch $@

# ==============================================================
# Congestion picture
# ==============================================================
# A GUI session routes the global-route database again to fill the
# heat map, so this is a target of its own.

TOP_REPORTS := $(TOP_WORK)/reports/asap7/tvm_top/base

.PHONY: top-congestion-map

top-congestion-map: $(TOP_REPORTS)/5_route_congestion.png

$(TOP_REPORTS)/5_route_congestion.png: $(TOP_RESULTS)/5_1_grt.odb $(TOP_ROOT)/flow/scripts/congestion_map.tcl
	mkdir -p $(TOP_REPORTS)
	cd $(TOP_REPORTS) && $(TOP_ENV) QT_QPA_PLATFORM=offscreen THREADS=$(TOP_THREADS) MAP_DB=$< MAP_PNG=$@ MAP_WIDTH=3000 \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 \
	  MAX_ROUTING_LAYER="$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(TOP_CONFIG))" \
	  ROUTE_LAYER_ADJUSTMENTS="$$(sed -n 's/^export ROUTE_LAYER_ADJUSTMENTS *= *//p' $(TOP_CONFIG))" \
	  openroad -gui -no_splash $(TOP_ROOT)/flow/scripts/congestion_map.tcl > $(TOP_REPORTS)/5_route_congestion_map.log 2>&1
	test -s $@

# ==============================================================
# Router marker picture
# ==============================================================
# The detailed router's markers are drawn over the routed top, taken
# from 5_route.odb or, once only the final stage's is kept, from
# 6_final.odb. A DEF is written from that database when none is newer.
# No flow stage is a prerequisite, so the target never starts a
# route. A report newer than the database is refused, since a route
# still running leaves one.

TOP_MARKER_RUN ?=
TOP_MARKER_OUT ?= $(TOP_REPORTS)/5_route_markers
TOP_MARKER_RPT := $(TOP_REPORTS)/5_route_drc.rpt
TOP_MARKER_DB   = $(firstword $(wildcard $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.odb))
TOP_MARKER_DEF  = $(TOP_MARKER_DB:.odb=.def)

.PHONY: top-marker-map

top-marker-map:
	@test -n '$(TOP_MARKER_RUN)' || { echo "top-marker-map: name the run, e.g. TOP_MARKER_RUN=tvm_top_final_01"; exit 1; }
	@test -n '$(TOP_MARKER_DB)' || { echo "top-marker-map: no 5_route.odb or 6_final.odb in $(TOP_RESULTS)"; exit 1; }
	@test ! $(TOP_MARKER_RPT) -nt $(TOP_MARKER_DB) || \
	  { echo "top-marker-map: $(TOP_MARKER_RPT) is newer than $(TOP_MARKER_DB)"; exit 1; }
	mkdir -p $(dir $(TOP_MARKER_OUT))
	if [ ! -s $(TOP_MARKER_DEF) -o $(TOP_MARKER_DB) -nt $(TOP_MARKER_DEF) ]; then \
	  $(TOP_ENV) openroad -no_init -no_splash -exit \
	    <(printf 'read_db %s\nwrite_def %s\n' $(TOP_MARKER_DB) $(TOP_MARKER_DEF).partial) \
	    > $(TOP_MARKER_OUT)_def.log 2>&1 || { tail -5 $(TOP_MARKER_OUT)_def.log; exit 1; }; \
	  mv $(TOP_MARKER_DEF).partial $(TOP_MARKER_DEF); \
	fi
	cd $(TOP_ROOT) && $(PYTHON_EXE) flow/scripts/marker_map.py --report $(TOP_MARKER_RPT) --def $(TOP_MARKER_DEF) \
	  --lef $(TOP_VIEWS)/tvm_tile.lef --run '$(TOP_MARKER_RUN)' --out $(TOP_MARKER_OUT).png \
	  $$(awk '$$1 == "router_markers" && $$2 == 0 { print "--allow-empty" }' $(TOP_REPORTS)/5_route_summary.txt 2>/dev/null) \
	  > $(TOP_MARKER_OUT).txt
	cat $(TOP_MARKER_OUT).txt

# ==============================================================
# Layout picture for the run records
# ==============================================================
# The final stage's picture, scaled to 1600 pixels wide with
# ImageMagick, as runs/NAME.png.

TOP_PICTURE_RUN ?=

.PHONY: top-picture

top-picture:
	@test -n '$(TOP_PICTURE_RUN)' || { echo "top-picture: name the run, e.g. TOP_PICTURE_RUN=tvm_top_route_09"; exit 1; }
	@test -s $(TOP_REPORTS)/6_final.png || { echo "top-picture: no $(TOP_REPORTS)/6_final.png"; exit 1; }
	convert $(TOP_REPORTS)/6_final.png -resize 1600x $(TOP_ROOT)/runs/$(TOP_PICTURE_RUN).png
