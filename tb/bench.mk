# row testbench on the RTL, one run per plusargs entry of the design file

BENCH_DIR := build/bench
BENCH_DESIGN := designs/mcol_row.json
BENCH_JOBS ?= 3

bench_field = $(shell python3 -c 'import json,sys; d=json.load(open("$(BENCH_DESIGN)")); print(" ".join($(1)))')
BENCH_RTL = $(call bench_field,d["files"])
BENCH_MODELS = $(call bench_field,[m["model"] for m in d["macros"] if m.get("model")])
BENCH_FILES = $(call bench_field,d["bench"]["files"])
BENCH_TOP = $(call bench_field,[d["bench"]["top"]])
BENCH_PERIOD = $(call bench_field,[str(d["clocks"][0]["period_ns"])])
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# runs by name, with + and spaces of the plusargs turned into , and =
BENCH_RUNS = $(shell python3 -c 'import json; d=json.load(open("$(BENCH_DESIGN)")); print(" ".join(p.replace(" ","").lstrip("+").replace("+",",") for p in d["bench"]["plusargs"]))')
RUN ?= $(BENCH_RUNS)

-include tools/sim.mk

BENCH_BIN := $(BENCH_DIR)/verilator/$(notdir $(BENCH_TOP))

.PHONY: bench bench-build bench-four-state

$(BENCH_BIN): $(BENCH_DESIGN) $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv models/*.sv tb/*.sv tb/*.svh)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Itb --Mdir $(BENCH_DIR)/verilator -o $(notdir $(BENCH_TOP)) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BIN)

# every run from the project's root, three at a time; a run passes on a last
# line of BENCH PASS
bench: $(BENCH_BIN)
	mkdir -p $(BENCH_DIR)/runs
	@start=$$(date +%s.%N); \
	printf '%s\n' $(RUN) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	  'args=$$(echo {} | sed "s/^/+/; s/,/ +/g"); \
	   $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/runs/{}.log 2>&1; \
	   tail -1 $(BENCH_DIR)/runs/{}.log | grep -q "^BENCH PASS" && echo "pass {}" || echo "FAIL {}"'; \
	end=$$(date +%s.%N); echo "bench wall time $$(echo "$$end - $$start" | bc) s"; \
	! grep -L "^BENCH PASS" $(addprefix $(BENCH_DIR)/runs/,$(addsuffix .log,$(RUN))) | grep -q .

bench-four-state:
	mkdir -p $(BENCH_DIR)/four_state
	$(foreach run,$(RUN),$(call sim_four_state,$(run)) &&) true
