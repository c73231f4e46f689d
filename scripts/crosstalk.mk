# crosstalk estimate of the row on its extraction with the tiles' metal and of the tile on its own

CROSSTALK_DIR ?= $(CHECKS_DIR)/crosstalk
CROSSTALK_ROW_DIR = $(CROSSTALK_DIR)/row
CROSSTALK_TILE_DIR = $(CROSSTALK_DIR)/tile
CROSSTALK_BOUND_DIR = $(FLAT_TILES_DIR)/bound
CROSSTALK_TILE_SDC ?= constraints/mcol_tile_{mode}.sdc

# windows, clock sink arrivals and clock stage delays of a session with the couplings scaled by $(1)
crosstalk_dumps = WINDOWS=$(2)/$${mode}_$${corner}_coupling$(1).windows SINKS=$(2)/$${mode}_$${corner}_coupling$(1).sinks \
  STAGES=$(2)/$${mode}_$${corner}_coupling$(1).stages

# the tile alone on its own extraction and constraints
tile_sessions = $(call timing_sessions,$(1),$(2),TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF) \
  TILE_SDC=$(subst {mode},$$mode,$(CROSSTALK_TILE_SDC)) $(3),$(4))

# The rewritten parasitics of each level, mode and corner, CHECK_FLAT_JOBS at a time; the windows' latest edges
# come from the session with every coupling doubled and their earliest from the one without coupling.
define crosstalk_rewrites
	@mkdir -p $(CROSSTALK_ROW_DIR) $(CROSSTALK_TILE_DIR)
	@running=0; \
	for level in row tile; do for mode in $(CHECK_FLAT_MODES); do for corner in $(CHECK_FLAT_CORNERS); do \
	  if [ $$level = row ]; then folder=$(CROSSTALK_ROW_DIR); windows=$(CROSSTALK_BOUND_DIR); spef=$(FLAT_SPEF); \
	  else folder=$(CROSSTALK_TILE_DIR); windows=$(CROSSTALK_TILE_DIR)/bound; spef=$(CHECK_TILE_SPEF); fi; \
	  base=$$folder/$${mode}_$$corner; \
	  rm -f $$base.summary.json $$base.rewrite.rc $${base}_setup.spef $${base}_hold.spef; \
	  ( timeout $(CHECK_FLAT_TIMEOUT) python3 scripts/crosstalk.py spef --spef-in $$spef --level $$level --mode $$mode \
	      --corner $$corner --late $$windows/$${mode}_$${corner}_coupling2.windows \
	      --early $$windows/$${mode}_$${corner}_coupling0.windows --setup-out $${base}_setup.spef \
	      --hold-out $${base}_hold.spef --summary $$base.summary.json --driver-map $$folder/drivers.tsv.$${mode}_$$corner \
	      > $$base.rewrite.log 2>&1; \
	    echo $$? > $$base.rewrite.rc ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(CHECK_FLAT_JOBS) ]; then wait; running=0; fi; \
	done; done; done; \
	wait; \
	status=0; \
	for level in row tile; do for mode in $(CHECK_FLAT_MODES); do for corner in $(CHECK_FLAT_CORNERS); do \
	  folder=$(CROSSTALK_DIR)/$$level; base=$$folder/$${mode}_$$corner; \
	  if [ "$$(cat $$base.rewrite.rc 2>/dev/null)" != 0 ]; then \
	    grep -h "^FAIL" $$base.rewrite.log 2>/dev/null; \
	    echo "FAIL crosstalk: $$level $$mode $$corner rewrite did not finish (exit $$(cat $$base.rewrite.rc 2>/dev/null || echo none))"; \
	    status=1; \
	  else mv $$folder/drivers.tsv.$${mode}_$$corner $$folder/drivers.tsv; fi; \
	done; done; done; \
	exit $$status
endef

