-include tools/pnr.mk

PNR ?= openroad -exit -no_init
PNR_HOOKS ?=
OPENROAD ?= openroad
LAYOUT_THREADS ?= 4

TILE_NETLIST ?= build/synth/mcol_tile/synth.v
ROW_NETLIST ?= build/synth/mcol_row/synth.v
TILE_DIR = build/mcol_tile
ROW_DIR = build/mcol_row
TILE_LEF = $(TILE_DIR)/mcol_tile.lef
TILE_LIB = $(TILE_DIR)/mcol_tile_slow.lib
TILE_FAST_LIB = $(TILE_DIR)/mcol_tile_fast.lib

FLOW_COMMON = flow/common.tcl flow/scan.tcl flow/report.tcl flow/flow.mk

# A stage reruns only when the content of its inputs changes: each stamp holds their hashes
# and is rewritten only when these differ, so a touched but unchanged file costs nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(@D)
	DESIGN=$(1) OUT_DIR=$(@D) THREADS=$(LAYOUT_THREADS) CORNER=$(or $(4),slow) SDC=constraints/$(1)_func.sdc NETLIST=$(2) \
	  PNR_HOOKS=$(PNR_HOOKS) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
	  $(PNR) $(3) > $(basename $@).log 2>&1 \
	  || { tail -30 $(basename $@).log; exit 1; }
endef

.PHONY: FORCE layout tile-floorplan tile-pdn tile-gpl tile-place tile-abstract \
	row-floorplan row-pdn row-gpl row-place layout-pictures tile-check row-check

layout: tile-place tile-abstract row-place
tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-pdn: $(TILE_DIR)/2_pdn.odb
tile-gpl: $(TILE_DIR)/3_gpl.odb
tile-place: $(TILE_DIR)/4_place.odb
tile-abstract: $(TILE_LEF) $(TILE_LIB) $(TILE_FAST_LIB)
row-floorplan: $(ROW_DIR)/1_floorplan.odb
row-pdn: $(ROW_DIR)/2_pdn.odb
row-gpl: $(ROW_DIR)/3_gpl.odb
row-place: $(ROW_DIR)/4_place.odb

# tile
$(TILE_DIR)/1_floorplan.stamp: flow/floorplan_tile.tcl flow/mcol_tile.cfg.tcl $(FLOW_COMMON) rtl/mcol_pkg.sv \
		constraints/mcol_tile_func.sdc $(TILE_NETLIST) FORCE
	$(stamp)
$(TILE_DIR)/1_floorplan.odb: $(TILE_DIR)/1_floorplan.stamp
	$(call run_stage,mcol_tile,$(TILE_NETLIST),flow/floorplan_tile.tcl)

$(TILE_DIR)/2_pdn.stamp: flow/pdn_tile.tcl $(TILE_DIR)/1_floorplan.stamp FORCE
	$(stamp)
$(TILE_DIR)/2_pdn.odb: $(TILE_DIR)/2_pdn.stamp $(TILE_DIR)/1_floorplan.odb
	$(call run_stage,mcol_tile,,flow/pdn_tile.tcl)

$(TILE_DIR)/3_gpl.stamp: flow/gpl.tcl $(TILE_DIR)/2_pdn.stamp FORCE
	$(stamp)
$(TILE_DIR)/3_gpl.odb: $(TILE_DIR)/3_gpl.stamp $(TILE_DIR)/2_pdn.odb
	$(call run_stage,mcol_tile,,flow/gpl.tcl)

$(TILE_DIR)/4_place.stamp: flow/place.tcl $(TILE_DIR)/3_gpl.stamp FORCE
	$(stamp)
$(TILE_DIR)/4_place.odb: $(TILE_DIR)/4_place.stamp $(TILE_DIR)/3_gpl.odb
	$(call run_stage,mcol_tile,,flow/place.tcl)

$(TILE_DIR)/5_abstract.stamp: flow/abstract.tcl $(TILE_DIR)/4_place.stamp FORCE
	$(stamp)
$(TILE_LEF) $(TILE_LIB) &: $(TILE_DIR)/5_abstract.stamp $(TILE_DIR)/4_place.odb
	$(call run_stage,mcol_tile,,flow/abstract.tcl)

# the fast view in a session of its own, so that no arc takes the slow corner's delays
$(TILE_FAST_LIB): $(TILE_DIR)/5_abstract.stamp $(TILE_DIR)/4_place.odb
	$(call run_stage,mcol_tile,,flow/abstract.tcl,fast)

# row, on the tile's abstract and timing model
$(ROW_DIR)/1_floorplan.stamp: flow/floorplan_row.tcl flow/mcol_row.cfg.tcl $(FLOW_COMMON) rtl/mcol_pkg.sv \
		constraints/mcol_row_func.sdc $(ROW_NETLIST) $(TILE_LEF) $(TILE_LIB) FORCE
	$(stamp)
$(ROW_DIR)/1_floorplan.odb: $(ROW_DIR)/1_floorplan.stamp
	$(call run_stage,mcol_row,$(ROW_NETLIST),flow/floorplan_row.tcl)

$(ROW_DIR)/2_pdn.stamp: flow/pdn_row.tcl $(ROW_DIR)/1_floorplan.stamp FORCE
	$(stamp)
$(ROW_DIR)/2_pdn.odb: $(ROW_DIR)/2_pdn.stamp $(ROW_DIR)/1_floorplan.odb
	$(call run_stage,mcol_row,,flow/pdn_row.tcl)

$(ROW_DIR)/3_gpl.stamp: flow/gpl.tcl $(ROW_DIR)/2_pdn.stamp FORCE
	$(stamp)
$(ROW_DIR)/3_gpl.odb: $(ROW_DIR)/3_gpl.stamp $(ROW_DIR)/2_pdn.odb
	$(call run_stage,mcol_row,,flow/gpl.tcl)

$(ROW_DIR)/4_place.stamp: flow/place.tcl $(ROW_DIR)/3_gpl.stamp FORCE
	$(stamp)
$(ROW_DIR)/4_place.odb: $(ROW_DIR)/4_place.stamp $(ROW_DIR)/3_gpl.odb
	$(call run_stage,mcol_row,,flow/place.tcl)

# pictures, drawn by OpenROAD from the placed DEF
layout-pictures: $(TILE_DIR)/4_place.odb $(ROW_DIR)/4_place.odb
	QT_QPA_PLATFORM=offscreen DESIGN=mcol_tile DEF=$(TILE_DIR)/4_place.def IMAGE=doc/images/mcol_tile.png \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(TILE_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DESIGN=mcol_row DEF=$(ROW_DIR)/4_place.def IMAGE=doc/images/mcol_row.png TILE_LEF=$(TILE_LEF) \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(ROW_DIR)/picture.log 2>&1

# floorplan and scan targets held against the placed design and the flow's settings; the tile's
# check runs after global placement, as far as CI takes the flow
tile-check: $(TILE_DIR)/3_gpl.odb
	DESIGN=mcol_tile ODB=$(TILE_DIR)/3_gpl.odb $(PNR) scripts/check_floorplan.tcl
row-check: $(ROW_DIR)/4_place.odb
	DESIGN=mcol_row ODB=$(ROW_DIR)/4_place.odb TILE_LEF=$(TILE_LEF) $(PNR) scripts/check_floorplan.tcl
