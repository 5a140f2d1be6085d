SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# DESIGN
TOP := viseu_dmap
SIGNOFF_CONFIG := signoff/$(TOP).toml
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call design_list,["files"])
BENCH_TOP := $(call design_list,["bench"]["top"].split())
BENCH_FILES := $(call design_list,["bench"]["files"])
CASE_FILES := $(shell find tests/cases -type f 2>/dev/null | sort)
# The layout is closed for the 140 MHz grade and signed off at 140 and at 115 MHz. Both grades'
# func constraints read constraints/func.sdc with their own period.
FUNC_SDC := constraints/func_140.sdc
FUNC_SDC_115 := constraints/func_115.sdc
FUNC_SDC_FILES := $(FUNC_SDC) constraints/func.sdc constraints/common.sdc
FUNC_PERIOD_NS := 7.142

# CONTENT STAMPS
# A stamp holds the hash of its inputs' names and contents and is rewritten only
# when that hash changes, so a stage reruns on a changed input and not on a
# touched one. Stamp rules run every time and cost a hash.
define content_stamp
mkdir -p $(@D)
sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/layout.mk
include signoff/checks.mk
include flow/power.mk
include flow/integration.mk
include flow/paths.mk

LAYOUT_PLACED_DEF ?= build/layout/placed.def

.PHONY: help synth equiv equiv-placed equiv-final sim sim-mbist sim-regs duty-table model cases early early-synth signoff signoff-front signoff-front-115 ci clean

help:
	@echo "targets: synth equiv equiv-placed equiv-final sim model cases $(LAYOUT_TARGETS) early early-synth signoff ci clean"

# SYNTHESIS
build/synth/inputs.sha: $(SYNTH_INPUTS) design.json FORCE
	@$(content_stamp)

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
build/synth/equiv.sha: $(SYNTH_NETLIST) $(EQUIV_INPUTS) FORCE
	@$(content_stamp)

equiv: build/synth/equiv.pass

build/synth/equiv_placed.sha: $(LAYOUT_PLACED_ODB) $(PLACED_EQUIV_INPUTS) FORCE
	@$(content_stamp)

equiv-placed: build/synth/equiv_placed.pass

# SIMULATION
build/sim/inputs.sha: $(RTL_FILES) $(BENCH_FILES) $(CASE_FILES) $(SIM_INPUTS) design.json FORCE
	@$(content_stamp)

sim: build/sim/sim.pass

# The self-test's defect run with its SRAM pin monitor, outside the sign-off's runs
sim-mbist: build/sim/mbist.pass

# The register slave and the configuration crossing alone, with the self-test's RUNNING and DONE on
# paths of their own delay, outside the sign-off's runs
sim-regs: build/sim/regs.pass

# LOAD DUTY
# The table of the register groups' load duty in the sustained, 16-QAM and QPSK windows, from which
# the gated groups are chosen
duty-table: $(addprefix $(DUTY_DIR)/,$(addsuffix .log,$(DUTY_RUNS))) flow/duty_table.py
	python3 -B flow/duty_table.py --logs $(DUTY_DIR) --rst runs/load_duty.rst

# MODEL AND CASES
model:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

# SIGN-OFF
# Each grade has its configuration, and both judge the same netlist, layout and GDS.
SIGNOFF_CONFIG := signoff/$(TOP)_140.toml
SIGNOFF_CONFIG_115 := signoff/$(TOP).toml
SIGNOFF_DENSITY_CONFIG := signoff/$(TOP)_density.toml
SIGNOFF_DENSITY_OUT := build/signoff/$(TOP)_density

early: $(LAYOUT_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED_DEF)

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff/$(TOP)_140.early-synth

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP)_140.front

signoff-front-115:
	signoff run $(SIGNOFF_CONFIG_115) --only design,bench --out build/signoff/$(TOP).front

# Both grades and the kit's density rules run side by side on the one layout. The density run's one
# open item is TopMetal2, the chip's layer, and any other miss fails it. The project's own checks and
# the equivalence of the routed netlist run after the sign-off command whatever its verdict, and the
# target fails if any failed. SIGNOFF_ARGS=--record rewrites runs/signoff.csv from both grades' runs.
SIGNOFF_ARGS ?=

signoff: synth $(LAYOUT_FINAL_TARGETS)
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_DENSITY_CONFIG) --only drc --out $(SIGNOFF_DENSITY_OUT) \
	  > build/signoff/$(TOP)_density.log 2>&1 & density=$$!; \
	signoff run $(SIGNOFF_CONFIG_115) $(SIGNOFF_ARGS) > build/signoff/$(TOP).log 2>&1 & grade115=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$grade115 || status=1; \
	grep -v '^        ' build/signoff/$(TOP).log; \
	wait $$density || status=1; \
	tail -n 4 build/signoff/$(TOP)_density.log; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory timing-compare || status=1; \
	exit $$status

# The flow's routed slacks, from the layout-timing stage, against the 140 MHz sign-off's, within 50 ps.
.PHONY: timing-compare
timing-compare: layout-timing
	python3 flow/compare_timing.py --timing $(LAYOUT_TIMING_DIR) --summary $(LAYOUT_DIR)/reports/7_final_summary.rpt \
	  --signoff build/signoff/$(TOP)_140/report.json | tee build/signoff/timing_compare.rst

# CI
ci: model sim-mbist sim-regs signoff-front signoff-front-115 synth equiv early-synth $(CI_LAYOUT_TARGETS) equiv-placed

clean:
	rm -rf build/synth build/sim
