EQ_DIR = build/eq
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1500
EQ_TILE_NETLIST ?= $(SYNTH_DIR)/mcol_tile/synth.v
EQ_TILE_STAGES ?= $(SYNTH_DIR)/mcol_tile/stages
EQ_TILE_PLACED ?= build/mcol_tile/3_gpl.odb
ASAP7_SS_LIBS = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))

# the checker refuses links and inputs in its own folder, so it runs in the real folder with its inputs one below
.PHONY: eq-tile
eq-tile: $(EQ_TILE_NETLIST)
	rm -rf $(EQ_DIR)/mcol_tile
	mkdir -p $(EQ_DIR)/mcol_tile/in
	$(GATESYN) ref --top mcol_tile $(addprefix --lib ,$(ASAP7_SS_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/mcol_tile/in/findings.txt -o $(EQ_DIR)/mcol_tile/in/ref.v $(TILE_SOURCES) \
	  > $(EQ_DIR)/mcol_tile/ref.log 2>&1 || { tail -20 $(EQ_DIR)/mcol_tile/ref.log; exit 1; }
	python3 tools/eq/drop_output.py $(EQ_TILE_NETLIST) mcol_tile scan_out > $(EQ_DIR)/mcol_tile/in/net.v
	for lib in $(ASAP7_SS_LIBS); do case $$lib in \
	  *.gz) zcat $$lib > $(EQ_DIR)/mcol_tile/in/$$(basename $$lib .gz) ;; \
	  *) cp $$lib $(EQ_DIR)/mcol_tile/in/ ;; esac; done
	cp -r $(EQ_TILE_STAGES) $(EQ_DIR)/mcol_tile/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mcol_tile'"; \
	  echo "verilog_design2_top: 'mcol_tile'"; \
	  echo "liberty_files: [$$(cd $(EQ_DIR)/mcol_tile && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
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
	  echo "log_file: 'eq.log'"; } > $(EQ_DIR)/mcol_tile/job.yaml
	cd $$(realpath $(EQ_DIR)/mcol_tile) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# the placed tile, written out as a netlist
.PHONY: eq-tile-placed
eq-tile-placed:
	mkdir -p $(EQ_DIR)/placed
	ODB=$(EQ_TILE_PLACED) NETLIST=$(EQ_DIR)/placed/mcol_tile.v $(LAYPNR) -exit tools/eq/write_netlist.tcl \
	  > $(EQ_DIR)/placed/write.log 2>&1 || { tail -20 $(EQ_DIR)/placed/write.log; exit 1; }
	$(MAKE) --no-print-directory eq-tile EQ_TILE_NETLIST=$(EQ_DIR)/placed/mcol_tile.v
