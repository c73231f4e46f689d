# the project's own checks of targets that the sign-off command does not measure

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 3
CHECK_PNR ?= $(PNR) -threads $(CHECK_THREADS)
CHECK_ASAP7 = $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_TILE_LEF ?= build/mcol_tile/mcol_tile.lef
CHECK_TILE_LIB ?= build/mcol_tile/mcol_tile_slow.lib

# The sources under test: the frozen design's own, or a patched copy (its folder with a trailing slash) and
# the design file that names the copy's files.
CHECK_SOURCE_PREFIX ?=
CHECK_DESIGN ?= designs/mcol_row.json

-include tools/checks.mk

# Each check takes the final layout of a level where it exists, and otherwise the latest stage.
check_latest = $(or $(wildcard $(1)/final.$(2)),$(lastword $(wildcard $(foreach stage,4_place 5_cts 6_grt 7_route,$(1)/$(stage).$(2)))))
CHECK_TILE_DEF ?= $(call check_latest,build/mcol_tile,def)
CHECK_ROW_DEF ?= $(call check_latest,build/mcol_row,def)
CHECK_TILE_NETLIST ?= build/mcol_tile/final.v
CHECK_TILE_SPEF ?= build/mcol_tile/final.spef

# Until the row is finished its netlist and parasitics are written from its latest DEF, with wires estimated from placement.
ifneq ($(wildcard build/mcol_row/final.v),)
CHECK_ROW_NETLIST ?= build/mcol_row/final.v
CHECK_ROW_SPEF ?= build/mcol_row/final.spef
else
CHECK_ROW_NETLIST ?= $(CHECKS_DIR)/row/$(basename $(notdir $(CHECK_ROW_DEF))).v
CHECK_ROW_SPEF ?= $(CHECKS_DIR)/row/$(basename $(notdir $(CHECK_ROW_DEF))).spef
endif

.PHONY: checks check-vt check-scan check-scan-tile check-scan-row check-reset-x check-tile-reset check-stall check-power \
	check-flat-timing check-row-netlist check-pointer-probe

checks: check-vt check-scan check-reset-x check-tile-reset check-stall check-power check-flat-timing check-pointer-probe \
  eq-tile-final

# the testbench's pointer probe, replayed in a port model with every faulty pointer rule
check-pointer-probe:
	python3 model/pointer_probe_check.py

# The row's files are written in the recipes rather than by rules, so that no check ever starts a stage of the flow.
define check_row_netlist
	@if [ "$(CHECK_ROW_NETLIST)" = "$(CHECKS_DIR)/row/$(basename $(notdir $(CHECK_ROW_DEF))).v" ] \
	    && ! [ "$(CHECK_ROW_NETLIST)" -nt "$(CHECK_ROW_DEF)" -a "$(CHECK_ROW_SPEF)" -nt "$(CHECK_ROW_DEF)" ]; then \
	  mkdir -p $(CHECKS_DIR)/row; \
	  ESTIMATE_DEF=$(CHECK_ROW_DEF) TILE_LEF=$(CHECK_TILE_LEF) TILE_LIB=$(CHECK_TILE_LIB) \
	    ROW_NETLIST=$(CHECK_ROW_NETLIST) ROW_SPEF=$(CHECK_ROW_SPEF) \
	    $(CHECK_PNR) scripts/check_flat_timing.tcl > $(CHECKS_DIR)/row/estimate.log 2>&1 \
	    || { echo "FAIL row netlist: cannot write it from $(CHECK_ROW_DEF)"; tail -5 $(CHECKS_DIR)/row/estimate.log; exit 1; }; \
	fi
endef

check-row-netlist:
	$(check_row_netlist)

# threshold voltage share, per level
check-vt:
	@mkdir -p $(CHECKS_DIR)/vt
	@status=0; \
	DESIGN=mcol_tile DEF=$(CHECK_TILE_DEF) $(CHECK_PNR) scripts/check_vt.tcl > $(CHECKS_DIR)/vt/mcol_tile.log 2>&1 || status=1; \
	DESIGN=mcol_row DEF=$(CHECK_ROW_DEF) MACRO_LEFS="$(CHECK_TILE_LEF) $(CHECK_ASAP7)/lef/fakeram_256x64.lef" \
	  $(CHECK_PNR) scripts/check_vt.tcl > $(CHECKS_DIR)/vt/mcol_row.log 2>&1 || status=1; \
	grep -h "^PASS\|^FAIL" $(CHECKS_DIR)/vt/mcol_tile.log $(CHECKS_DIR)/vt/mcol_row.log || { echo "FAIL slvt_share: no result"; status=1; }; \
	exit $$status

