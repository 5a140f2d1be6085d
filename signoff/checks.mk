# OWN CHECKS
# Each check prints one PASS or FAIL line with its figure and fails when it cannot run.
# None builds the layout: each reads the stage that make has left in build/layout.
include tools/checks.mk

CHECKS_DIR := build/checks
CHECK_RUN := python3 signoff/checks/run_tool.py
CHECKS := reset-x utilization scan-shift

.PHONY: checks $(addprefix check-,$(CHECKS))

checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$(( $(words $(CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed = 0

# FOUR-STATE RESET
check-reset-x:
	@mkdir -p $(CHECKS_DIR)/reset_x
	@python3 signoff/checks/reset_x.py --simulator "$(CHECK_SIM)" --models $(CHECK_MODELS) \
	  --log $(CHECKS_DIR)/reset_x/sim.log

# UTILIZATION AT THE FLOORPLAN
# The specification's starting utilization, 53%, with half a point for whole sites and rows.
CHECK_FLOORPLAN_DEF ?= build/layout/1_floorplan.def

check-utilization:
	@$(CHECK_RUN) --name utilization --log $(CHECKS_DIR)/utilization/run.log -- \
	  env CHECK_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_TARGET_PCT=53 CHECK_TOLERANCE_PCT=0.5 \
	  $(CHECK_PNR) signoff/checks/utilization.tcl

# SCAN SHIFT
# The routed netlist once the final DEF exists, else the stitched placement.
CHECK_SCAN_LAYOUT ?= $(if $(wildcard build/layout/final.def),build/layout/final.def,build/layout/4_2_stitch.odb)

check-scan-shift:
	@python3 signoff/checks/scan_shift.py --simulator "$(CHECK_GATE_SIM)" --models $(CHECK_MODELS) \
	  --pnr "$(CHECK_PNR)" --layout $(CHECK_SCAN_LAYOUT) --work $(CHECKS_DIR)/scan
