# power and static drop of the three workloads, at the tile and the row, on the layouts in build/

POWER_DIR ?= build/power
POWER_TILE_DIR ?= build/mcol_tile
POWER_ROW_DIR ?= build/mcol_row
POWER_BUMPS ?= $(POWER_ROW_DIR)/bumps.toml
POWER_RUNS = workload idle two_tiles
POWER_OPENROAD ?= openroad -no_splash -no_init -exit -threads 4
POWER_STA ?= sta -no_init -no_splash -exit -threads 1

-include tools/power.mk

# the bench's sources: the frozen design's own, or a patched copy (its folder with a trailing slash) and its design file
POWER_SOURCE_PREFIX ?=
POWER_DESIGN ?= designs/mcol_row.json

# The layouts are taken as they stand and never rebuilt from here: they are named in the stamp's recipe,
# not as prerequisites, so no rule of the flow can start. The stamp changes only with their content.
POWER_LAYOUT = $(addprefix $(POWER_TILE_DIR)/,final.v final.spef final.def mcol_tile.lef mcol_tile_typical.lib) \
  $(addprefix $(POWER_ROW_DIR)/,final.v final.spef final.def) $(POWER_BUMPS)

POWER_BENCH_SOURCES = $(POWER_SOURCE_PREFIX)rtl/mcol_pkg.sv $(POWER_SOURCE_PREFIX)rtl/row/mcol_row_pkg.sv $(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))')
POWER_SIM_SOURCES = -I$(POWER_SOURCE_PREFIX)tb $(POWER_BENCH_SOURCES) tests/scan/scan_cells.sv $(CHECK_SIM_CELLS) \
  $(POWER_SOURCE_PREFIX)models/fakeram_256x64.sv \
  $(POWER_TILE_DIR)/final.v $(POWER_ROW_DIR)/final.v power/power_activity.sv

# the SRAM's power when read in every cycle, an estimate
POWER_SRAM_MW ?= 4.0
# Each drop case is a name, a run, a scale of the run's power and the SRAM's share, which is full or the share
# of the window's cycles in which the SRAM is enabled.
POWER_CASES = workload:workload:1:full workload_125:workload:1.25:full idle:idle:1:duty two_tiles:two_tiles:1:duty

.PHONY: power power-activity power-analysis power-ir
.PRECIOUS: $(POWER_DIR)/activity/%.vcd

# drop map of the row at 1.25 times full load
POWER_MAP ?= doc/images/mcol_row_ir.png
POWER_MAP_CASE = workload_125

power: $(POWER_DIR)/summary.txt $(POWER_MAP)
power-analysis: $(POWER_DIR)/power.stamp
power-ir: $(POWER_DIR)/ir/tile.log

power-activity: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/activity/$(run).vcd)

$(POWER_DIR)/layout.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(POWER_LAYOUT) > $@.new || { echo "power: a layout file is missing"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# value changes of each run's window, on the routed netlists
$(POWER_DIR)/activity/%.vcd: $(POWER_DIR)/layout.stamp power/activity.py power/power_activity.sv $(POWER_DESIGN) \
		$(POWER_BENCH_SOURCES) $(CHECK_SIM_CELLS)
	@mkdir -p $(@D)
	python3 power/activity.py --design $(POWER_DESIGN) --sim "$(POWER_ACTIVITY_SIM) $(POWER_SIM_SOURCES)" --run $* --vcd $@

# standard-cell power of each window, for the row's own logic and for each tile alone, four sessions at a time
POWER_ENV = ACTIVITY_DIR=$(POWER_DIR)/activity RUNS="$(POWER_RUNS)" SCOPE=power_activity/bench/dut

$(POWER_DIR)/power.stamp: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/activity/$(run).vcd) power/power.tcl \
		constraints/mcol_row_func.sdc constraints/mcol_tile_func.sdc
	@rm -rf $(POWER_DIR)/row $(POWER_DIR)/tile $@
	@mkdir -p $(POWER_DIR)/tile
	@sed -n 's/^ *mcol_tile \\\?\([^ ]*\) .*/\1/p' $(POWER_ROW_DIR)/final.v | tr -d '\\' > $(POWER_DIR)/tile/instances.txt
	@test -s $(POWER_DIR)/tile/instances.txt || { echo "power: no tile instance in $(POWER_ROW_DIR)/final.v"; exit 1; }
	@( echo "row row mcol_row $(POWER_ROW_DIR)/final.v $(POWER_ROW_DIR)/final.spef -"; \
	   awk '{ print "tile tile/" NR - 1, "mcol_tile $(POWER_TILE_DIR)/final.v $(POWER_TILE_DIR)/final.spef", $$1 }' \
	     $(POWER_DIR)/tile/instances.txt ) | \
	  xargs -P 4 -L 1 sh -c 'LEVEL=$$0 OUT_DIR=$(POWER_DIR)/$$1 DESIGN=$$2 NETLIST=$$3 SPEF=$$4 INSTANCE=$$5 \
	    TILE_LIB=$(POWER_TILE_DIR)/mcol_tile_typical.lib $(POWER_ENV) \
	    $(POWER_STA) power/power.tcl > $(POWER_DIR)/$$1.log 2>&1 \
	    || { echo "power: $$1 failed, see $(POWER_DIR)/$$1.log"; grep "POWER ERROR" $(POWER_DIR)/$$1.log; exit 255; }'
	@for run in $(POWER_RUNS); do \
	  for directory in $(POWER_DIR)/tile/*/; do \
	    printf '%s\t%s\t%s\n' "$$(awk -F'\t' '$$1 == "scope" { sub(".*/", "", $$2); print $$2 }' $$directory$$run.groups.tsv)" \
	      "$$(awk -F'\t' '$$1 == "Total" { print $$2 }' $$directory$$run.groups.tsv)" "$$(basename $$directory)"; \
	  done | sort -t "$$(printf '\t')" -k2,2 -g -r > $(POWER_DIR)/$$run.tiles.tsv; \
	done
	@touch $@

