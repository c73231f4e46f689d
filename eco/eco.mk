# functional ECO on the routed row of release 1.1: counters that stop at all ones and can be preset

ECO_NAME = mcol_row_eco1
ECO_DIR = build/$(ECO_NAME)
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_NETLIST = $(SYNTH_DIR)/$(ECO_NAME)/synth.v
ECO_SETTINGS = flow/$(ECO_NAME).cfg.tcl
ECO_ROW_SOURCES = $(addprefix $(ECO_SOURCE)/,$(ROW_SOURCES))
ECO_VIEWS = $(ECO_DIR)/mcol_row.lef $(foreach corner,slow fast typical,$(ECO_DIR)/mcol_row_$(corner).lib)

.PHONY: eco-source eco-synth eco-patch eco-final eco-abstract

eco-source: $(ECO_SOURCE)/applied.stamp
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_DIR)/eco_3_route.odb
eco-final: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
eco-abstract: $(ECO_VIEWS)

# The patched copy is made again when a patch or a copied source changes. Its design file names the
# copy's own sources.
$(ECO_DIR)/source.stamp: scripts/eco_source.py $(ECO_PATCHES) $(shell find rtl tb model models designs -type f) \
		doc/interface.rst FORCE
	$(stamp)
$(ECO_SOURCE)/applied.stamp: $(ECO_DIR)/source.stamp
	python3 scripts/eco_source.py --out $(ECO_SOURCE) $(ECO_PATCHES) > $(ECO_DIR)/source.log 2>&1 \
	  || { cat $(ECO_DIR)/source.log; exit 1; }
	cp $(ECO_DIR)/source.stamp $(ECO_SOURCE)/applied.stamp

# the changed and new registers' cones, from the base and patched netlists
ECO_LEFS = $(CELL_LEFS) $(TILE_LEF) $(ASAP7)/lef/fakeram_256x64.lef
ECO_LIBERTY = $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
$(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.rpt &: flow/eco_cones.py $(ROW_NETLIST) $(ECO_NETLIST)
	python3 flow/eco_cones.py --base $(ROW_NETLIST) --patched $(ECO_NETLIST) --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --out $(ECO_DIR)/patch.tcl --report $(ECO_DIR)/patch.rpt

# the patch on the row's database after its own ECO stage: cones, sweep, scan, repair, global and detailed route
$(ECO_DIR)/eco.stamp: flow/eco_patch.tcl $(ECO_SETTINGS) $(FLOW_COMMON) $(ECO_DIR)/patch.tcl $(ROW_DIR)/8_eco.stamp FORCE
	$(stamp)

# the row's stage environment, with the ECO's own inputs
define eco_stage
	@mkdir -p $(@D)
	START_DB=$(ROW_DIR)/8_eco.odb START_SPEF=$(ROW_DIR)/8_eco.spef PATCH=$(ECO_DIR)/patch.tcl SETTINGS=$(ECO_SETTINGS) \
	  START_STAGE=$(2) DESIGN=mcol_row OUT_DIR=$(@D) THREADS=$(LAYOUT_THREADS) CORNER=slow SDC=$(ROW_SDC) \
	  PNR_HOOKS=$(PNR_HOOKS) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
	  $(PNR) $(1) > $(basename $@).log 2>&1 \
	  || { tail -30 $(basename $@).log; exit 1; }
endef

$(ECO_DIR)/eco_3_route.odb: $(ECO_DIR)/eco.stamp $(ROW_DIR)/8_eco.odb
	$(call eco_stage,flow/eco_patch.tcl)

# the row's own finish step: fill, supplies, placement check, extraction
$(ECO_DIR)/final.stamp: flow/finish.tcl $(ECO_DIR)/eco.stamp FORCE
	$(stamp)
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/final.stamp $(ECO_DIR)/eco_3_route.odb
	$(call eco_stage,flow/finish.tcl,eco_3_route)

$(ECO_DIR)/final.gds: flow/gds.py $(ECO_DIR)/final.def $(TILE_DIR)/final.gds
	$(PYTHON_EXE) flow/gds.py --tech $(ASAP7)/KLayout/asap7.lyt --lef $(CELL_LEFS) $(TILE_LEF) $(ASAP7)/lef/fakeram_256x64.lef \
	  --gds $(CELL_GDS) $(TILE_DIR)/final.gds --allow-empty fakeram_256x64 \
	  --top mcol_row $(ECO_DIR)/final.def $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# views of the ECO row for chip integration, one corner a session
$(ECO_DIR)/views.stamp: flow/abstract.tcl $(ECO_DIR)/final.stamp FORCE
	$(stamp)
$(ECO_DIR)/mcol_row.lef $(ECO_DIR)/mcol_row_slow.lib &: $(ECO_DIR)/views.stamp $(ECO_DIR)/final.odb
	$(call run_stage,mcol_row,,flow/abstract.tcl,slow)
$(ECO_DIR)/mcol_row_fast.lib: $(ECO_DIR)/views.stamp $(ECO_DIR)/final.odb
	$(call run_stage,mcol_row,,flow/abstract.tcl,fast)
$(ECO_DIR)/mcol_row_typical.lib: $(ECO_DIR)/views.stamp $(ECO_DIR)/final.odb
	$(call run_stage,mcol_row,,flow/abstract.tcl,typical)

# The register match must stop on a patch that leaves a register without a twin: one counter flop of the
# patched netlist is renamed, and the cone script has to fail on it.
.PHONY: eco-match-check
eco-match-check: $(ECO_NETLIST)
	@mkdir -p $(ECO_DIR)/match_check
	@sed 's/u_status\.stall_count\[3\]\$$_SDFF_PP0_/u_status.stall_total[3]$$_SDFF_PP0_/' $(ECO_NETLIST) \
	  > $(ECO_DIR)/match_check/renamed.v
	@if python3 flow/eco_cones.py --base $(ROW_NETLIST) --patched $(ECO_DIR)/match_check/renamed.v --lef $(ECO_LEFS) \
	    --liberty $(ECO_LIBERTY) --out $(ECO_DIR)/match_check/patch.tcl --report $(ECO_DIR)/match_check/patch.rpt \
	    > $(ECO_DIR)/match_check/log 2>&1; then \
	  echo "FAIL eco-match-check: a register without a twin passed"; exit 1; \
	elif grep -q "no twin for register .u_status.stall_count\[3\]" $(ECO_DIR)/match_check/log; then \
	  echo "PASS eco-match-check: the cone script stops on a register without a twin"; \
	else \
	  echo "FAIL eco-match-check: the cone script failed for another reason"; cat $(ECO_DIR)/match_check/log; exit 1; fi
-include eco/checks.mk

# The [frozen] exceptions of the ECO row's sign-off are the ECO stage's swept cells and new flops:
# eco-frozen writes them, and eco-frozen-check fails when the committed list differs from the layout's.
ECO_FROZEN_ARGS = --removed $(ECO_DIR)/eco_patch.removed --report $(ECO_DIR)/eco_patch.rpt \
  --config signoff/$(ECO_NAME).frozen.toml
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_DIR)/eco_3_route.odb
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS)
eco-frozen-check: $(ECO_DIR)/eco_3_route.odb
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --check

# pictures of the ECO row with the new cells marked, drawn by KLayout from the final DEF
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.def $(ECO_DIR)/eco_3_route.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO_DIR)/final.def --lef $(CELL_LEFS) $(TILE_LEF) $(ASAP7)/lef/fakeram_256x64.lef \
	  --added $(ECO_DIR)/eco_patch.added --image doc/images/mcol_row_eco1.png --close-image doc/images/mcol_row_eco1_cells.png
