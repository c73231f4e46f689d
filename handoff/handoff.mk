HANDOFF_DIR = build/handoff
HANDOFF_LEVELS = mcol_tile mcol_row
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
# the final layouts and their views are brought up to date first; left empty, they are taken as they stand
HANDOFF_LAYOUT ?= layout
HANDOFF_THREADS ?= 4
HANDOFF_STA ?= sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD ?= $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_SCRIPTS = handoff/handoff.mk handoff/netlist.tcl handoff/write_sdc.tcl handoff/scan_enable.sdc flow/libraries.tcl handoff/pins.py flow/common.tcl
HANDOFF_CHECKS = handoff/read_gds.py handoff/read_macro.tcl handoff/read_physical.tcl handoff/read_timing.tcl handoff/compare_sdc.py \
  handoff/scan_enable.sdc flow/libraries.tcl
SRAM_LEF = $(ASAP7)/lef/fakeram_256x64.lef
SRAM_LIB = $(ASAP7)/lib/NLDM/fakeram_256x64.lib

# macros of a level, and their timing views at a corner
handoff_macro_lefs = $(if $(filter mcol_row,$(1)),$(TILE_LEF) $(SRAM_LEF))
handoff_macro_libs = $(if $(filter mcol_row,$(1)),$(TILE_DIR)/mcol_tile_$(2).lib $(SRAM_LIB))

.PHONY: handoff
.PRECIOUS: $(HANDOFF_DIR)/%/layout.stamp $(HANDOFF_DIR)/%/views.stamp

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/readback.rpt)
	@cat $^

