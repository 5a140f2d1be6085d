# OWN CHECKS
# No check builds the layout. Each reads the stage that make has left in build/layout.
include tools/checks.mk

CHECKS_DIR ?= build/checks
CHECK_DESIGN ?= design_140.json
CHECK_RUN := python3 -B signoff/checks/run_tool.py
CHECKS := reset-x utilization scan-shift clock-tree idle-power pins

# Listed misses still run and print their failure, and the README names each with its figure. A
# listed check that passes fails the target too, so that the list is kept true. None is listed.
CHECKS_MISSES :=

.PHONY: checks $(addprefix check-,$(CHECKS))

checks:
	@failed=0; missed=0; \
	for check in $(CHECKS); do \
	  listed=no; \
	  case " $(CHECKS_MISSES) " in *" $$check "*) listed=yes;; esac; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check; then \
	    if [ $$listed = yes ]; then echo "checks: $$check passed but is listed as a miss"; failed=$$((failed + 1)); fi; \
	  elif [ $$listed = yes ]; then \
	    echo "checks: $$check failed, a listed miss"; missed=$$((missed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "checks: $$(( $(words $(CHECKS)) - failed - missed )) passed, $$missed failed as listed, $$failed failed"; \
	test $$failed = 0

# FOUR-STATE RESET
check-reset-x:
	@mkdir -p $(CHECKS_DIR)/reset_x
	@python3 -B signoff/checks/reset_x.py --simulator "$(CHECK_SIM)" --models $(CHECK_MODELS) --design $(CHECK_DESIGN) \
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
CHECK_STITCH_LOG ?= build/layout/logs/4_2_stitch.log

check-scan-shift:
	@python3 -B signoff/checks/scan_shift.py --simulator "$(CHECK_GATE_SIM)" --models $(CHECK_MODELS) \
	  --pnr "$(CHECK_PNR)" --layout $(CHECK_SCAN_LAYOUT) --stitch-log $(CHECK_STITCH_LOG) --work $(CHECKS_DIR)/scan

# CLOCK TREE
# Bounds and their reasons are in the checks notes. A routed layout without a SPEF is extracted,
# and the tree stage is read with placement estimates.
CHECK_TREE_LAYOUT ?= $(if $(wildcard build/layout/final.def),build/layout/final.def,build/layout/5_cts.odb)
CHECK_TREE_SPEF ?= $(if $(wildcard build/layout/final.def),$(wildcard build/layout/final.spef))

check-clock-tree:
	@$(CHECK_RUN) --name clock_tree --log $(CHECKS_DIR)/clock_tree/run.log -- \
	  env CHECK_LAYOUT=$(CHECK_TREE_LAYOUT) CHECK_SPEF=$(CHECK_TREE_SPEF) CHECK_SDC=$(FUNC_SDC) \
	  CHECK_SCRATCH=$(CHECKS_DIR)/clock_tree \
	  CHECK_MAX_SKEW_NS=0.3 CHECK_MAX_INSERTION_NS=2.5 $(CHECK_PNR) signoff/checks/clock_tree.tcl

# IDLE POWER
# The routed layout once it exists, extracted when it has no SPEF, else the latest placed stage,
# which gives an estimate.
CHECK_POWER_LAYOUT ?= $(or $(wildcard build/layout/final.def),$(wildcard build/layout/5_cts.odb),build/layout/4_4_placed.odb)
CHECK_POWER_SPEF ?= $(if $(wildcard build/layout/final.def),$(wildcard build/layout/final.spef))

check-idle-power:
	@python3 -B signoff/checks/power.py --simulator "$(CHECK_POWER_SIM)" --rtl-simulator "$(CHECK_SIM)" \
	  --pnr "$(CHECK_PNR)" --activity $(CHECK_ACTIVITY_TCL) --models $(CHECK_MODELS) \
	  --layout $(CHECK_POWER_LAYOUT) --spef "$(CHECK_POWER_SPEF)" --sdc $(FUNC_SDC) --limit-pct 15 --design $(CHECK_DESIGN) \
	  --work $(CHECKS_DIR)/power

# PINS OF RELEASE 1.2
# The block replaces release 1.2 in place, so every pin and supply shape keeps its position, layer,
# side and order. The reference is release 1.2's routed DEF, written once by the check's --write.
CHECK_PINS_LAYOUT ?= $(or $(wildcard build/layout/final.def),build/layout/3_pdn.def)
CHECK_PINS_REFERENCE := flow/pins_release_1_2.tsv

check-pins:
	@python3 -B signoff/checks/pins.py --layout $(CHECK_PINS_LAYOUT) --reference $(CHECK_PINS_REFERENCE)