# scan shift through every chain of the stitched netlists
CHECK_SCAN_CYCLES ?= 1000
CHECK_SIM_CELLS = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE,$(CHECKS_DIR)/cells/$(group)_$(vt).v))
CHECK_TILE_CHAINS = $(shell sed -n 's/.*TILE_SCAN_CHAINS *= *\([0-9]*\).*/\1/p' $(CHECK_SOURCE_PREFIX)rtl/mcol_pkg.sv)
CHECK_TILES = $(shell sed -n 's/.*\<TILES *= *\([0-9]*\).*/\1/p' $(CHECK_SOURCE_PREFIX)rtl/mcol_pkg.sv)
CHECK_ROW_CHAINS = $(shell echo $$(( $(CHECK_TILES) * $(CHECK_TILE_CHAINS) \
  + $(shell sed -n 's/.*ROW_SCAN_CHAINS *= *\([0-9]*\).*/\1/p' $(CHECK_SOURCE_PREFIX)rtl/mcol_pkg.sv) )))

# run-time copies of the kit's gate models under each flavour's cell names
$(CHECKS_DIR)/cells/%_R.v:
	@mkdir -p $(@D)
	cp $(wildcard $(CHECK_ASAP7)/verilog/stdcell/asap7sc7p5t_$*_RVT_TT_*.v) $@
$(CHECKS_DIR)/cells/%_L.v:
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' $(wildcard $(CHECK_ASAP7)/verilog/stdcell/asap7sc7p5t_$*_RVT_TT_*.v) > $@
$(CHECKS_DIR)/cells/%_SL.v:
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' $(wildcard $(CHECK_ASAP7)/verilog/stdcell/asap7sc7p5t_$*_RVT_TT_*.v) > $@

define scan_check
	@mkdir -p $(CHECKS_DIR)/scan/$(1)
	@$(SCAN_SIM) $(call check_sim_define,SCAN_CHAINS=$(2)) $(call check_sim_define,SCAN_CYCLES=$(CHECK_SCAN_CYCLES)) $(4) \
	  tests/scan/scan_shift_tb.sv tests/scan/scan_cells.sv $(CHECK_SIM_CELLS) $(3) > $(CHECKS_DIR)/scan/$(1)/sim.log 2>&1; \
	python3 scripts/check_scan_shift.py --top $(1) --chains $(2) --netlist $(filter-out %.sv,$(3)) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_ASAP7)/lef/fakeram_256x64.lef --log $(CHECKS_DIR)/scan/$(1)/sim.log --status $$?
endef

check-scan: check-scan-tile check-scan-row
check-scan-tile: $(CHECK_SIM_CELLS)
	$(call scan_check,mcol_tile,$(CHECK_TILE_CHAINS),$(CHECK_TILE_NETLIST))
check-scan-row: $(CHECK_SIM_CELLS)
	$(check_row_netlist)
	$(call scan_check,mcol_row,$(CHECK_ROW_CHAINS),$(CHECK_SOURCE_PREFIX)models/fakeram_256x64.sv $(CHECK_TILE_NETLIST) $(CHECK_ROW_NETLIST),$(call check_sim_define,SCAN_ROW))

# four-state runs of the row RTL; the clock gate wrapper instantiates the kit's gate cell
CHECK_RTL_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(CHECK_DESIGN)")); \
  print(" ".join(d["files"] + [m["model"] for m in d["macros"] if m.get("model")]))') \
  $(wildcard $(CHECK_ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

CHECK_HARNESS = $(addprefix $(CHECK_SOURCE_PREFIX)tb/,mcol_axi_master.sv mcol_stream_source.sv mcol_stream_sink.sv \
  mcol_column_model.sv mcol_row_harness.sv)
CHECK_MODEL_SOURCES = $(CHECK_SOURCE_PREFIX)model/mcol_model_pkg.sv $(CHECK_SOURCE_PREFIX)tb/mcol_tb_pkg.sv

check-reset-x:
	@mkdir -p $(CHECKS_DIR)/reset_x
	@$(RESET_SIM) $(CHECK_RTL_SOURCES) $(CHECK_MODEL_SOURCES) $(CHECK_HARNESS) tests/reset_x/reset_x_tb.sv > $(CHECKS_DIR)/reset_x/sim.log 2>&1; \
	python3 scripts/check_reset_x.py --log $(CHECKS_DIR)/reset_x/sim.log --status $$?

