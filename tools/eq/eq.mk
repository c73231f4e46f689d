EQ_DIR = build/eq
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1500
EQ_TILE_NETLIST ?= $(SYNTH_DIR)/mcol_tile/synth.v
EQ_TILE_STAGES ?= $(SYNTH_DIR)/mcol_tile/stages
EQ_TILE_PLACED ?= build/mcol_tile/3_gpl.odb
EQ_TILE_SOURCES ?= $(TILE_SOURCES)
EQ_ROW_NETLIST ?= $(SYNTH_DIR)/mcol_row/synth.v
EQ_ROW_STAGES ?= $(SYNTH_DIR)/mcol_row/stages
ASAP7_SS_LIBS = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))
EQ_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# One proof of a level's netlist against its RTL: $(1) level, $(2) netlist, $(3) synthesis stages,
# $(4) sources, $(5) more reference options, $(6) more libraries. The scan outputs come off both sides
# and scan_en is held at 0, so only the functional mode is compared. The checker refuses links and
# inputs in its own folder, so it runs in the real folder with its inputs one below.
define eq_job
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(ASAP7_SS_LIBS) $(6)) $(5) --remove-port scan_out \
	  --findings $(EQ_DIR)/$(1)/in/findings.txt -o $(EQ_DIR)/$(1)/in/ref.v $(4) \
	  > $(EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$(1)/ref.log; exit 1; }
	python3 tools/eq/drop_output.py $(2) $(1) scan_out > $(EQ_DIR)/$(1)/in/net.v
	for lib in $(ASAP7_SS_LIBS) $(6); do case $$lib in \
	  *.gz) zcat $$lib > $(EQ_DIR)/$(1)/in/$$(basename $$lib .gz) ;; \
	  *) cp $$lib $(EQ_DIR)/$(1)/in/ ;; esac; done
	cp -r $(3) $(EQ_DIR)/$(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(cd $(EQ_DIR)/$(1) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eq.log'"; } > $(EQ_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQ_DIR)/$(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

.PHONY: eq-tile eq-tile-placed eq-tile-final eq-row
eq-tile: $(EQ_TILE_NETLIST)
	$(call eq_job,mcol_tile,$(EQ_TILE_NETLIST),$(EQ_TILE_STAGES),$(EQ_TILE_SOURCES))

# the placed tile, written out as a netlist: the functional ECO's base, against the base's sources
eq-tile-placed:
	mkdir -p $(EQ_DIR)/placed
	ODB=$(EQ_TILE_PLACED) NETLIST=$(EQ_DIR)/placed/mcol_tile.v $(LAYPNR) -exit tools/eq/write_netlist.tcl \
	  > $(EQ_DIR)/placed/write.log 2>&1 || { tail -20 $(EQ_DIR)/placed/write.log; exit 1; }
	$(MAKE) --no-print-directory eq-tile EQ_TILE_NETLIST=$(EQ_DIR)/placed/mcol_tile.v \
	  EQ_TILE_SOURCES="$(addprefix $(BASE_SOURCE)/,$(TILE_SOURCES))" EQ_TILE_STAGES=$(SYNTH_DIR)/base/mcol_tile/stages

# the finished tile after the functional ECO, against the present sources
eq-tile-final: build/mcol_tile/final.v $(EQ_TILE_NETLIST)
	mkdir -p $(EQ_DIR)/final
	cp build/mcol_tile/final.v $(EQ_DIR)/final/mcol_tile.v
	$(MAKE) --no-print-directory eq-tile EQ_TILE_NETLIST=$(EQ_DIR)/final/mcol_tile.v

# the row with every tile a black box, as synthesis has it, and the SRAM compared at its pins
eq-row: $(EQ_ROW_NETLIST)
	$(call eq_job,mcol_row,$(EQ_ROW_NETLIST),$(EQ_ROW_STAGES),$(ROW_SOURCES),--blackbox mcol_tile,$(EQ_SRAM_LIB))
