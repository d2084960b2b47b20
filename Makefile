# ==============================================================
# Makefile: build targets of the marker
# ==============================================================

FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
PYTHON     ?= python3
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
TILE_BUILD  := build/tvm_tile
TILE_ORFS   := $(TILE_BUILD)/orfs
TILE_CONFIG := flow/tvm_tile/config.mk
TILE_RTL_DIR ?= rtl
TILE_RTL    := $(wildcard $(TILE_RTL_DIR)/tvm_*.sv)
TILE_SDC    := flow/constraints/tvm_tile.sdc flow/constraints/tvm_tile_shift.sdc flow/constraints/tvm_tile_io.sdc
TILE_OR     := QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit

export TILE_BUILD

DESIGN_CONFIG := $(abspath $(TILE_CONFIG))
include $(TILE_CONFIG)

.PHONY: tile-synth tile-floorplan tile-place ci-tile check-floorplan clean-tile

tile-synth: $(TILE_BUILD)/1_synth.odb
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb

$(TILE_BUILD)/1_synth.odb: $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG) flow/scripts/synth.tcl flow/scripts/clock_gate_test.tcl
	rm -rf $(TILE_ORFS)
	mkdir -p $(TILE_BUILD)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) TILE_RTL_DIR=$(abspath $(TILE_RTL_DIR)) WORK_HOME=$(abspath $(TILE_ORFS)) \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" synth
	cp $(TILE_ORFS)/results/asap7/tvm_tile/base/1_2_yosys.v $(TILE_BUILD)/1_synth.v
	cp $(TILE_ORFS)/reports/asap7/tvm_tile/base/synth_stat.txt $(TILE_BUILD)/1_synth_stat.txt
	cp $(TILE_ORFS)/results/asap7/tvm_tile/base/1_synth.odb $@

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.odb $(TILE_SDC) flow/scripts/tile_libs.tcl \
  flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl
	$(TILE_OR) flow/scripts/floorplan.tcl 2>&1 | tee $(TILE_BUILD)/2_floorplan.log
	test -f $@

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_floorplan.odb $(TILE_SDC) flow/scripts/tile_libs.tcl \
  flow/scripts/place.tcl flow/scripts/scan_stitch.tcl
	$(TILE_OR) flow/scripts/place.tcl 2>&1 | tee $(TILE_BUILD)/3_place.log
	test -f $@

check-floorplan: $(TILE_BUILD)/3_place.odb
	$(PYTHON) flow/check_floorplan.py --placed $(TILE_BUILD)/3_place.def \
	  --floorplan $(TILE_BUILD)/2_floorplan.def --settings $(TILE_CONFIG)

ci-tile: tile-place check-floorplan

clean-tile:
	rm -rf $(TILE_BUILD)
