# POWER RESULTS
# Power of the workload's load and idle windows, of a window inside a running memory self-test and
# of the 16-QAM and QPSK blocks of the rate run at each corner, for each speed grade, from gate-level
# runs at that grade's clk_dmap period, with the shares of each window at typical, the highest window
# against the chip's budget and the static IR drop of the self-test window. The idle power check
# runs the 140 MHz grade, and its workload runs serve here while their inputs are unchanged. The
# 115 MHz grade's workload runs and each grade's self-test and rate runs have folders of their own.
$(if $(CHECK_POWER_SIM),,$(error flow/power.mk needs the check commands, so include it after signoff/checks.mk))

POWER_DIR := build/power
POWER_LAYOUT ?= $(HANDOFF_LAYOUT)/final.def
# The finish stage's extraction. Named outright, since a wildcard is read when make starts, before a
# fresh checkout has a layout.
POWER_SPEF ?= $(HANDOFF_LAYOUT)/final.spef
POWER_GRADES := 140 115
POWER_COMMON_INPUTS = flow/power.mk flow/power_results.py flow/power_grid.tcl flow/power_shares.py \
  flow/power_shares.tcl flow/rate_windows.sv signoff/checks/power.py \
  signoff/checks/power.tcl signoff/checks/power_dump.sv signoff/checks/parasitics.tcl signoff/checks/write_netlist.tcl \
  signoff/checks/common.py flow/settings.tcl $(CHECK_ACTIVITY_TCL) $(CHECK_MODELS) tools/checks.mk tools/tools.mk \
  constraints/func.sdc constraints/common.sdc $(RTL_FILES) $(BENCH_FILES) $(CASE_FILES) $(CHIP_GRID)

# The testbench's own run for the memory self-test's power, which is not one of the sign-off's runs
POWER_SELF_TEST ?= +test=mbist_power +case=tests/cases/block_queue
# The bench's rate run unless given
POWER_RATE ?=

# Grades
POWER_DESIGN_140 := design_140.json
POWER_SDC_140 := $(FUNC_SDC)
POWER_RUNS_140 ?= $(CHECKS_DIR)/power
POWER_BUDGET_140 := 49
POWER_DESIGN_115 := design.json
POWER_SDC_115 := $(FUNC_SDC_115)
POWER_RUNS_115 ?= $(POWER_DIR)/runs_115
POWER_BUDGET_115 := 40.5

define power_grade
$(POWER_DIR)/inputs_$(1).sha: $(POWER_LAYOUT) $(POWER_SPEF) $(POWER_COMMON_INPUTS) $(POWER_DESIGN_$(1)) \
  $(POWER_SDC_$(1)) FORCE
	@$$(content_stamp)

$(HANDOFF_DIR)/power_$(1).rst $(HANDOFF_DIR)/power_$(1).json &: $(POWER_DIR)/inputs_$(1).sha
	python3 -B flow/power_results.py --simulator "$(CHECK_POWER_SIM)" --rtl-simulator "$(CHECK_SIM)" \
	  --pnr "$(CHECK_PNR)" --activity $(CHECK_ACTIVITY_TCL) --models $(CHECK_MODELS) \
	  --layout $(POWER_LAYOUT) --spef "$(POWER_SPEF)" --sdc $(POWER_SDC_$(1)) --design $(POWER_DESIGN_$(1)) \
	  --runs $(POWER_RUNS_$(1)) --work $(POWER_DIR)/$(1) \
	  --self-test "$(POWER_SELF_TEST)" --self-test-runs $(POWER_DIR)/self_test_$(1) --grid $(CHIP_GRID) \
	  --rate "$(POWER_RATE)" --rate-runs $(POWER_DIR)/rate_$(1) --budget-mw $(POWER_BUDGET_$(1)) \
	  --rst $(HANDOFF_DIR)/power_$(1).rst --json $(HANDOFF_DIR)/power_$(1).json

.PHONY: power-results-$(1)
power-results-$(1): $(HANDOFF_DIR)/power_$(1).rst
endef
$(foreach grade,$(POWER_GRADES),$(eval $(call power_grade,$(grade))))

POWER_RESULTS := $(foreach grade,$(POWER_GRADES),$(HANDOFF_DIR)/power_$(grade).rst $(HANDOFF_DIR)/power_$(grade).json)

.PHONY: power-results
power-results: $(POWER_RESULTS)
handoff: $(POWER_RESULTS)
