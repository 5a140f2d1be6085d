# WORST PATHS
# The worst setup paths of func at slow and the worst hold paths of each mode at fast, timed on the
# routed layout with the sign-off's own SPEF, one session for each mode and corner. A table whose
# worst slack is more than 1 ps off the sign-off's figure stops the target.
SIGNOFF_RUN ?= $(HANDOFF_SIGNOFF)
WORST_PATHS_DIR = $(HANDOFF_LOGS)/worst_paths
WORST_SETUP_COUNT := 10
WORST_HOLD_COUNT := 5
SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C

WORST_PATHS_INPUTS = $(HANDOFF_LAYOUT)/final.def flow/worst_paths.tcl $(HANDOFF_SDC_INPUTS) $(LAYOUT_SETTINGS)

define worst_paths_session
	@mkdir -p $(WORST_PATHS_DIR)
	@echo "worst-paths: $(1) at $(5), log in $(WORST_PATHS_DIR)/$(1)_$(2).log"
	@PATHS_CORNER=$(2) PATHS_SIDE=$(3) PATHS_COUNT=$(4) PATHS_LAYOUT=$(HANDOFF_LAYOUT)/final.def \
	  PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/$(5).spef PATHS_SDC=constraints/$(1).sdc PATHS_TABLE=$@ \
	  PATHS_REPORT=$(WORST_PATHS_DIR)/$(1)_$(2).rpt LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  $(OPEN_TIMER) flow/worst_paths.tcl > $(WORST_PATHS_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(WORST_PATHS_DIR)/$(1)_$(2).log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(WORST_PATHS_DIR)/$(1)_$(2).log
endef

$(WORST_PATHS_DIR)/func_slow.tsv: $(SIGNOFF_RUN)/parasitics/$(SLOW_CORNER).spef $(WORST_PATHS_INPUTS)
	$(call worst_paths_session,func,slow,max,$(WORST_SETUP_COUNT),$(SLOW_CORNER))

$(WORST_PATHS_DIR)/func_fast.tsv: $(SIGNOFF_RUN)/parasitics/$(FAST_CORNER).spef $(WORST_PATHS_INPUTS)
	$(call worst_paths_session,func,fast,min,$(WORST_HOLD_COUNT),$(FAST_CORNER))

$(WORST_PATHS_DIR)/shift_fast.tsv: $(SIGNOFF_RUN)/parasitics/$(FAST_CORNER).spef $(WORST_PATHS_INPUTS)
	$(call worst_paths_session,shift,fast,min,$(WORST_HOLD_COUNT),$(FAST_CORNER))

# TABLES
WORST_PATHS_TABLES = $(WORST_PATHS_DIR)/func_slow.tsv $(WORST_PATHS_DIR)/func_fast.tsv $(WORST_PATHS_DIR)/shift_fast.tsv

$(HANDOFF_DIR)/worst_paths.rst: $(WORST_PATHS_TABLES) $(SIGNOFF_RUN)/report.json flow/worst_paths.py rtl/$(TOP).sv
	python3 flow/worst_paths.py --run $(SIGNOFF_RUN) --rtl rtl/$(TOP).sv --out $@ \
	  --table setup func $(SLOW_CORNER) $(WORST_SETUP_COUNT) $(WORST_PATHS_DIR)/func_slow.tsv \
	  --table hold func $(FAST_CORNER) $(WORST_HOLD_COUNT) $(WORST_PATHS_DIR)/func_fast.tsv \
	  --table hold shift $(FAST_CORNER) $(WORST_HOLD_COUNT) $(WORST_PATHS_DIR)/shift_fast.tsv

.PHONY: worst-paths
worst-paths: $(HANDOFF_DIR)/worst_paths.rst
