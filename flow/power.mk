# POWER RESULTS
# Power of the workload's load and idle windows at each corner, for the hand-off, from the idle
# power check's gate-level runs while their inputs are unchanged.
$(if $(CHECK_POWER_SIM),,$(error flow/power.mk needs the check commands, so include it after signoff/checks.mk))

POWER_DIR := build/power
POWER_LAYOUT ?= $(HANDOFF_LAYOUT)/final.def
POWER_SPEF ?= $(wildcard $(HANDOFF_LAYOUT)/final.spef)
POWER_RUNS ?= $(CHECKS_DIR)/power
POWER_RESULTS := $(HANDOFF_DIR)/power.rst $(HANDOFF_DIR)/power.json
POWER_INPUTS = flow/power_results.py signoff/checks/power.py signoff/checks/power.tcl signoff/checks/power_dump.sv \
  signoff/checks/parasitics.tcl signoff/checks/write_netlist.tcl signoff/checks/common.py flow/settings.tcl \
  $(CHECK_ACTIVITY_TCL) $(CHECK_MODELS) tools/checks.mk tools/tools.mk $(FUNC_SDC) constraints/common.sdc \
  $(HANDOFF_DESIGN) $(RTL_FILES) $(BENCH_FILES) $(CASE_FILES)

$(POWER_DIR)/inputs.sha: $(POWER_LAYOUT) $(POWER_SPEF) $(POWER_INPUTS) FORCE
	@$(content_stamp)

$(POWER_RESULTS) &: $(POWER_DIR)/inputs.sha
	python3 -B flow/power_results.py --simulator "$(CHECK_POWER_SIM)" --rtl-simulator "$(CHECK_SIM)" \
	  --pnr "$(CHECK_PNR)" --activity $(CHECK_ACTIVITY_TCL) --models $(CHECK_MODELS) \
	  --layout $(POWER_LAYOUT) --spef "$(POWER_SPEF)" --sdc $(FUNC_SDC) --design $(HANDOFF_DESIGN) --runs $(POWER_RUNS) \
	  --work $(POWER_DIR) --rst $(HANDOFF_DIR)/power.rst --json $(HANDOFF_DIR)/power.json

.PHONY: power-results
power-results: $(POWER_RESULTS)
handoff: $(POWER_RESULTS)
