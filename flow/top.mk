# ==============================================================
# top.mk: flow targets of the marker top
# ==============================================================

TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK     := $(TOP_ROOT)/build/tvm_top
TOP_CONFIG   := $(TOP_ROOT)/flow/tvm_top/config.mk
TOP_RESULTS  := $(TOP_WORK)/results/asap7/tvm_top/base
TOP_VIEWS    := $(TOP_WORK)/views
TOP_THREADS  ?= 6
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
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_RUN  = $(TOP_ORFS) run \
	TOP_TILE_LEF=$(TOP_VIEWS)/tvm_tile.lef TOP_TILE_LIB=$(TOP_VIEWS)/tvm_tile_SS.lib

# Tile database: the most advanced of its placed or later stages
TILE_WORK    ?= $(TOP_ROOT)/build/tvm_tile
TILE_DB      ?= $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(wildcard $(TILE_WORK)/$(stage).odb)))
TOP_CORNERS  := SS FF TT

.PHONY: top-synth top-views top-floorplan top-place ci-top-early

# ==============================================================
# Synthesis
# ==============================================================

top-synth: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) $(TOP_CONFIG) $(TOP_ROOT)/flow/tvm_top/synth.tcl $(TOP_SDC)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

# ==============================================================
# Tile views
# ==============================================================

top-views: $(TOP_VIEWS)/tvm_tile.lef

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

# ==============================================================
# Floorplan and placement
# ==============================================================

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_VIEWS)/tvm_tile.lef $(TOP_SCRIPTS)
	rm -f $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan
	test -s $@

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SCRIPTS) $(TOP_SDC)
	rm -f $@
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/tvm_top/place.tcl RUN_LOG_NAME_STEM=3_place
	test -s $@

# ==============================================================
# Early sign-off
# ==============================================================

ci-top-early: $(TOP_RESULTS)/1_2_yosys.v
	cd $(TOP_ROOT) && signoff run signoff/tvm_top.toml --early $(TOP_RESULTS:$(TOP_ROOT)/%=%)/1_2_yosys.v