# the tile alone through two resets, with the fill port offered in the last reset cycle and the first after it
CHECK_TILE_DESIGN ?= designs/mcol_tile.json
CHECK_TILE_RTL_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_TILE_DESIGN)"))["files"]))') \
  $(wildcard $(CHECK_ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

check-tile-reset:
	@mkdir -p $(CHECKS_DIR)/tile_reset
	@$(TILE_RESET_SIM) $(CHECK_TILE_RTL_SOURCES) tests/tile_reset/tile_reset_tb.sv > $(CHECKS_DIR)/tile_reset/sim.log 2>&1; \
	python3 scripts/check_tile_reset.py --log $(CHECKS_DIR)/tile_reset/sim.log --status $$?

check-stall:
	@mkdir -p $(CHECKS_DIR)/stall
	@$(STALL_SIM) $(CHECK_RTL_SOURCES) $(CHECK_MODEL_SOURCES) $(CHECK_HARNESS) tests/stall/stall_latency_tb.sv > $(CHECKS_DIR)/stall/sim.log 2>&1; \
	python3 scripts/check_stall_latency.py --log $(CHECKS_DIR)/stall/sim.log --status $$?

# idle and two-tile power against the workload, from the testbench's activity on the netlists
CHECK_BENCH_SOURCES = $(CHECK_SOURCE_PREFIX)rtl/mcol_pkg.sv $(CHECK_SOURCE_PREFIX)rtl/row/mcol_row_pkg.sv $(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')

check-power: $(CHECK_SIM_CELLS)
	$(check_row_netlist)
	@python3 scripts/check_power_ratio.py --dir $(CHECKS_DIR)/power --design $(CHECK_DESIGN) --pnr "$(CHECK_PNR)" \
	  --sim "$(POWER_SIM) -I$(CHECK_SOURCE_PREFIX)tb $(CHECK_BENCH_SOURCES) tests/scan/scan_cells.sv $(CHECK_SIM_CELLS) \
	    $(CHECK_SOURCE_PREFIX)models/fakeram_256x64.sv \
	    $(CHECK_TILE_NETLIST) $(CHECK_ROW_NETLIST) power/power_activity.sv" \
	  --row-netlist $(CHECK_ROW_NETLIST) --row-spef $(CHECK_ROW_SPEF) --tile-netlist $(CHECK_TILE_NETLIST) --tile-spef $(CHECK_TILE_SPEF)

# setup and hold of the row with every tile as its own netlist and parasitics
CHECK_FLAT_MODES ?= func shift
CHECK_FLAT_CORNERS ?= slow fast
CHECK_TILE_MODEL_DIR ?= $(dir $(CHECK_TILE_LIB))
CHECK_PORT_DIR = $(CHECKS_DIR)/ports

# the row's constraints with the port budgets' reference pins that the row's own timing chooses, each mode and corner
define port_constraints
	@mkdir -p $(CHECK_PORT_DIR)
	@status=0; \
	for mode in $(CHECK_FLAT_MODES); do for corner in $(CHECK_FLAT_CORNERS); do \
	  MODE=$$mode CORNER=$$corner ROW_NETLIST=$(CHECK_ROW_NETLIST) ROW_SPEF=$(CHECK_ROW_SPEF) \
	    TILE_LIB=$(CHECK_TILE_MODEL_DIR)mcol_tile_$$corner.lib PORT_SDC=$(CHECK_PORT_DIR)/$${mode}_$$corner.sdc \
	    $(CHECK_PNR) scripts/port_constraints.tcl > $(CHECK_PORT_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { grep -h "^FAIL" $(CHECK_PORT_DIR)/$${mode}_$$corner.log || echo "FAIL port_constraints: $$mode $$corner gave no result"; status=1; }; \
	done; done; \
	exit $$status
endef

check-flat-timing:
	$(check_row_netlist)
	$(port_constraints)
	@mkdir -p $(CHECKS_DIR)/flat
	@status=0; \
	for mode in $(CHECK_FLAT_MODES); do for corner in $(CHECK_FLAT_CORNERS); do \
	  MODE=$$mode CORNER=$$corner ROW_NETLIST=$(CHECK_ROW_NETLIST) ROW_SPEF=$(CHECK_ROW_SPEF) \
	    PORT_SDC=$(CHECK_PORT_DIR)/$${mode}_$$corner.sdc TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF) REPORT=$(CHECKS_DIR)/flat/$${mode}_$$corner.rpt \
	    $(CHECK_PNR) scripts/check_flat_timing.tcl > $(CHECKS_DIR)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h "^PASS\|^FAIL" $(CHECKS_DIR)/flat/$${mode}_$$corner.log || { echo "FAIL flat_timing: $$mode $$corner gave no result"; status=1; }; \
	done; done; \
	exit $$status

# signal nets across each vertical cut of the row's strip against its free horizontal tracks and the tiles' M6
# band; the floorplan is judged on the global route, any other DEF goes through CUT_REPORT_DEF
CUT_REPORT_DEF ?= build/mcol_row/6_grt.def
CUT_REPORT_LEFS = $(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) $(CHECK_TILE_LEF) $(CHECK_ASAP7)/lef/fakeram_256x64.lef
CUT_REPORT_MAX_RATIO ?= 0.80
CUT_REPORT_FLAGS ?=

.PHONY: row-cut-report
row-cut-report:
	@mkdir -p $(CHECKS_DIR)/cut
	@python3 scripts/cut_report.py --def $(CUT_REPORT_DEF) --lef $(CUT_REPORT_LEFS) --max-ratio $(CUT_REPORT_MAX_RATIO) \
	  $(CUT_REPORT_FLAGS) --report $(CHECKS_DIR)/cut/$(basename $(notdir $(CUT_REPORT_DEF))).rpt

# Row nets with wire in the tiles' M6 band or on M7 over the tiles, from a routed DEF; the clock, the stall
# broadcast, conflict_out and the row reset to the tiles must keep out of the band.
BAND_DEF ?= $(CHECK_ROW_DEF)
BAND_DIR = $(CHECKS_DIR)/band

.PHONY: row-band-report check-flat-timing-band
row-band-report:
	@mkdir -p $(BAND_DIR)
	@rm -f $(BAND_DIR)/band_nets.tsv
	@python3 scripts/band_nets.py --def $(BAND_DEF) --lef $(CUT_REPORT_LEFS) \
	  --table $(BAND_DIR)/band_nets.tsv --report $(BAND_DIR)/band_nets.rpt

# Flat timing once more with the capacitance that neither level's extraction holds under the row's wires over
# the tiles, at its worst case from the extraction rules, beside the plain flat timing.
BAND_RULES ?= $(CHECK_ASAP7)/rcx_patterns.rules

check-flat-timing-band:
	$(check_row_netlist)
	@mkdir -p $(BAND_DIR) $(CHECKS_DIR)/flat_band
	@status=0; \
	$(MAKE) --no-print-directory row-band-report > $(BAND_DIR)/band_nets.log 2>&1 || status=1; \
	grep -h "^PASS\|^FAIL" $(BAND_DIR)/band_nets.log; \
	test -s $(BAND_DIR)/band_nets.tsv || { echo "FAIL flat_timing_band: no band net table"; exit 1; }; \
	python3 scripts/band_timing.py spef --table $(BAND_DIR)/band_nets.tsv --rules $(BAND_RULES) \
	  --spef-in $(CHECK_ROW_SPEF) --spef-out $(BAND_DIR)/row_band.spef --summary $(BAND_DIR)/added.txt || exit 1; \
	$(MAKE) --no-print-directory check-flat-timing || status=1; \
	for mode in $(CHECK_FLAT_MODES); do for corner in $(CHECK_FLAT_CORNERS); do \
	  MODE=$$mode CORNER=$$corner ROW_NETLIST=$(CHECK_ROW_NETLIST) ROW_SPEF=$(BAND_DIR)/row_band.spef BAND_NETS=$(BAND_DIR)/band_nets.tsv \
	    PORT_SDC=$(CHECK_PORT_DIR)/$${mode}_$$corner.sdc \
	    TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF) REPORT=$(CHECKS_DIR)/flat_band/$${mode}_$$corner.rpt \
	    $(CHECK_PNR) scripts/check_flat_timing.tcl > $(CHECKS_DIR)/flat_band/$${mode}_$$corner.log 2>&1; \
	done; done; \
	python3 scripts/band_timing.py report --summary $(BAND_DIR)/added.txt --plain $(CHECKS_DIR)/flat \
	  --band $(CHECKS_DIR)/flat_band --modes $(CHECK_FLAT_MODES) --corners $(CHECK_FLAT_CORNERS) \
	  --output $(CHECKS_DIR)/flat_band/band_timing.rpt || status=1; \
	exit $$status