# static drop of the row from the bumps, then of the busiest tile from the points where the row feeds it
POWER_IR_ENV = POWER_DIR=$(POWER_DIR) CASES="$(POWER_CASES)" SRAM_MW=$(POWER_SRAM_MW) OUT_DIR=$(POWER_DIR)/ir

$(POWER_DIR)/ir/row.log: $(POWER_DIR)/power.stamp power/ir.tcl flow/libraries.tcl
	@mkdir -p $(@D)
	LEVEL=row DEF=$(POWER_ROW_DIR)/final.def TILE_LEF=$(POWER_TILE_DIR)/mcol_tile.lef BUMPS=$(POWER_BUMPS) \
	  $(POWER_IR_ENV) $(POWER_OPENROAD) power/ir.tcl > $@.new 2>&1 || { grep "IR ERROR\|ERROR" $@.new; tail -5 $@.new; exit 1; }
	@mv $@.new $@

$(POWER_DIR)/ir/tile.log: $(POWER_DIR)/ir/row.log
	LEVEL=tile DEF=$(POWER_TILE_DIR)/final.def TILE_SOURCES_DIR=$(POWER_DIR)/ir \
	  $(POWER_IR_ENV) $(POWER_OPENROAD) power/ir.tcl > $@.new 2>&1 || { grep "IR ERROR\|ERROR" $@.new; tail -5 $@.new; exit 1; }
	@mv $@.new $@

# The specification's static drop limits at full load, per rail. A summary over its limits is kept beside the
# target as summary.txt.failed, so that the next make power judges it again.
POWER_DROP_LIMITS = row:workload:1.9 tile:workload:0.5

$(POWER_DIR)/summary.txt: $(POWER_DIR)/ir/tile.log power/summary.py
	@rm -f $@ $@.failed
	python3 power/summary.py --dir $(POWER_DIR) --runs $(POWER_RUNS) --cases $(POWER_CASES) --sram-mw $(POWER_SRAM_MW) \
	  --limit $(POWER_DROP_LIMITS) --out $@.new || { mv -f $@.new $@.failed 2>/dev/null; echo "FAIL power: see $@.failed"; exit 1; }
	@mv $@.new $@

$(POWER_MAP): $(POWER_DIR)/ir/row.log power/drop_map.py
	python3 power/drop_map.py --log $(POWER_DIR)/ir/row.log --case $(POWER_MAP_CASE) \
	  --vdd $(POWER_DIR)/ir/row.$(POWER_MAP_CASE).VDD.voltage.csv --vss $(POWER_DIR)/ir/row.$(POWER_MAP_CASE).VSS.voltage.csv \
	  --outline $(POWER_DIR)/ir/outline.txt \
	  --sources $(POWER_DIR)/ir/row.$(POWER_MAP_CASE).VDD.vsrc $(POWER_DIR)/ir/row.$(POWER_MAP_CASE).VSS.vsrc --out $@
