GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
SYNTH_THREADS ?= 4

SYNTH_DIR = build/synth
TILE_SOURCES = rtl/mcol_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
ROW_SOURCES = rtl/mcol_pkg.sv rtl/row/mcol_row_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) \
  $(filter-out %_pkg.sv,$(wildcard rtl/row/*.sv)) rtl/mcol_row.sv

.PHONY: synth synth-tile synth-row
synth: synth-tile synth-row
synth-tile: $(SYNTH_DIR)/mcol_tile/synth.v
synth-row: $(SYNTH_DIR)/mcol_row/synth.v

# Synthesis reruns when the content of its inputs changes, not their dates: each stamp holds their hashes (the
# stamp macro of flow/flow.mk), so a fresh checkout over a kept build folder does not synthesise again.
$(SYNTH_DIR)/mcol_tile/synth.stamp: tools/synth.tcl constraints/mcol_tile_func.sdc $(TILE_SOURCES) FORCE
	$(stamp)
$(SYNTH_DIR)/mcol_tile/synth.v: $(SYNTH_DIR)/mcol_tile/synth.stamp
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(GATESYN) tools/synth.tcl mcol_tile $(@D) constraints/mcol_tile_func.sdc $(TILE_SOURCES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/flavours.rpt

# The tiles are black boxes without timing, so that the row's netlist does not follow the tile's views and is the
# same in CI, which has none, as in a full build.
$(SYNTH_DIR)/mcol_row/synth.stamp: tools/synth.tcl tools/tools.mk constraints/mcol_row_func.sdc $(ROW_SOURCES) FORCE
	$(stamp)
$(SYNTH_DIR)/mcol_row/synth.v: $(SYNTH_DIR)/mcol_row/synth.stamp
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOX=mcol_tile SYNTH_MACRO_LIBS= \
	  $(GATESYN) tools/synth.tcl mcol_row $(@D) constraints/mcol_row_func.sdc $(ROW_SOURCES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/flavours.rpt

# Synthesis of the functional ECO's base, the RTL of the layout that the ECO starts from, in its own source tree
# (flow/flow.mk) with the same relative paths, so that its netlist is that layout's netlist byte for byte.
.PHONY: synth-base
synth-base: $(SYNTH_DIR)/base/mcol_tile/synth.v $(SYNTH_DIR)/base/mcol_row/synth.v

$(SYNTH_DIR)/base/mcol_tile/synth.stamp: tools/synth.tcl $(BASE_DIR)/source.stamp FORCE
	$(stamp)
$(SYNTH_DIR)/base/mcol_tile/synth.v: $(SYNTH_DIR)/base/mcol_tile/synth.stamp $(BASE_SOURCE)/applied
	mkdir -p $(@D)
	cd $(BASE_SOURCE) && SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(GATESYN) $(CURDIR)/tools/synth.tcl mcol_tile $(CURDIR)/$(@D) constraints/mcol_tile_func.sdc $(TILE_SOURCES) \
	  > $(CURDIR)/$(@D)/synth.log 2>&1 || { tail -30 $(CURDIR)/$(@D)/synth.log; exit 1; }

$(SYNTH_DIR)/base/mcol_row/synth.stamp: tools/synth.tcl tools/tools.mk $(BASE_DIR)/source.stamp FORCE
	$(stamp)
$(SYNTH_DIR)/base/mcol_row/synth.v: $(SYNTH_DIR)/base/mcol_row/synth.stamp $(BASE_SOURCE)/applied
	mkdir -p $(@D)
	cd $(BASE_SOURCE) && SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOX=mcol_tile SYNTH_MACRO_LIBS= \
	  $(GATESYN) $(CURDIR)/tools/synth.tcl mcol_row $(CURDIR)/$(@D) constraints/mcol_row_func.sdc $(ROW_SOURCES) \
	  > $(CURDIR)/$(@D)/synth.log 2>&1 || { tail -30 $(CURDIR)/$(@D)/synth.log; exit 1; }

-include tools/eq/eq.mk

# sizing runs at another bank depth, e.g. make synth-tile-depth24
synth-tile-depth%: $(SYNTH_DIR)/mcol_tile_depth%/synth.v ;
.PRECIOUS: $(SYNTH_DIR)/mcol_tile_depth%/synth.v

$(SYNTH_DIR)/mcol_tile_depth%/synth.v: tools/synth.tcl constraints/mcol_tile_func.sdc $(TILE_SOURCES)
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_PARAMETERS="BANK_DEPTH=$*" \
	  $(GATESYN) tools/synth.tcl mcol_tile $(@D) constraints/mcol_tile_func.sdc $(TILE_SOURCES) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/flavours.rpt
