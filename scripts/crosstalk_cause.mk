# failing endpoints of the crosstalk estimate, sorted by the class of each path's worst coupled net

CAUSE_DIR ?= $(CHECKS_DIR)/crosstalk_cause
CAUSE_ENDPOINTS ?= $(CAUSE_DIR)/endpoints.tsv
CAUSE_REPORT ?= $(CAUSE_DIR)/crosstalk_cause.rpt
CAUSE_BAND_TABLE ?= $(BAND_DIR)/band_nets.tsv
CAUSE_ROW_DEF ?= $(FLAT_DEF)
CAUSE_ROW_SPEF ?= $(FLAT_SPEF)
CAUSE_TILE_DEF ?= $(CHECK_TILE_DEF)
CAUSE_TILE_SPEF ?= $(CHECK_TILE_SPEF)
CAUSE_TECH_LEF ?= $(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef
# the level names of the endpoint table; the estimate's own table says row and tile
CAUSE_ROW_LEVEL ?= mcol_row
CAUSE_TILE_LEVEL ?= mcol_tile

.PHONY: crosstalk-cause
crosstalk-cause:
	@mkdir -p $(CAUSE_DIR)
	@if [ "$(CAUSE_BAND_TABLE)" = "$(BAND_DIR)/band_nets.tsv" ] && ! [ -s $(CAUSE_BAND_TABLE) ]; then \
	  mkdir -p $(BAND_DIR); \
	  $(MAKE) --no-print-directory row-band-report BAND_DEF=$(CHECK_ROW_DEF) > $(BAND_DIR)/band_nets.log 2>&1; \
	fi
	@python3 scripts/crosstalk_cause.py --endpoints="$(CAUSE_ENDPOINTS)" --lef="$(CAUSE_TECH_LEF)" \
	  --row-def="$(CAUSE_ROW_DEF)" --row-spef="$(CAUSE_ROW_SPEF)" --band-table="$(CAUSE_BAND_TABLE)" \
	  --tile-def="$(CAUSE_TILE_DEF)" --tile-spef="$(CAUSE_TILE_SPEF)" --report="$(CAUSE_REPORT)" \
	  --row-level="$(CAUSE_ROW_LEVEL)" --tile-level="$(CAUSE_TILE_LEVEL)"
