# timing models against flat timing at every pin that the model times

MODEL_CHECK_DIR ?= $(CHECKS_DIR)/model
MODEL_CHECK_JOBS ?= 4
MODEL_CHECK_THREADS ?= 1
MODEL_CHECK_PNR ?= $(PNR)
MODEL_CHECK_MODES ?= func shift
MODEL_CHECK_CORNERS ?= slow fast
MODEL_CHECK_SDC ?= constraints/mcol_row_{mode}.sdc
MODEL_CHECK_ROW_NETLIST ?= $(CHECK_ROW_NETLIST)
MODEL_CHECK_ROW_SPEF ?= $(CHECK_ROW_SPEF)
MODEL_CHECK_TILE_NETLIST ?= $(CHECK_TILE_NETLIST)
MODEL_CHECK_TILE_SPEF ?= $(CHECK_TILE_SPEF)

# {corner} is replaced by each corner's name
TILE_MODEL_CHECK_LIB ?= build/mcol_tile/mcol_tile_{corner}.lib
ROW_MODEL_CHECK_LIB ?= build/mcol_row/mcol_row_{corner}.lib

# with 1 the tile target also writes the full paths of the worst pins of each class
TILE_MODEL_CHECK_PATHS ?= 1

model_check_args = --pnr "$(MODEL_CHECK_PNR)" --threads $(MODEL_CHECK_THREADS) --jobs $(MODEL_CHECK_JOBS) \
  --modes $(MODEL_CHECK_MODES) --corners $(MODEL_CHECK_CORNERS) --sdc "$(MODEL_CHECK_SDC)" \
  --row-netlist $(MODEL_CHECK_ROW_NETLIST) --row-spef $(MODEL_CHECK_ROW_SPEF) \
  --tile-netlist $(MODEL_CHECK_TILE_NETLIST) --tile-spef $(MODEL_CHECK_TILE_SPEF)

.PHONY: check-tile-model check-row-model

check-tile-model:
	$(port_constraints)
	@python3 scripts/model_check.py tile --dir $(MODEL_CHECK_DIR)/tile --model "$(TILE_MODEL_CHECK_LIB)" \
	  --port-sdc "$(CHECK_PORT_DIR)/{mode}_{corner}.sdc" \
	  $(model_check_args) $(if $(filter 1,$(TILE_MODEL_CHECK_PATHS)),--paths)

check-row-model:
	$(flat_extraction)
	@python3 scripts/model_check.py row --dir $(MODEL_CHECK_DIR)/row --model "$(ROW_MODEL_CHECK_LIB)" \
	  --flat-spef $(FLAT_SPEF) $(model_check_args)
