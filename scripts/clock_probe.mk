# The row laid out again on a tile model whose clock latency is moved, to show that the pre-placed clock
# distribution holds the tile clock pins: none may move by more than the shift, and the ECO stage must close.
CLOCK_PROBE_SHIFT ?= 5
CLOCK_PROBE_DIR = build/probe
CLOCK_PROBE_VIEWS = $(CLOCK_PROBE_DIR)/tile/mcol_tile.lef $(foreach corner,slow fast typical,$(CLOCK_PROBE_DIR)/tile/mcol_tile_$(corner).lib)

.PHONY: clock-probe
clock-probe: $(TILE_LEF) $(TILE_LIB) $(TILE_FAST_LIB) $(TILE_TYPICAL_LIB) $(ROW_DIR)/8_eco.odb
	@mkdir -p $(CLOCK_PROBE_DIR)/tile
	@cp $(TILE_LEF) $(CLOCK_PROBE_DIR)/tile/
	@for corner in slow fast typical; do \
	  python3 scripts/shift_model_latency.py --lib $(TILE_DIR)/mcol_tile_$$corner.lib --shift $(CLOCK_PROBE_SHIFT) \
	    --output $(CLOCK_PROBE_DIR)/tile/mcol_tile_$$corner.lib || exit 1; \
	done
	$(MAKE) --no-print-directory ROW_DIR=$(CLOCK_PROBE_DIR)/mcol_row TILE_LEF=$(word 1,$(CLOCK_PROBE_VIEWS)) \
	  TILE_LIB=$(word 2,$(CLOCK_PROBE_VIEWS)) TILE_FAST_LIB=$(word 3,$(CLOCK_PROBE_VIEWS)) TILE_TYPICAL_LIB=$(word 4,$(CLOCK_PROBE_VIEWS)) \
	  $(foreach view,$(CLOCK_PROBE_VIEWS),-o $(view)) $(CLOCK_PROBE_DIR)/mcol_row/8_eco.odb
	@status=0; \
	for layout in $(ROW_DIR):$(TILE_DIR) $(CLOCK_PROBE_DIR)/mcol_row:$(CLOCK_PROBE_DIR)/tile; do \
	  DESIGN=mcol_row OUT_DIR=$${layout%%:*} THREADS=$(LAYOUT_THREADS) CORNER=slow SDC=$(ROW_SDC) TILE_LEF=$${layout##*:}/mcol_tile.lef \
	    $(PNR) scripts/clock_probe.tcl > $${layout%%:*}/clock_probe.log 2>&1 \
	    || { grep -h "^FAIL" $${layout%%:*}/clock_probe.log || echo "FAIL clock_probe: no arrivals from $${layout%%:*}"; exit 1; }; \
	done; \
	grep "^pin " $(ROW_DIR)/clock_probe.log > $(CLOCK_PROBE_DIR)/pins_plain.txt; \
	grep "^pin " $(CLOCK_PROBE_DIR)/mcol_row/clock_probe.log > $(CLOCK_PROBE_DIR)/pins_moved.txt; \
	paste $(CLOCK_PROBE_DIR)/pins_plain.txt $(CLOCK_PROBE_DIR)/pins_moved.txt \
	  | awk -v shift=$(CLOCK_PROBE_SHIFT) '{ moved = $$6 - $$3; if (moved < 0) moved = -moved; \
	      printf "tile clock pin %s: %.1f ps, %.1f ps with the model moved by %g ps\n", $$2, $$3, $$6, shift; \
	      if ($$2 != $$5) bad = 1; if (moved > worst) worst = moved } \
	      END { if (bad || NR != 8) { print "FAIL clock_probe: the two layouts list different tile clock pins"; exit 1 } \
	        printf "%s clock_probe: tile clock pins moved by %.1f ps at most, limit %g\n", (worst <= shift ? "PASS" : "FAIL"), worst, shift; \
	        exit worst > shift }' || status=1; \
	after=$$(grep "after " $(CLOCK_PROBE_DIR)/mcol_row/eco.rpt 2>/dev/null || grep "nothing to repair" $(CLOCK_PROBE_DIR)/mcol_row/eco.rpt 2>/dev/null); \
	echo "ECO of the probe layout: $${after:-no result}"; \
	echo "$$after" | grep -q "nothing to repair\|setup [0-9].*hold [0-9]" || { echo "FAIL clock_probe: the probe layout's ECO stage did not close"; status=1; }; \
	exit $$status

