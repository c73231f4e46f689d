# cabrera-mcol: memory row of the signal-processing array

.PHONY: all signoff signoff-tile signoff-row
all: signoff

# the sources of the layout base that the functional ECO starts from (flow/flow.mk)
BASE_DIR = build/base
BASE_SOURCE = $(BASE_DIR)/source
BASE_PATCH = flow/function_eco_base.patch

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
# passes and make power holds each level's static drop to its limit. An own check under OWN_CHECK_KEYS is judged item
# by item against its rows of signoff/pending (KEY:ITEM, the recorded figure first): it is printed OPEN, and the last
# line says OPEN instead of PASS, only when every failing item has a row and measures no worse than it, and every row
# has a result; a row whose item passes fails the target, as does any other failure.
OWN_CHECKS = checks clock-check tile-check row-check tile-band-check row-cut-report row-band-report \
  check-flat-timing-tiles check-crosstalk check-tile-model check-row-model power
OWN_CHECK_KEYS = check-crosstalk=checks:crosstalk_estimate row-cut-report=checks:cut_ratio check-tile-model=checks:tile_model

signoff: synth tile-final tile-abstract row-final row-abstract
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	if $(MAKE) bump-check > $(SIGNOFF_OUT)/bump-check.log 2>&1; then echo "PASS  bump-check"; \
	else echo "FAIL  bump-check, see $(SIGNOFF_OUT)/bump-check.log"; status=1; fi; \
	for level in mcol_tile mcol_row; do \
	  signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/$$level.toml > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log; \
	  tail -1 $(SIGNOFF_OUT)/$$level.log | grep -q 'SIGNOFF PASS' || status=1; \
	done; \
	open=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -k $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; result=$$?; \
	  key=$$(for pair in $(OWN_CHECK_KEYS); do [ "$${pair%%=*}" = "$$check" ] && echo "$${pair#*=}"; done); \
	  if [ -z "$$key" ]; then \
	    if [ $$result = 0 ]; then echo "PASS  $$check"; else echo "FAIL  $$check, see $(SIGNOFF_OUT)/$$check.log"; status=1; fi; \
	    continue; \
	  fi; \
	  if ! python3 scripts/pending_gate.py --key $$key --log $(SIGNOFF_OUT)/$$check.log --status $$result \
	      > $(SIGNOFF_OUT)/$$check.pending.log 2>&1; then \
	    echo "FAIL  $$check, see $(SIGNOFF_OUT)/$$check.log"; sed 's/^/      /' $(SIGNOFF_OUT)/$$check.pending.log; status=1; \
	  elif [ $$result = 0 ]; then echo "PASS  $$check"; \
	  else echo "OPEN  $$check, see $(SIGNOFF_OUT)/$$check.log"; sed 's/^/      /' $(SIGNOFF_OUT)/$$check.pending.log; \
	    open=$$((open + 1)); fi; \
	done; \
	if [ $$status != 0 ]; then echo "make signoff: FAIL"; elif [ $$open != 0 ]; then echo "make signoff: OPEN, $$open own checks fail under rows of signoff/pending"; \
	else echo "make signoff: PASS"; fi; \
	exit $$status

signoff-tile: tile-final tile-abstract
	@mkdir -p $(SIGNOFF_OUT)
	signoff run -j $(SIGNOFF_THREADS) signoff/mcol_tile.toml

signoff-row: row-final
	@mkdir -p $(SIGNOFF_OUT)
	signoff run -j $(SIGNOFF_THREADS) signoff/mcol_row.toml

