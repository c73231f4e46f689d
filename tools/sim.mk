# four-state simulator for the row testbench, from a random start state
SIM_THREADS ?= 3

define sim_four_state
poppy sim --top $(BENCH_TOP) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed 1 --two-state=random:1 --two-state-module mcol_row -Itb \
  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_FILES) \
  $(patsubst %,+%,$(subst $(comma), +,$(1))) +period_ns=$(BENCH_PERIOD) \
  > $(BENCH_DIR)/four_state/$(1).log 2>&1; \
tail -1 $(BENCH_DIR)/four_state/$(1).log | grep -q "^BENCH PASS"
endef
comma := ,
