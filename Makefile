# cabrera-mcol: memory row of the signal-processing array

.PHONY: all signoff signoff-tile signoff-row
all: signoff

-include tools/tools.mk
-include protocol/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include scripts/checks.mk
-include power/power.mk
-include handoff/handoff.mk

SIGNOFF_THREADS ?= 8
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_OUT = build/signoff

# Both levels are built to GDS and judged by the sign-off command; the own checks and make power follow. Each step
# runs even when an earlier one failed; the target fails unless both configurations say SIGNOFF PASS, every own check
# passes and make power holds each level's static drop to its limit.
OWN_CHECKS = checks clock-check tile-check row-check tile-band-check row-cut-report row-band-report \
  check-flat-timing-tiles check-crosstalk check-tile-model check-row-model power

signoff: tile-final tile-abstract row-final row-abstract
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	if $(MAKE) bump-check > $(SIGNOFF_OUT)/bump-check.log 2>&1; then echo "PASS  bump-check"; \
	else echo "FAIL  bump-check, see $(SIGNOFF_OUT)/bump-check.log"; status=1; fi; \
	for level in mcol_tile mcol_row; do \
	  signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/$$level.toml > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log | grep -q 'SIGNOFF PASS' || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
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

