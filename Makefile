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
FUNC_SDC := constraints/func.sdc
FUNC_PERIOD_NS := 8.695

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
include flow/eco_layout.mk
include eco/eco.mk

LAYOUT_PLACED_DEF ?= build/layout/placed.def

.PHONY: help synth equiv equiv-placed equiv-final sim model cases early early-synth signoff signoff-front eco-front ci clean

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

# MODEL AND CASES
model:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

# SIGN-OFF
early: $(LAYOUT_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED_DEF)

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff/$(TOP).early-synth

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).front

# The base layout and the ECO on it are both built and signed off. The kit's density rules run in a
# configuration of their own, on the delivered GDS (the ECO's), beside the two sign-offs. Its one open
# item is TopMetal2, the chip's layer, and any other miss fails it. The project's own checks, the
# equivalence of the routed netlists and the ECO's exception list run after the sign-off command
# whatever its verdict, and the target fails if any failed. SIGNOFF_ARGS=--record rewrites
# runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
SIGNOFF_ECO_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_DENSITY_CONFIG := signoff/$(TOP)_density.toml
SIGNOFF_DENSITY_OUT := build/signoff/$(TOP)_density

signoff: synth $(LAYOUT_FINAL_TARGETS) eco-synth
	$(MAKE) --no-print-directory eco-layout
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_DENSITY_CONFIG) --only drc --out $(SIGNOFF_DENSITY_OUT) \
	  > build/signoff/$(TOP)_density.log 2>&1 & density=$$!; \
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_ARGS) > build/signoff/$(TOP)_eco.log 2>&1 & eco=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$eco || status=1; \
	grep -v '^        ' build/signoff/$(TOP)_eco.log; \
	wait $$density || status=1; \
	tail -n 4 build/signoff/$(TOP)_density.log; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory eco-equiv-patched || status=1; \
	$(MAKE) --no-print-directory eco-equiv-final || status=1; \
	$(MAKE) --no-print-directory eco-frozen-list-check || status=1; \
	exit $$status

# CI
# The ECO's design and bench checks run on the patched copy of the sources.

eco-front: eco-src
	signoff run $(SIGNOFF_ECO_CONFIG) --only design,bench --out build/signoff/$(TOP)_eco.front

ci: model signoff-front synth equiv early-synth $(CI_LAYOUT_TARGETS) equiv-placed eco-model eco-front

clean:
	rm -rf build/synth build/sim