.PHONY: check-crosstalk crosstalk-report
check-crosstalk:
	@mkdir -p $(CROSSTALK_DIR)
	@rm -f $(CROSSTALK_BOUND_DIR)/*.windows $(CROSSTALK_BOUND_DIR)/*.sinks $(CROSSTALK_BOUND_DIR)/*.stages $(CROSSTALK_TILE_DIR)/bound/* \
	  $(CROSSTALK_DIR)/*/*_estimate.* $(CROSSTALK_DIR)/crosstalk.rpt $(CROSSTALK_DIR)/failing_endpoints.tsv
	@status=0; \
	$(MAKE) --no-print-directory check-flat-timing-tiles-bound > $(CROSSTALK_DIR)/bound.log 2>&1 || status=1; \
	grep -h "^PASS\|^FAIL\|^RECORD" $(CROSSTALK_DIR)/bound.log; \
	exit $$status
	$(call tile_sessions,crosstalk_bound,$(CROSSTALK_TILE_DIR)/bound,COUPLING_FACTOR=2 $(call crosstalk_dumps,2,$(CROSSTALK_TILE_DIR)/bound),_coupling2)
	$(call tile_sessions,crosstalk_bound,$(CROSSTALK_TILE_DIR)/bound,COUPLING_FACTOR=0 $(call crosstalk_dumps,0,$(CROSSTALK_TILE_DIR)/bound),_coupling0)
	$(crosstalk_rewrites)
	$(call flat_tile_sessions,crosstalk_estimate,$(CROSSTALK_ROW_DIR),SETUP_SPEF=$(CROSSTALK_ROW_DIR)/$${mode}_$${corner}_setup.spef \
	  HOLD_SPEF=$(CROSSTALK_ROW_DIR)/$${mode}_$${corner}_hold.spef \
	  CLOCK_LATE=$(CROSSTALK_BOUND_DIR)/$${mode}_$${corner}_coupling2.sinks \
	  CLOCK_EARLY=$(CROSSTALK_BOUND_DIR)/$${mode}_$${corner}_coupling0.sinks \
	  CLOCK_LATE_STAGES=$(CROSSTALK_BOUND_DIR)/$${mode}_$${corner}_coupling2.stages \
	  CLOCK_EARLY_STAGES=$(CROSSTALK_BOUND_DIR)/$${mode}_$${corner}_coupling0.stages \
	  STAGE_TABLE=$(CROSSTALK_ROW_DIR)/$${mode}_$${corner}_estimate.stages.tsv \
  PORT_TABLE=$(CROSSTALK_ROW_DIR)/$${mode}_$${corner}_estimate.ports.tsv \
	  PATHS=$(CROSSTALK_ROW_DIR)/$${mode}_$${corner}_estimate.paths.tsv,_estimate)
	$(call tile_sessions,crosstalk_estimate,$(CROSSTALK_TILE_DIR),SETUP_SPEF=$(CROSSTALK_TILE_DIR)/$${mode}_$${corner}_setup.spef \
	  HOLD_SPEF=$(CROSSTALK_TILE_DIR)/$${mode}_$${corner}_hold.spef \
	  CLOCK_LATE=$(CROSSTALK_TILE_DIR)/bound/$${mode}_$${corner}_coupling2.sinks \
	  CLOCK_EARLY=$(CROSSTALK_TILE_DIR)/bound/$${mode}_$${corner}_coupling0.sinks \
	  CLOCK_LATE_STAGES=$(CROSSTALK_TILE_DIR)/bound/$${mode}_$${corner}_coupling2.stages \
	  CLOCK_EARLY_STAGES=$(CROSSTALK_TILE_DIR)/bound/$${mode}_$${corner}_coupling0.stages \
	  STAGE_TABLE=$(CROSSTALK_TILE_DIR)/$${mode}_$${corner}_estimate.stages.tsv \
  PORT_TABLE=$(CROSSTALK_TILE_DIR)/$${mode}_$${corner}_estimate.ports.tsv \
	  PATHS=$(CROSSTALK_TILE_DIR)/$${mode}_$${corner}_estimate.paths.tsv,_estimate)
	$(crosstalk_unity)
	$(crosstalk_report)

