# simulator command lines for the project's own checks

CHECK_SIM_THREADS ?= 3
check_sim_define = +define+$(1)

# zero-delay netlists from X, with the cells' timing blocks left out
SCAN_SIM = poppy sim --top scan_shift_tb --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
  --seed 1 -nospecify

# four-state RTL runs from X
RESET_SIM = poppy sim --top reset_x_tb --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --seed 1
TILE_RESET_SIM = poppy sim --top tile_reset_tb --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --seed 1
STALL_SIM = poppy sim --top stall_latency_tb --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --seed 1

# the row testbench on the netlists from a random start, as the sign-off's netlist runs start
POWER_SIM = poppy sim --top power_activity --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
  --seed 1 -nospecify --two-state=random:1 --two-state-module mcol_row
