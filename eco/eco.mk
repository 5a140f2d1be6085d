# ECO COPY
# The frozen sources stay as they are. The patches in eco/ are applied in name order to a fresh copy
# under build/eco/src, whose test cases are then regenerated from its own model.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_INPUTS := $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f -not -path '*/__pycache__/*' | sort) \
  design.json doc/plan.rst $(ECO_PATCHES) eco/eco.mk eco/prefix_design.py

.PHONY: eco-src eco-synth eco-sim eco-model

$(ECO_DIR)/src.sha: $(ECO_INPUTS) FORCE
	@$(content_stamp)

# A patch that needs fuzz or leaves a reject stops the copy.
$(ECO_DESIGN): $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)/doc
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	cp doc/plan.rst $(ECO_SRC)/doc/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "eco: applying $$patch"; \
	  (cd $(ECO_SRC) && patch -p1 --force --fuzz=0 --no-backup-if-mismatch -i "$$patch") > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; exit 1; }; \
	  ! grep -Ei 'fuzz|reject|failed' $(ECO_DIR)/patch.log || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > ../gen_cases.log
	tail -n 3 $(ECO_DIR)/gen_cases.log
	python3 eco/prefix_design.py $(ECO_SRC) $@

eco-src: $(ECO_DESIGN)

# The file lists below come from the copy, so the synthesis and simulation targets build the
# copy first and then run in a second make that reads them.
eco_design_list = $(if $(wildcard $(ECO_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))$(1)))'))
ECO_RTL_FILES = $(call eco_design_list,["files"])
ECO_BENCH_TOP = $(call eco_design_list,["bench"]["top"].split())
ECO_BENCH_FILES = $(call eco_design_list,["bench"]["files"])
ECO_CASE_FILES = $(shell find $(ECO_SRC)/tests/cases -type f 2>/dev/null | sort)

# SYNTHESIS OF THE COPY
# Exactly the frozen script and settings, with the netlist copied out only when it changes.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_RUN := $(ECO_SYNTH_DIR)/run
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/inputs.sha: $(SYNTH_SETUP) $(ECO_RTL_FILES) $(ECO_DESIGN) FORCE
	@$(content_stamp)

$(ECO_SYNTH_RUN)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha
	test -n "$(ECO_RTL_FILES)"
	$(call synth_run,$(ECO_SYNTH_RUN),$(ECO_RTL_FILES))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_RUN)/$(TOP).v
	cmp -s $< $@ || cp $< $@

eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_SYNTH_NETLIST)

# SIMULATION OF THE COPY
# One run for each plusargs entry of the copy's design description, from the repository root.
ECO_SIM_DIR := $(ECO_DIR)/sim

$(ECO_SIM_DIR)/inputs.sha: $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_CASE_FILES) $(SIM_INPUTS) $(ECO_DESIGN) FORCE
	@$(content_stamp)

$(ECO_SIM_DIR)/sim.pass: $(ECO_SIM_DIR)/inputs.sha
	test -n "$(ECO_RTL_FILES)"
	$(call sim_runs,$(ECO_SIM_DIR),$(ECO_DESIGN),$(ECO_RTL_FILES),$(ECO_BENCH_FILES),$(ECO_BENCH_TOP))

eco-sim: eco-src
	$(MAKE) --no-print-directory $(ECO_SIM_DIR)/sim.pass

# MODEL OF THE COPY
eco-model: eco-src
	cd $(ECO_SRC) && python3 -m pytest -q model