# The row with every tile copy's routed metal in place of its abstract: a flat DEF, its parasitics and netlist,
# made again only when the content of the row's or the tile's DEF or of the two scripts changes.
FLAT_TILES_DIR = $(CHECKS_DIR)/flat_tiles
FLAT_DEF = $(FLAT_TILES_DIR)/mcol_row_flat.def
FLAT_SPEF = $(FLAT_TILES_DIR)/mcol_row_flat.spef
FLAT_NETLIST = $(FLAT_TILES_DIR)/mcol_row_flat.v
FLAT_JOINS = $(FLAT_TILES_DIR)/mcol_row_flat.joins.tsv
FLAT_STAMP = $(FLAT_TILES_DIR)/mcol_row_flat.stamp
CHECK_FLAT_JOBS ?= 2
CHECK_FLAT_TIMEOUT ?= 1800

define flat_extraction
	@mkdir -p $(FLAT_TILES_DIR)
	@sha256sum $(CHECK_ROW_DEF) $(CHECK_TILE_DEF) scripts/flat_def.py scripts/flat_extract.tcl > $(FLAT_STAMP).new; \
	if ! cmp -s $(FLAT_STAMP).new $(FLAT_STAMP) || ! [ -s $(FLAT_SPEF) -a -s $(FLAT_NETLIST) ]; then \
	  rm -f $(FLAT_STAMP) $(FLAT_DEF) $(FLAT_SPEF) $(FLAT_NETLIST) $(FLAT_JOINS); \
	  python3 scripts/flat_def.py --row $(CHECK_ROW_DEF) --tile $(CHECK_TILE_DEF) --tiles $(CHECK_TILES) \
	    --output $(FLAT_DEF) --joins $(FLAT_JOINS) > $(FLAT_TILES_DIR)/flat_def.log 2>&1 \
	    || { grep -h "^FAIL" $(FLAT_TILES_DIR)/flat_def.log || echo "FAIL flat_def: no result"; exit 1; }; \
	  FLAT_DEF=$(FLAT_DEF) FLAT_SPEF=$(FLAT_SPEF) FLAT_NETLIST=$(FLAT_NETLIST) \
	    $(CHECK_PNR) scripts/flat_extract.tcl > $(FLAT_TILES_DIR)/extract.log 2>&1 \
	    && grep -q "^PASS flat_extract" $(FLAT_TILES_DIR)/extract.log \
	    || { grep -h "^FAIL" $(FLAT_TILES_DIR)/extract.log || echo "FAIL flat_extract: no result"; \
	         tail -5 $(FLAT_TILES_DIR)/extract.log; exit 1; }; \
	  mv $(FLAT_STAMP).new $(FLAT_STAMP); \
	fi; \
	rm -f $(FLAT_STAMP).new