# The layout's views must be newer than its final database, and the timing models must come from constraints
# without a driving cell, or the block's clock port driver would count into every arc.
$(HANDOFF_DIR)/%/layout.stamp: FORCE | $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	@for view in build/$*/$*.lef $(foreach corner,$(HANDOFF_CORNERS),build/$*/$*_$(corner).lib) build/$*/final.gds; do \
	  [ $$view -nt build/$*/final.odb ] || { echo "FAIL handoff: $$view is older than build/$*/final.odb"; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  sdc=build/$*/abstract_$$corner.sdc; \
	  [ -f $$sdc ] || { echo "FAIL handoff: no $$sdc, the constraints of the $$corner timing model"; exit 1; }; \
	  ! grep -q '^\s*set_driving_cell' $$sdc || { echo "FAIL handoff: $$sdc sets a driving cell"; exit 1; }; \
	done
	@sha256sum build/$*/final.odb build/$*/final.def build/$*/final.gds build/$*/final.spef build/$*/$*.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),build/$*/$*_$(corner).lib build/$*/abstract_$(corner).sdc) \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$*_$(mode).sdc) flow/$*.cfg.tcl \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_macro_libs,$*,$(corner))) $(call handoff_macro_lefs,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS, abstract, timing models and parasitics as the flow wrote them; both netlists, the pin table and an SDC
# for each mode and corner are written here
$(HANDOFF_DIR)/%/views.stamp: $(HANDOFF_DIR)/%/layout.stamp $(HANDOFF_SCRIPTS)
	@rm -rf $(@D)/logs && mkdir -p $(@D)/logs
	cp build/$*/final.gds $(@D)/$*.gds
	cp build/$*/$*.lef $(@D)/$*.lef
	for corner in $(HANDOFF_CORNERS); do cp build/$*/$*_$$corner.lib $(@D)/$*_$$corner.lib; done
	cp build/$*/final.spef $(@D)/$*.spef
	DESIGN=$* OUT_DIR=build/$* THREADS=$(HANDOFF_THREADS) HANDOFF_OUT=$(@D) TILE_LEF=$(TILE_LEF) \
	  $(PNR) handoff/netlist.tcl > $(@D)/logs/netlist.log 2>&1 || { tail -5 $(@D)/logs/netlist.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "$* $$mode $$corner: SDC"; \
	  DESIGN=$* CORNER=$$corner SDC=constraints/$*_$$mode.sdc HANDOFF_SDC=$(@D)/$*_$${mode}_$$corner.sdc \
	    NETLIST=$(@D)/$*.v SPEF=$(@D)/$*.spef MACRO_LEFS="$(call handoff_macro_lefs,$*)" \
	    MACRO_LIBS="$(subst CORNER,$$corner,$(call handoff_macro_libs,$*,CORNER))" \
	    $(HANDOFF_OPENROAD) handoff/write_sdc.tcl > $(@D)/logs/sdc_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(@D)/logs/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON_EXE) handoff/pins.py build/$*/final.def --merge axi_ > $(@D)/pins.rst
	@touch $@

# Each view is read back in a session of its own. The timer reads the netlist twice a mode and corner: with the
# hand-off SDC, and with the project's own constraints, whose port delays the hand-off SDC must reproduce. The
# second session holds the abstracts too, as sign-off's does, because without a layout database the constraints
# count the tiles' timing models among the registers whose mean arrival they take.
$(HANDOFF_DIR)/%/readback.rpt: $(HANDOFF_DIR)/%/views.stamp $(HANDOFF_CHECKS)
	@rm -rf $(@D)/readback && mkdir -p $(@D)/readback
	@status=0; report=$(@D)/readback; \
	start=$$(date +%s); \
	$(PYTHON_EXE) handoff/read_gds.py $(@D)/$*.gds --top $* --lef $(@D)/$*.lef --allow-empty fakeram_256x64 \
	  > $$report/gds.rpt 2>&1 || status=1; \
	DESIGN=$* MACRO_LEFS="$(call handoff_macro_lefs,$*)" NETLIST=$(@D)/$*_physical.v \
	  $(HANDOFF_OPENROAD) handoff/read_physical.tcl > $$report/physical.log 2>&1 || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  DESIGN=$* CORNER=$$corner LEF=$(@D)/$*.lef LIB=$(@D)/$*_$$corner.lib NETLIST=$(@D)/$*.v REPORT=$$report/macro_$$corner.rpt \
	    $(HANDOFF_OPENROAD) handoff/read_macro.tcl > $$report/macro_$$corner.log 2>&1 || status=1; \
	done; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  libs="$(subst CORNER,$$corner,$(call handoff_macro_libs,$*,CORNER))"; \
	  DESIGN=$* CORNER=$$corner MODE=$$mode MACRO_LIBS="$$libs" NETLIST=$(@D)/$*.v SPEF=$(@D)/$*.spef \
	    SDC=$(@D)/$*_$${mode}_$$corner.sdc PROJECT_SDC=0 REPORT=$$report/handoff_$${mode}_$$corner.rpt \
	    $(HANDOFF_STA) handoff/read_timing.tcl > $$report/handoff_$${mode}_$$corner.log 2>&1 || status=1; \
	  DESIGN=$* CORNER=$$corner MODE=$$mode MACRO_LIBS="$$libs" NETLIST=$(@D)/$*.v SPEF=$(@D)/$*.spef \
	    SDC=constraints/$*_$$mode.sdc PROJECT_SDC=1 REPORT=$$report/project_$${mode}_$$corner.rpt \
	    MACRO_LEFS="$(call handoff_macro_lefs,$*)" \
	    $(HANDOFF_OPENROAD) handoff/read_timing.tcl > $$report/project_$${mode}_$$corner.log 2>&1 || status=1; \
	done; done; \
	$(PYTHON_EXE) handoff/compare_sdc.py $$report --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  > $$report/compare.log 2>&1 || status=1; \
	{ echo "== $* read back in $$(( $$(date +%s) - start )) s"; \
	  grep -h '^DONE\|^FAIL\|^read\|^outline\|^LEF\|^pins\|^link\|^arcs\|^supply\|^  CORE\|^  BLOCK\|cells placed' \
	    $$report/gds.rpt $$report/physical.log $$report/macro_*.log; \
	  cat $$report/compare.log; \
	  for file in $$report/handoff_*.log $$report/project_*.log; do \
	    echo "-- $$(basename $$file .log)"; grep -h '^FIGURE\|^check_setup\|^report_check_types\|^unannotated\|^parasitics\|^DONE\|^FAIL' $$file; \
	  done; } > $@.new; \
	grep -q '^FAIL' $@.new && status=1; \
	[ $$(grep -c '^DONE' $@.new) -eq $$(( 3 + $(words $(HANDOFF_CORNERS)) * (1 + 2 * $(words $(HANDOFF_MODES))) )) ] || status=1; \
	mv $@.new $@; \
	if [ $$status -ne 0 ]; then grep '^FAIL' $@; echo "FAIL handoff: read-back of $*, see $@"; mv $@ $@.failed; exit 1; fi
