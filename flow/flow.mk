-include tools/pnr.mk

PNR ?= openroad -exit -no_init
PNR_HOOKS ?=
OPENROAD ?= openroad
# The row's released layout was made at six threads; the detailed router and the repairs are not known to give the
# same layout at another count, so the count is pinned here rather than taken from the machine.
LAYOUT_THREADS ?= 6

# Both levels are laid out from the RTL of release 1.5 and changed to the present RTL by a functional ECO on their
# routed databases: stages 1 to 8 build the base, 9_function makes the change, and the tile's base views, which the
# row's base stages read, stand in $(TILE_BASE_DIR). The row's 10_coupling then gives cells on paths that the
# crosstalk estimate's coupling slows other threshold flavours, without moving a cell or a wire.
TILE_NETLIST ?= build/synth/base/mcol_tile/synth.v
ROW_NETLIST ?= build/synth/base/mcol_row/synth.v
TILE_DIR = build/mcol_tile
ROW_DIR = build/mcol_row
TILE_BASE_DIR = $(TILE_DIR)/base
TILE_LEF = $(TILE_DIR)/mcol_tile.lef
TILE_LIB = $(TILE_DIR)/mcol_tile_slow.lib
TILE_FAST_LIB = $(TILE_DIR)/mcol_tile_fast.lib
TILE_TYPICAL_LIB = $(TILE_DIR)/mcol_tile_typical.lib
TILE_BASE_VIEWS = $(TILE_BASE_DIR)/mcol_tile.lef $(foreach corner,slow fast typical,$(TILE_BASE_DIR)/mcol_tile_$(corner).lib)
ROW_VIEWS = $(ROW_DIR)/mcol_row.lef $(foreach corner,slow fast typical,$(ROW_DIR)/mcol_row_$(corner).lib)
PYTHON_EXE ?= python3
ASAP7 = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

