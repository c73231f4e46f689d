# the project's own checks and make power on the ECO row, with the patched copy's sources

ECO_CHECKS_DIR ?= build/checks_eco1
ECO_POWER_DIR ?= build/power_eco1
ECO_DESIGN = $(ECO_SOURCE)/designs/mcol_row.json

# The layout under test. Pointing it at build/mcol_row runs the same checks on the base row.
ECO_CHECK_ROW_DIR ?= $(ECO_DIR)

# The floorplan check reads the finished database, which holds every cell that the ECO added, its repairs
# included. Fillers are left out of the utilization, but the clock tree and the repairs count, so the strip
# figure is higher than the one that the base row's check gives after placement.
ECO_FLOORPLAN_ODB ?= $(ECO_CHECK_ROW_DIR)/final.odb

ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_SOURCE_PREFIX=$(ECO_SOURCE)/ CHECK_DESIGN=$(ECO_DESIGN) \
  CHECK_ROW_DEF=$(ECO_CHECK_ROW_DIR)/final.def CHECK_ROW_NETLIST=$(ECO_CHECK_ROW_DIR)/final.v \
  CHECK_ROW_SPEF=$(ECO_CHECK_ROW_DIR)/final.spef

# The grid is the base row's, which the ECO does not touch, so the bumps are read from there.
ECO_POWER_VARS = POWER_DIR=$(ECO_POWER_DIR) POWER_ROW_DIR=$(ECO_CHECK_ROW_DIR) POWER_BUMPS=$(ROW_DIR)/bumps.toml \
  POWER_SOURCE_PREFIX=$(ECO_SOURCE)/ POWER_DESIGN=$(ECO_DESIGN) POWER_MAP=$(ECO_POWER_DIR)/mcol_row_ir.png \
  CHECKS_DIR=$(ECO_CHECKS_DIR)

ECO_SUBMAKE = $(MAKE) --no-print-directory

.PHONY: eco-checks eco-check-inputs eco-check-flat-timing eco-clock-check eco-check-scan eco-check-reset-x \
	eco-check-stall eco-floorplan-check eco-check-vt eco-check-power eco-power

eco-checks: eco-check-flat-timing eco-clock-check eco-check-scan eco-check-reset-x eco-check-stall eco-floorplan-check \
	eco-check-vt eco-check-power

# Neither the copy nor the layout is made from here, so that no check starts the ECO's synthesis or a stage.
eco-check-inputs:
	@missing=0; \
	for file in $(ECO_DESIGN) $(addprefix $(ECO_CHECK_ROW_DIR)/,final.odb final.def final.v final.spef) $(ECO_FLOORPLAN_ODB); do \
	  [ -r $$file ] || { echo "FAIL eco-checks: $$file is missing"; missing=1; }; \
	done; \
	exit $$missing

eco-check-flat-timing: eco-check-inputs
	@$(ECO_SUBMAKE) check-flat-timing $(ECO_CHECK_VARS)

eco-check-scan: eco-check-inputs
	@$(ECO_SUBMAKE) check-scan-row $(ECO_CHECK_VARS)

eco-check-reset-x: eco-check-inputs
	@$(ECO_SUBMAKE) check-reset-x $(ECO_CHECK_VARS)

eco-check-stall: eco-check-inputs
	@$(ECO_SUBMAKE) check-stall $(ECO_CHECK_VARS)

eco-check-vt: eco-check-inputs
	@$(ECO_SUBMAKE) check-vt $(ECO_CHECK_VARS)

eco-check-power: eco-check-inputs
	@$(ECO_SUBMAKE) check-power $(ECO_CHECK_VARS)

# clock insertion, skew, slew and the AXI gate, with the row's limits, in both modes at every corner; the
# reports go beside the ECO row's layout
eco-clock-check: eco-check-inputs
	$(call clock_check,mcol_row,$(ECO_CHECK_ROW_DIR),$(ROW_INSERTION_LIMIT),$(ROW_SKEW_LIMIT),$(ROW_SDC))

# floorplan, pin, layer and scan chain targets, with the row's settings and the ECO's
eco-floorplan-check: eco-check-inputs
	@mkdir -p $(ECO_CHECKS_DIR)/floorplan
	@DESIGN=mcol_row ODB=$(ECO_FLOORPLAN_ODB) TILE_LEF=$(TILE_LEF) SETTINGS=$(ECO_SETTINGS) \
	  $(PNR) scripts/check_floorplan.tcl > $(ECO_CHECKS_DIR)/floorplan/check.log 2>&1; \
	status=$$?; \
	grep -h "^PASS\|^FAIL\|^PENDING\|^floorplan check of" $(ECO_CHECKS_DIR)/floorplan/check.log; \
	grep -q "^floorplan check of" $(ECO_CHECKS_DIR)/floorplan/check.log \
	  || { echo "FAIL floorplan: no result, see $(ECO_CHECKS_DIR)/floorplan/check.log"; status=1; }; \
	exit $$status

# make power on the ECO row, into a folder of its own
eco-power: eco-check-inputs
	@$(ECO_SUBMAKE) power $(ECO_POWER_VARS)