# the figures, verdicts and failing endpoints from the sessions already run, judged again
crosstalk-report:
	$(crosstalk_report)

define crosstalk_report
	@status=0; \
	python3 scripts/crosstalk.py unity --plain $(CROSSTALK_ROW_DIR)/plain_$(CROSSTALK_UNITY_MODE)_$(CROSSTALK_UNITY_CORNER).log \
	  --unity-log $(CROSSTALK_ROW_DIR)/unity_$(CROSSTALK_UNITY_MODE)_$(CROSSTALK_UNITY_CORNER).log \
	  --mode $(CROSSTALK_UNITY_MODE) --corner $(CROSSTALK_UNITY_CORNER) || status=1; \
	python3 scripts/crosstalk.py report --levels row tile --folders $(CROSSTALK_ROW_DIR) $(CROSSTALK_TILE_DIR) \
	  --bound row=$(CROSSTALK_BOUND_DIR)=flat_timing_tiles_bound tile=$(CROSSTALK_TILE_DIR)/bound=crosstalk_bound \
	  --modes $(CHECK_FLAT_MODES) --corners $(CHECK_FLAT_CORNERS) \
	  --output $(CROSSTALK_DIR)/crosstalk.rpt --endpoints $(CROSSTALK_DIR)/failing_endpoints.tsv || status=1; \
	exit $$status
endef

# The rewrite with every coupling once, read as the late and the early file, must time exactly as the flat file
# read plainly; one mode and corner.
CROSSTALK_UNITY_MODE ?= func
CROSSTALK_UNITY_CORNER ?= slow

define crosstalk_unity
	@base=$(CROSSTALK_ROW_DIR)/unity; \
	mode=$(CROSSTALK_UNITY_MODE); corner=$(CROSSTALK_UNITY_CORNER); \
	rm -f $$base.spef $(CROSSTALK_ROW_DIR)/plain_$${mode}_$${corner}.* $(CROSSTALK_ROW_DIR)/unity_$${mode}_$${corner}.*; \
	timeout $(CHECK_FLAT_TIMEOUT) python3 scripts/crosstalk.py spef --unity --spef-in $(FLAT_SPEF) --level row \
	  --setup-out $$base.spef --summary $$base.summary.json > $$base.rewrite.log 2>&1 \
	  || { grep -h "^FAIL" $$base.rewrite.log; echo "FAIL crosstalk_unity: rewrite did not finish"; }; \
	for run in plain unity; do \
	  if [ $$run = plain ]; then parasitics="FLAT_SPEF=$(FLAT_SPEF)"; else parasitics="SETUP_SPEF=$$base.spef HOLD_SPEF=$$base.spef"; fi; \
	  ( env MODE=$$mode CORNER=$$corner CHECK_NAME=crosstalk_$$run ROW_NETLIST=$(CHECK_ROW_NETLIST) \
	      TILE_NETLIST=$(CHECK_TILE_NETLIST) $$parasitics PORT_SDC=$(CHECK_PORT_DIR)/$${mode}_$${corner}.sdc \
	      REPORT=$(CROSSTALK_ROW_DIR)/$${run}_$${mode}_$${corner}.rpt PATHS=$(CROSSTALK_ROW_DIR)/$${run}_$${mode}_$${corner}.paths.tsv \
	      timeout $(CHECK_FLAT_TIMEOUT) $(CHECK_PNR) scripts/check_flat_timing.tcl > $(CROSSTALK_ROW_DIR)/$${run}_$${mode}_$${corner}.log 2>&1; \
	    echo $$? > $(CROSSTALK_ROW_DIR)/$${run}_$${mode}_$${corner}.rc ) & \
	  if [ $(CHECK_FLAT_JOBS) -lt 2 ]; then wait; fi; \
	done; \
	wait
endef
