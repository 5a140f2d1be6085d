# WORST PATHS
# The worst setup paths of func at slow and the worst hold paths of each mode at fast, timed on the
# routed layout with the sign-off's own SPEF, one session for each mode and corner. A table whose
# worst slack is more than 1 ps off the sign-off's figure stops the target. PATHS_GRADE picks the
# speed grade, its func constraints and its sign-off run, and each grade has a page of its own.
PATHS_GRADE ?= 140
PATHS_RUN_140 ?= $(HANDOFF_SIGNOFF)
PATHS_RUN_115 ?= build/signoff/$(TOP)
SIGNOFF_RUN ?= $(PATHS_RUN_$(PATHS_GRADE))
PATHS_FUNC_SDC = $(HANDOFF_SDC_func_$(PATHS_GRADE))
$(if $(PATHS_FUNC_SDC),,$(error PATHS_GRADE is $(PATHS_GRADE), and only 140 and 115 have func constraints))

WORST_PATHS_DIR = $(HANDOFF_LOGS)/worst_paths_$(PATHS_GRADE)
WORST_PATHS_PAGE = $(HANDOFF_DIR)/worst_paths_$(PATHS_GRADE).rst
WORST_SETUP_COUNT := 10
WORST_HOLD_COUNT := 5
SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C

WORST_PATHS_INPUTS = $(HANDOFF_STAMPS)/final_def.sha $(WORST_PATHS_DIR)/signoff_run.sha flow/worst_paths.tcl \
  $(LAYOUT_SETTINGS)

# The sign-off run's SPEF files and report, by content, as the layout's.
$(WORST_PATHS_DIR)/signoff_run.sha: $(SIGNOFF_RUN)/parasitics/$(SLOW_CORNER).spef \
  $(SIGNOFF_RUN)/parasitics/$(FAST_CORNER).spef $(SIGNOFF_RUN)/report.json FORCE
	@$(content_stamp)

# $(1) is the constraint file, $(2) the corner, $(3) the side, $(4) the count and $(5) the sign-off corner.
# $(6), if given, limits the paths to those from or to some cells (PATHS_FROM=... or PATHS_TO=...).
define worst_paths_session
	@mkdir -p $(WORST_PATHS_DIR)
	@echo "worst-paths: $(notdir $(1)) at $(5), log in $(basename $@).log"
	@$(6) PATHS_CORNER=$(2) PATHS_SIDE=$(3) PATHS_COUNT=$(4) PATHS_LAYOUT=$(HANDOFF_LAYOUT)/final.def \
	  PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/$(5).spef PATHS_SDC=$(1) PATHS_TABLE=$@ \
	  PATHS_REPORT=$(basename $@).rpt LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  $(OPEN_TIMER) flow/worst_paths.tcl > $(basename $@).log 2>&1 \
	  || { tail -n 20 $(basename $@).log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(basename $@).log
endef

$(WORST_PATHS_DIR)/func_slow.tsv: $(WORST_PATHS_INPUTS) $(PATHS_FUNC_SDC)
	$(call worst_paths_session,$(firstword $(PATHS_FUNC_SDC)),slow,max,$(WORST_SETUP_COUNT),$(SLOW_CORNER))

$(WORST_PATHS_DIR)/func_fast.tsv: $(WORST_PATHS_INPUTS) $(PATHS_FUNC_SDC)
	$(call worst_paths_session,$(firstword $(PATHS_FUNC_SDC)),fast,min,$(WORST_HOLD_COUNT),$(FAST_CORNER))

$(WORST_PATHS_DIR)/shift_fast.tsv: $(WORST_PATHS_INPUTS) $(HANDOFF_SDC_shift)
	$(call worst_paths_session,$(firstword $(HANDOFF_SDC_shift)),fast,min,$(WORST_HOLD_COUNT),$(FAST_CORNER))

# The memory self-test's own paths at slow: its requests into the stores and its compares.
WORST_TEST_COUNT := 5
WORST_TEST_CELLS := u_mbist.*

$(WORST_PATHS_DIR)/func_slow_from_test.tsv: $(WORST_PATHS_INPUTS) $(PATHS_FUNC_SDC)
	$(call worst_paths_session,$(firstword $(PATHS_FUNC_SDC)),slow,max,$(WORST_TEST_COUNT),$(SLOW_CORNER),PATHS_FROM='$(WORST_TEST_CELLS)')

$(WORST_PATHS_DIR)/func_slow_to_test.tsv: $(WORST_PATHS_INPUTS) $(PATHS_FUNC_SDC)
	$(call worst_paths_session,$(firstword $(PATHS_FUNC_SDC)),slow,max,$(WORST_TEST_COUNT),$(SLOW_CORNER),PATHS_TO='$(WORST_TEST_CELLS)')

# The clock gates' enables at slow. A gate samples its enable at its own clock pin, ahead of its
# registers' edge by its insertion.
WORST_GATE_COUNT := 10
WORST_GATE_CELLS := *.u_cell

$(WORST_PATHS_DIR)/func_slow_to_gates.tsv: $(WORST_PATHS_INPUTS) $(PATHS_FUNC_SDC)
	$(call worst_paths_session,$(firstword $(PATHS_FUNC_SDC)),slow,max,$(WORST_GATE_COUNT),$(SLOW_CORNER),PATHS_TO='$(WORST_GATE_CELLS)')

# TABLES
# The sign-off names both grades' func mode func.
WORST_PATHS_TABLES = $(WORST_PATHS_DIR)/func_slow.tsv $(WORST_PATHS_DIR)/func_fast.tsv $(WORST_PATHS_DIR)/shift_fast.tsv \
  $(WORST_PATHS_DIR)/func_slow_from_test.tsv $(WORST_PATHS_DIR)/func_slow_to_test.tsv \
  $(WORST_PATHS_DIR)/func_slow_to_gates.tsv

$(WORST_PATHS_PAGE): $(WORST_PATHS_TABLES) $(WORST_PATHS_DIR)/signoff_run.sha flow/worst_paths.py rtl/$(TOP).sv
	python3 flow/worst_paths.py --run $(SIGNOFF_RUN) --rtl rtl/$(TOP).sv --out $@ \
	  --table setup func $(SLOW_CORNER) $(WORST_SETUP_COUNT) $(WORST_PATHS_DIR)/func_slow.tsv \
	  --table hold func $(FAST_CORNER) $(WORST_HOLD_COUNT) $(WORST_PATHS_DIR)/func_fast.tsv \
	  --table hold shift $(FAST_CORNER) $(WORST_HOLD_COUNT) $(WORST_PATHS_DIR)/shift_fast.tsv \
	  --part "paths from the self-test" setup func $(SLOW_CORNER) $(WORST_TEST_COUNT) \
	  $(WORST_PATHS_DIR)/func_slow_from_test.tsv \
	  --part "paths into the self-test" setup func $(SLOW_CORNER) $(WORST_TEST_COUNT) \
	  $(WORST_PATHS_DIR)/func_slow_to_test.tsv \
	  --part "paths into the clock gates' enables" setup func $(SLOW_CORNER) $(WORST_GATE_COUNT) \
	  $(WORST_PATHS_DIR)/func_slow_to_gates.tsv

.PHONY: worst-paths
worst-paths: $(WORST_PATHS_PAGE)
