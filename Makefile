# cabrera-mcol: memory row of the signal-processing array

.PHONY: all signoff signoff-tile signoff-row signoff-eco
all: signoff

-include tools/tools.mk
-include protocol/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include scripts/checks.mk
-include power/power.mk
-include handoff/handoff.mk
-include eco/eco.mk

SIGNOFF_THREADS ?= 8
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_OUT = build/signoff

# Every level is built to GDS, the functional ECO on the row included; the sign-off command judges the
# tile, the row and the ECO row, and the own checks and make power follow on both rows. Each step runs
# even when an earlier one failed; the target fails unless every configuration says SIGNOFF PASS, every
# own check passes and make power holds each level's static drop to its limit.
signoff: tile-final tile-abstract row-final eco-final
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	if $(MAKE) bump-check > $(SIGNOFF_OUT)/bump-check.log 2>&1; then echo "PASS  bump-check"; \
	else echo "FAIL  bump-check, see $(SIGNOFF_OUT)/bump-check.log"; status=1; fi; \
	for level in mcol_tile mcol_row mcol_row_eco1; do \
	  signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/$$level.toml > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log | grep -q 'SIGNOFF PASS' || status=1; \
	done; \
	for check in checks clock-check tile-check row-check power eco-match-check eco-frozen-check eco-checks eco-power; do \
	  if $(MAKE) -k $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then echo "PASS  $$check"; \
	  else echo "FAIL  $$check, see $(SIGNOFF_OUT)/$$check.log"; status=1; fi; \
	done; \
	exit $$status

signoff-tile: tile-final tile-abstract
	@mkdir -p $(SIGNOFF_OUT)
	signoff run -j $(SIGNOFF_THREADS) signoff/mcol_tile.toml

signoff-row: row-final
	@mkdir -p $(SIGNOFF_OUT)
	signoff run -j $(SIGNOFF_THREADS) signoff/mcol_row.toml

signoff-eco: eco-final
	@mkdir -p $(SIGNOFF_OUT)
	signoff run -j $(SIGNOFF_THREADS) signoff/mcol_row_eco1.toml
