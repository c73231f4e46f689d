# simulator command lines for the row testbench

SIM_THREADS ?= 1
SIM_START_SEED ?= 1

# compiles and runs in one step, in four states
SIM_RUN = poppy sim --top $(BENCH_TOP) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --seed 1 -Itb $(BENCH_SOURCES)

# registers of the design start from random values instead of X
SIM_RANDOM_START = --two-state=random:$(SIM_START_SEED) --two-state-module $(BENCH_DUT)

SIM_VERSION = poppy --version