endef

# One timing session a mode and corner, CHECK_FLAT_JOBS at a time: $(1) check name, $(2) folder, $(3) the level's
# inputs and the session's extra settings, $(4) suffix of its files.
define timing_sessions
	@mkdir -p $(2)
	@running=0; \
	for mode in $(CHECK_FLAT_MODES); do for corner in $(CHECK_FLAT_CORNERS); do \
	  rm -f $(2)/$${mode}_$${corner}$(4).rc; \
	  ( MODE=$$mode CORNER=$$corner CHECK_NAME=$(1) REPORT=$(2)/$${mode}_$${corner}$(4).rpt $(3) \
	      timeout $(CHECK_FLAT_TIMEOUT) $(CHECK_PNR) scripts/check_flat_timing.tcl > $(2)/$${mode}_$${corner}$(4).log 2>&1; \
	    echo $$? > $(2)/$${mode}_$${corner}$(4).rc ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(CHECK_FLAT_JOBS) ]; then wait; running=0; fi; \
	done; done; \
	wait
endef

# the row flat with its tile copies, on the extraction with the tiles' metal
flat_tile_sessions = $(call timing_sessions,$(1),$(2),ROW_NETLIST=$(CHECK_ROW_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
  FLAT_SPEF=$(FLAT_SPEF) PORT_SDC=$(CHECK_PORT_DIR)/$${mode}_$${corner}.sdc $(3),$(4))

.PHONY: flat-extraction check-flat-timing-tiles check-flat-timing-tiles-bound
flat-extraction:
	$(flat_extraction)

# Setup and hold of the row on the flat parasitics, which hold the capacitance between the row's wires over the
# tiles and the tiles' metal under them. Every session must end with its setup, hold and annotation lines.
check-flat-timing-tiles:
	$(flat_extraction)
	$(port_constraints)
	$(call flat_tile_sessions,flat_timing_tiles,$(FLAT_TILES_DIR),,)
	@status=0; \
	for mode in $(CHECK_FLAT_MODES); do for corner in $(CHECK_FLAT_CORNERS); do \
	  log=$(FLAT_TILES_DIR)/$${mode}_$$corner.log; \
	  grep -h "^PASS\|^FAIL" $$log; \
	  grep -q "^FAIL" $$log && status=1; \
	  if [ "$$(cat $(FLAT_TILES_DIR)/$${mode}_$$corner.rc 2>/dev/null)" != 0 ]; then \
	    echo "FAIL flat_timing_tiles: $$mode $$corner session did not finish cleanly (exit $$(cat $(FLAT_TILES_DIR)/$${mode}_$$corner.rc 2>/dev/null || echo none))"; status=1; fi; \
	  for line in "setup $$mode $$corner" "hold $$mode $$corner" "parasitics $$mode $$corner"; do \
	    grep -q "^PASS flat_timing_tiles: $$line:" $$log || grep -q "^FAIL flat_timing_tiles: $$line:" $$log \
	      || { echo "FAIL flat_timing_tiles: no $$line line"; status=1; }; \
	  done; \
	done; done; \
	exit $$status

# A bound beside the crosstalk estimate, recorded and not judged: the same flat timing with every coupling
# capacitance counted twice for setup and not at all for hold, and the capacitance that the flat extraction adds
# per class of net against the row's and the tile's own. Sessions that do not finish still fail it. Its sessions also
# write the switching windows and clock sink arrivals from which check-crosstalk works.
check-flat-timing-tiles-bound:
	$(flat_extraction)
	$(port_constraints)
	@mkdir -p $(BAND_DIR)
	@$(MAKE) --no-print-directory row-band-report BAND_DEF=$(CHECK_ROW_DEF) > $(BAND_DIR)/band_nets.log 2>&1; \
	test -s $(BAND_DIR)/band_nets.tsv || { echo "FAIL flat_caps: no band net table"; exit 1; }
	@python3 scripts/flat_caps.py --flat-spef $(FLAT_SPEF) --row-spef $(CHECK_ROW_SPEF) --tile-spef $(CHECK_TILE_SPEF) \
	  --joins $(FLAT_JOINS) --band-table $(BAND_DIR)/band_nets.tsv --tile-def $(CHECK_TILE_DEF) \
	  --lef $(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) $(CHECK_TILE_LEF) \
	  --report $(FLAT_TILES_DIR)/caps.rpt
	$(call flat_tile_sessions,flat_timing_tiles_bound,$(FLAT_TILES_DIR)/bound,COUPLING_FACTOR=2 $(call crosstalk_dumps,2,$(FLAT_TILES_DIR)/bound),_coupling2)
	$(call flat_tile_sessions,flat_timing_tiles_bound,$(FLAT_TILES_DIR)/bound,COUPLING_FACTOR=0 $(call crosstalk_dumps,0,$(FLAT_TILES_DIR)/bound),_coupling0)
	@status=0; \
	for mode in $(CHECK_FLAT_MODES); do for corner in $(CHECK_FLAT_CORNERS); do \
	  for factor in 2 0; do \
	    base=$(FLAT_TILES_DIR)/bound/$${mode}_$${corner}_coupling$$factor; \
	    check=$$([ $$factor = 2 ] && echo setup || echo hold); \
	    grep -q "^FAIL flat_timing_tiles_bound: parasitics" $$base.log && { grep -h "^FAIL" $$base.log; status=1; }; \
	    line=$$(grep -h "^\(PASS\|FAIL\) flat_timing_tiles_bound: $$check $$mode $$corner:" $$base.log); \
	    if [ -z "$$line" ] || ! grep -q "^PASS flat_timing_tiles_bound: parasitics" $$base.log; then \
	      echo "FAIL flat_timing_tiles_bound: $$check $$mode $$corner with couplings times $$factor gave no result"; status=1; \
	    else \
	      echo "$$line" | sed "s/^[A-Z]* flat_timing_tiles_bound: /RECORD flat_timing_tiles_bound: couplings times $$factor, /"; \
	    fi; \
	  done; \
	done; done; \
	echo "RECORD flat_timing_tiles_bound: these figures are a bound recorded beside the crosstalk estimate (check-crosstalk) and are not judged"; \
	exit $$status
-include scripts/model_check.mk
-include scripts/crosstalk_cause.mk
-include scripts/crosstalk.mk
-include scripts/clock_probe.mk
