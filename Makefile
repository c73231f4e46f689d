# cabrera-mcol: memory row of the signal-processing array

.PHONY: all
all: signoff

-include tools/tools.mk
-include protocol/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include scripts/checks.mk