TILE_SDC ?= constraints/mcol_tile_func.sdc
ROW_SDC ?= constraints/mcol_row_func.sdc
# the router's hooks are sourced by every stage, so they count among its inputs
FLOW_COMMON = flow/common.tcl flow/scan.tcl flow/report.tcl flow/flow.mk $(if $(PNR_HOOKS),$(sort $(wildcard $(PNR_HOOKS)/*.tcl)))

# A stage reruns only when the content of its inputs changes: each stamp holds their hashes
# and is rewritten only when these differ, so a touched but unchanged file costs nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(@D)
	$(5) DESIGN=$(1) OUT_DIR=$(@D) THREADS=$(LAYOUT_THREADS) CORNER=$(or $(4),slow) SDC=$(if $(filter mcol_row,$(1)),$(ROW_SDC),$(TILE_SDC)) NETLIST=$(2) \
	  PNR_HOOKS=$(PNR_HOOKS) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
	  $(PNR) $(3) > $(basename $@).log 2>&1 \
	  || { tail -30 $(basename $@).log; exit 1; }
endef

.PHONY: FORCE layout tile-floorplan tile-pdn tile-gpl tile-place tile-cts tile-grt tile-route tile-eco tile-final \
	tile-abstract row-floorplan row-pdn row-gpl row-place row-cts row-grt row-route row-eco row-final row-abstract \
	layout-pictures row-working-picture tile-check row-check tile-band-check clock-check tile-clock-check row-clock-check

layout: tile-final tile-abstract row-final row-abstract
tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-pdn: $(TILE_DIR)/2_pdn.odb
tile-gpl: $(TILE_DIR)/3_gpl.odb
tile-place: $(TILE_DIR)/4_place.odb
tile-cts: $(TILE_DIR)/5_cts.odb
tile-grt: $(TILE_DIR)/6_grt.odb
tile-route: $(TILE_DIR)/7_route.odb
tile-eco: $(TILE_DIR)/8_eco.odb
tile-final: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds
tile-abstract: $(TILE_LEF) $(TILE_LIB) $(TILE_FAST_LIB) $(TILE_TYPICAL_LIB)
row-floorplan: $(ROW_DIR)/1_floorplan.odb
row-pdn: $(ROW_DIR)/2_pdn.odb
row-gpl: $(ROW_DIR)/3_gpl.odb
row-place: $(ROW_DIR)/4_place.odb
row-cts: $(ROW_DIR)/5_cts.odb
row-grt: $(ROW_DIR)/6_grt.odb
row-route: $(ROW_DIR)/7_route.odb
row-eco: $(ROW_DIR)/8_eco.odb
row-final: $(ROW_DIR)/final.odb $(ROW_DIR)/final.gds
row-abstract: $(ROW_VIEWS)

# the base's sources: the RTL and constraints with the base patch applied, made again when either changes
$(BASE_DIR)/source.stamp: $(BASE_PATCH) $(sort $(TILE_SOURCES) $(ROW_SOURCES)) constraints/mcol_tile_func.sdc \
		constraints/mcol_row_func.sdc FORCE
	$(stamp)
$(BASE_SOURCE)/applied: $(BASE_DIR)/source.stamp
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	cp -r rtl constraints $(BASE_SOURCE)/
	cd $(BASE_SOURCE) && patch -p1 --quiet < $(CURDIR)/$(BASE_PATCH)
	touch $@

# tile
$(TILE_DIR)/1_floorplan.stamp: flow/floorplan_tile.tcl flow/mcol_tile.cfg.tcl $(FLOW_COMMON) rtl/mcol_pkg.sv \
		$(TILE_SDC) $(TILE_NETLIST) FORCE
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

$(TILE_DIR)/5_cts.stamp: flow/cts.tcl $(TILE_DIR)/4_place.stamp FORCE
	$(stamp)
$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/5_cts.stamp $(TILE_DIR)/4_place.odb
	$(call run_stage,mcol_tile,,flow/cts.tcl)

$(TILE_DIR)/6_grt.stamp: flow/grt.tcl $(TILE_DIR)/5_cts.stamp FORCE
	$(stamp)
$(TILE_DIR)/6_grt.odb: $(TILE_DIR)/6_grt.stamp $(TILE_DIR)/5_cts.odb
	$(call run_stage,mcol_tile,,flow/grt.tcl)

$(TILE_DIR)/7_route.stamp: flow/route.tcl $(TILE_DIR)/6_grt.stamp FORCE
	$(stamp)
$(TILE_DIR)/7_route.odb: $(TILE_DIR)/7_route.stamp $(TILE_DIR)/6_grt.odb
	$(call run_stage,mcol_tile,,flow/route.tcl)

$(TILE_DIR)/8_eco.stamp: flow/eco.tcl flow/eco_procs.tcl $(TILE_DIR)/7_route.stamp FORCE
	$(stamp)
$(TILE_DIR)/8_eco.odb: $(TILE_DIR)/8_eco.stamp $(TILE_DIR)/7_route.odb
	$(call run_stage,mcol_tile,,flow/eco.tcl)

# the base tile finished and abstracted for the row's base stages, as release 1.5 had it
$(TILE_BASE_DIR)/final.stamp: flow/finish.tcl $(TILE_DIR)/8_eco.stamp FORCE
	$(stamp)
$(TILE_BASE_DIR)/final.odb &: $(TILE_BASE_DIR)/final.stamp $(TILE_DIR)/8_eco.odb
	@mkdir -p $(@D)
	cp $(TILE_DIR)/8_eco.odb $(@D)/8_eco.odb
	$(call run_stage,mcol_tile,,flow/finish.tcl)
$(TILE_BASE_DIR)/views.stamp: flow/abstract.tcl flow/model_guard.py $(TILE_BASE_DIR)/final.stamp FORCE
	$(stamp)
$(TILE_BASE_DIR)/mcol_tile.lef $(TILE_BASE_DIR)/mcol_tile_slow.lib &: $(TILE_BASE_DIR)/views.stamp $(TILE_BASE_DIR)/final.odb
	$(call run_stage,mcol_tile,,flow/abstract.tcl,slow)
$(TILE_BASE_DIR)/mcol_tile_fast.lib: $(TILE_BASE_DIR)/views.stamp $(TILE_BASE_DIR)/final.odb
	$(call run_stage,mcol_tile,,flow/abstract.tcl,fast)
$(TILE_BASE_DIR)/mcol_tile_typical.lib: $(TILE_BASE_DIR)/views.stamp $(TILE_BASE_DIR)/final.odb
	$(call run_stage,mcol_tile,,flow/abstract.tcl,typical)

# the functional ECO on the routed base
$(TILE_DIR)/9_function.stamp: flow/function_eco.tcl flow/eco_procs.tcl $(TILE_DIR)/8_eco.stamp FORCE
	$(stamp)
$(TILE_DIR)/9_function.odb: $(TILE_DIR)/9_function.stamp $(TILE_DIR)/8_eco.odb
	$(call run_stage,mcol_tile,,flow/function_eco.tcl)

$(TILE_DIR)/final.stamp: flow/finish.tcl $(TILE_DIR)/9_function.stamp FORCE
	$(stamp)
$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef &: $(TILE_DIR)/final.stamp $(TILE_DIR)/9_function.odb
	$(call run_stage,mcol_tile,,flow/finish.tcl,,FINISH_FROM=9_function)

$(TILE_DIR)/final.gds: flow/gds.py $(TILE_DIR)/final.def
	$(PYTHON_EXE) flow/gds.py --tech $(ASAP7)/KLayout/asap7.lyt --lef $(CELL_LEFS) --gds $(CELL_GDS) \
	  --top mcol_tile $(TILE_DIR)/final.def $@ > $(TILE_DIR)/gds.log 2>&1 || { tail -20 $(TILE_DIR)/gds.log; exit 1; }

# views of the routed tile for the row, each corner in a session of its own so that no arc takes another corner's delays
$(TILE_DIR)/views.stamp: flow/abstract.tcl flow/model_guard.py $(TILE_DIR)/final.stamp FORCE
	$(stamp)
$(TILE_LEF) $(TILE_LIB) &: $(TILE_DIR)/views.stamp $(TILE_DIR)/final.odb
	$(call run_stage,mcol_tile,,flow/abstract.tcl,slow)
$(TILE_FAST_LIB): $(TILE_DIR)/views.stamp $(TILE_DIR)/final.odb
	$(call run_stage,mcol_tile,,flow/abstract.tcl,fast)
$(TILE_TYPICAL_LIB): $(TILE_DIR)/views.stamp $(TILE_DIR)/final.odb
	$(call run_stage,mcol_tile,,flow/abstract.tcl,typical)

# row, its base stages on the base tile's abstract and timing model
ROW_BASE_STAGES = 1_floorplan 2_pdn 3_gpl 4_place 5_cts 6_grt 7_route 8_eco
$(foreach stage,$(ROW_BASE_STAGES),$(ROW_DIR)/$(stage).odb): TILE_LEF = $(TILE_BASE_DIR)/mcol_tile.lef
$(foreach stage,$(ROW_BASE_STAGES),$(ROW_DIR)/$(stage).odb): TILE_LIB = $(TILE_BASE_DIR)/mcol_tile_slow.lib
$(ROW_DIR)/1_floorplan.stamp: flow/floorplan_row.tcl flow/mcol_row.cfg.tcl $(FLOW_COMMON) rtl/mcol_pkg.sv \
		$(ROW_SDC) $(ROW_NETLIST) $(TILE_BASE_VIEWS) FORCE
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

$(ROW_DIR)/5_cts.stamp: flow/cts.tcl flow/clock_structure.tcl flow/clock_balance.tcl flow/clock_procs.tcl $(ROW_DIR)/4_place.stamp FORCE
	$(stamp)
$(ROW_DIR)/5_cts.odb: $(ROW_DIR)/5_cts.stamp $(ROW_DIR)/4_place.odb
	$(call run_stage,mcol_row,,flow/cts.tcl)

$(ROW_DIR)/6_grt.stamp: flow/grt.tcl $(ROW_DIR)/5_cts.stamp FORCE
	$(stamp)
$(ROW_DIR)/6_grt.odb: $(ROW_DIR)/6_grt.stamp $(ROW_DIR)/5_cts.odb
	$(call run_stage,mcol_row,,flow/grt.tcl)

$(ROW_DIR)/7_route.stamp: flow/route.tcl $(ROW_DIR)/6_grt.stamp FORCE
	$(stamp)
$(ROW_DIR)/7_route.odb: $(ROW_DIR)/7_route.stamp $(ROW_DIR)/6_grt.odb
	$(call run_stage,mcol_row,,flow/route.tcl)

$(ROW_DIR)/8_eco.stamp: flow/eco.tcl flow/eco_procs.tcl flow/clock_trim.tcl flow/clock_procs.tcl flow/flavour_trim.tcl \
		$(ROW_DIR)/7_route.stamp FORCE
	$(stamp)
$(ROW_DIR)/8_eco.odb: $(ROW_DIR)/8_eco.stamp $(ROW_DIR)/7_route.odb
	$(call run_stage,mcol_row,,flow/eco.tcl)

# the functional ECO on the routed base, timed with the changed tile's views
$(ROW_DIR)/9_function.stamp: flow/function_eco.tcl flow/eco_procs.tcl $(ROW_DIR)/8_eco.stamp $(TILE_LEF) $(TILE_LIB) \
		$(TILE_FAST_LIB) $(TILE_TYPICAL_LIB) FORCE
	$(stamp)
$(ROW_DIR)/9_function.odb: $(ROW_DIR)/9_function.stamp $(ROW_DIR)/8_eco.odb
	$(call run_stage,mcol_row,,flow/function_eco.tcl)

# threshold flavours against the crosstalk estimate's doubled and dropped coupling on the changed row
$(ROW_DIR)/10_coupling.stamp: flow/coupling_eco.tcl flow/clock_coupling.py flow/eco_procs.tcl $(ROW_DIR)/9_function.stamp FORCE
	$(stamp)
$(ROW_DIR)/10_coupling.odb: $(ROW_DIR)/10_coupling.stamp $(ROW_DIR)/9_function.odb
	$(call run_stage,mcol_row,,flow/coupling_eco.tcl)

$(ROW_DIR)/final.stamp: flow/finish.tcl $(ROW_DIR)/10_coupling.stamp FORCE
	$(stamp)
$(ROW_DIR)/final.odb $(ROW_DIR)/final.def $(ROW_DIR)/final.v $(ROW_DIR)/final.spef &: $(ROW_DIR)/final.stamp $(ROW_DIR)/10_coupling.odb
	$(call run_stage,mcol_row,,flow/finish.tcl,,FINISH_FROM=10_coupling)

# the tiles' layouts come from the tile's own GDS; the SRAM ships a LEF view only and stays an abstract
$(ROW_DIR)/final.gds: flow/gds.py $(ROW_DIR)/final.def $(TILE_DIR)/final.gds
	$(PYTHON_EXE) flow/gds.py --tech $(ASAP7)/KLayout/asap7.lyt --lef $(CELL_LEFS) $(TILE_LEF) $(ASAP7)/lef/fakeram_256x64.lef \
	  --gds $(CELL_GDS) $(TILE_DIR)/final.gds --allow-empty fakeram_256x64 \
	  --top mcol_row $(ROW_DIR)/final.def $@ > $(ROW_DIR)/gds.log 2>&1 || { tail -20 $(ROW_DIR)/gds.log; exit 1; }

# Views of the routed row for chip integration, one corner a session. The abstract and the constraints' copies
# come from the routed row; each model from the row with the tiles' netlists on the flat parasitics.
ROW_MODEL = DESIGN=mcol_row OUT_DIR=$(ROW_DIR) THREADS=$(LAYOUT_THREADS) FLAT_SPEF=$(FLAT_SPEF) TILE_LEF=$(TILE_LEF) \
  TILE_NETLIST=$(TILE_DIR)/final.v ROW_NETLIST=$(ROW_DIR)/final.v
$(ROW_DIR)/views.stamp: flow/abstract.tcl flow/row_model.tcl scripts/flat_def.py scripts/flat_extract.tcl \
  $(ROW_DIR)/final.stamp $(TILE_DIR)/final.stamp FORCE
	$(stamp)
$(ROW_DIR)/mcol_row.lef $(ROW_DIR)/mcol_row_slow.lib &: $(ROW_DIR)/views.stamp $(ROW_DIR)/final.odb $(TILE_DIR)/final.v
	$(flat_extraction)
	$(call run_stage,mcol_row,,flow/abstract.tcl,slow,SKIP_MODEL=1)
	CORNER=slow $(ROW_MODEL) $(PNR) flow/row_model.tcl > $(ROW_DIR)/mcol_row_slow_model.log 2>&1 \
	  || { tail -20 $(ROW_DIR)/mcol_row_slow_model.log; exit 1; }
$(ROW_DIR)/mcol_row_%.lib: $(ROW_DIR)/views.stamp $(ROW_DIR)/final.odb $(TILE_DIR)/final.v
	$(flat_extraction)
	$(call run_stage,mcol_row,,flow/abstract.tcl,$*,SKIP_MODEL=1)
	CORNER=$* $(ROW_MODEL) $(PNR) flow/row_model.tcl > $(ROW_DIR)/mcol_row_$*_model.log 2>&1 \
	  || { tail -20 $(ROW_DIR)/mcol_row_$*_model.log; exit 1; }

# The row's sign-off configuration names the bump points of the power grid stage: bump-sources writes them
# into it, and bump-check fails when the committed points differ from the layout's.
.PHONY: bump-sources bump-check
BUMP_ARGS = --bumps $(ROW_DIR)/bumps.toml --floorplan $(ROW_DIR)/floorplan.rpt --config signoff/mcol_row.common.toml
bump-sources: $(ROW_DIR)/2_pdn.odb
	$(PYTHON_EXE) scripts/bump_sources.py $(BUMP_ARGS)
bump-check: $(ROW_DIR)/2_pdn.odb
	$(PYTHON_EXE) scripts/bump_sources.py $(BUMP_ARGS) --check

# pictures, drawn by OpenROAD from the placed DEF
layout-pictures: $(TILE_DIR)/final.def $(ROW_DIR)/final.def
	QT_QPA_PLATFORM=offscreen DESIGN=mcol_tile DEF=$(TILE_DIR)/final.def IMAGE=doc/images/mcol_tile.png \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(TILE_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DESIGN=mcol_row DEF=$(ROW_DIR)/final.def IMAGE=doc/images/mcol_row.png TILE_LEF=$(TILE_LEF) \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(ROW_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DESIGN=mcol_row DEF=$(ROW_DIR)/final.def IMAGE=doc/images/mcol_row_band.png TILE_LEF=$(TILE_LEF) \
	  VIEW=band $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(ROW_DIR)/picture_band.log 2>&1

# the row's working layout beside the release's picture, for a head of the branch that is not released
row-working-picture: $(ROW_DIR)/final.def $(TILE_LEF)
	QT_QPA_PLATFORM=offscreen DESIGN=mcol_row DEF=$(ROW_DIR)/final.def IMAGE=doc/images/mcol_row_working.png TILE_LEF=$(TILE_LEF) \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(ROW_DIR)/picture_working.log 2>&1

# floorplan and scan targets held against the placed design and the flow's settings; the tile's
# check runs after global placement, as far as CI takes the flow
tile-check: $(TILE_DIR)/3_gpl.odb
	DESIGN=mcol_tile ODB=$(TILE_DIR)/3_gpl.odb $(PNR) scripts/check_floorplan.tcl
row-check: $(ROW_DIR)/4_place.odb
	DESIGN=mcol_row ODB=$(ROW_DIR)/4_place.odb TILE_LEF=$(TILE_LEF) $(PNR) scripts/check_floorplan.tcl

# the tile's abstract leaves the band open, and the routed tile has nothing but its straps there
tile_setting = $(shell sed -n 's/^set $(1) //p' flow/mcol_tile.cfg.tcl)
tile-band-check: $(TILE_LEF) $(TILE_DIR)/final.def
	TILE_LEF=$(TILE_LEF) DEF=$(TILE_DIR)/final.def BAND_LAYER=$(call tile_setting,band_layer) \
	  BAND_HEIGHT=$(call tile_setting,band_height) $(PNR) scripts/check_band.tcl > $(TILE_DIR)/band_check.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^read ' $(TILE_DIR)/band_check.log | grep '^  \|^PASS\|^FAIL' \
	  || { echo "FAIL tile_band: no result"; exit 1; }; exit $$status

# Clock insertion, skew and slew of the final layouts at every corner and mode. Insertion and skew limits are the
# specification's; the slew limit is the sign-off's for clock pins at the typical corner, held here at every corner.
TILE_INSERTION_LIMIT ?= 350
TILE_SKEW_LIMIT ?= 80
ROW_INSERTION_LIMIT ?= 595
ROW_SKEW_LIMIT ?= 100
# the row's skew is the tiles' own and the tile clock pins' share
TILE_PIN_SKEW_LIMIT = $(shell echo $$(( $(ROW_SKEW_LIMIT) - $(TILE_SKEW_LIMIT) )))
CLOCK_SLEW_LIMIT ?= 60
CLOCK_CORNERS = slow typical fast

define clock_check
	@rm -f $(2)/clock_check.rpt
	@status=0; \
	for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  DESIGN=$(1) OUT_DIR=$(2) THREADS=$(LAYOUT_THREADS) CORNER=$$corner MODE=$$mode $(6) \
	    SDC=$$(if [ $$mode = func ]; then echo $(5); else echo constraints/$(1)_shift.sdc; fi) \
	    REPORT=$(2)/clock_check.rpt INSERTION_LIMIT=$(3) SKEW_LIMIT=$(4) SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) TILE_LEF=$(TILE_LEF) \
	    $(PNR) scripts/check_clock.tcl > $(2)/clock_check_$${mode}_$${corner}.log 2>&1 \
	    || { status=1; echo "clock check of $(1) failed in $$mode at $$corner"; tail -3 $(2)/clock_check_$${mode}_$${corner}.log; }; \
	done; done; \
	cat $(2)/clock_check.rpt 2>/dev/null || { echo "FAIL clock check of $(1): no report"; status=1; }; \
	exit $$status
endef

clock-check: tile-clock-check row-clock-check
tile-clock-check: $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef
	$(call clock_check,mcol_tile,$(TILE_DIR),$(TILE_INSERTION_LIMIT),$(TILE_SKEW_LIMIT),$(TILE_SDC))
row-clock-check: $(ROW_DIR)/final.odb $(ROW_DIR)/final.spef $(TILE_LIB) $(TILE_FAST_LIB) $(TILE_TYPICAL_LIB)
	$(call clock_check,mcol_row,$(ROW_DIR),$(ROW_INSERTION_LIMIT),$(ROW_SKEW_LIMIT),$(ROW_SDC),TILE_PIN_SKEW_LIMIT=$(TILE_PIN_SKEW_LIMIT))
