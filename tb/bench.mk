# row testbench, one run per plusargs entry of the design file

BENCH_DIR := build/bench
BENCH_DESIGN := designs/mcol_row.json
BENCH_JOBS ?= 3

bench_query = $(shell python3 -c 'import json; d=json.load(open("$(BENCH_DESIGN)")); print($(1))')
BENCH_TOP = $(call bench_query,d["bench"]["top"])
BENCH_DUT = $(call bench_query,d["top"])
BENCH_PERIOD = $(call bench_query,d["clocks"][0]["period_ns"])
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = $(call bench_query," ".join(d["files"] + [m["model"] for m in d["macros"] if m["model"]])) \
  $(BENCH_CELLS) $(call bench_query," ".join(d["bench"]["files"]))

# a run is named by its plusargs, such as test=conflicts,seed=3,gaps
BENCH_RUNS = $(call bench_query," ".join(p.replace(" ","").lstrip("+").replace("+",",") for p in d["bench"]["plusargs"]))
RUN ?= $(BENCH_RUNS)

-include tools/sim.mk

# each run from the project's root; it passes when BENCH PASS is the last
# line the bench prints
define bench_runs
	rm -rf $(1) && mkdir -p $(1)
	@start=$$(date +%s); \
	printf '%s\n' $(RUN) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  'args=$$(echo {} | sed "s/^/+/; s/,/ +/g"); \
	   $(2) $$args +period_ns=$(BENCH_PERIOD) > $(1)/{}.log 2>&1; \
	   if grep -v "^- " $(1)/{}.log | tail -1 | grep -q "^BENCH PASS"; then echo "pass {}"; else echo "FAIL {}"; fi'; \
	echo "$(words $(RUN)) runs in $$(( $$(date +%s) - start )) s"; \
	grep -h "^FIGURE" $(1)/*.log; \
	for log in $(1)/*.log; do grep -v "^- " $$log | tail -1 | grep -q "^BENCH PASS" || exit 1; done
endef

.PHONY: bench bench-random bench-verilator

bench:
	$(call bench_runs,$(BENCH_DIR)/four_state,$(SIM_RUN))

bench-random:
	$(call bench_runs,$(BENCH_DIR)/random_start,$(SIM_RUN) $(SIM_RANDOM_START))

# the build that the sign-off bench check makes; it takes about 20 minutes
BENCH_VERILATOR := $(BENCH_DIR)/verilator/$(BENCH_TOP)

$(BENCH_VERILATOR): $(BENCH_DESIGN) $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv models/*.sv tb/*.sv tb/*.svh)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Itb --Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

bench-verilator: $(BENCH_VERILATOR)
	$(call bench_runs,$(BENCH_DIR)/verilator_runs,$(BENCH_VERILATOR))
