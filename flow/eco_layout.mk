# LLR_WIDTH ECO ON THE ROUTED DATABASE
# The frozen routed database takes the cones that the patched netlist changes. The stage writes its
# own database, netlist, DEF and GDS, and the frozen layout stays as make builds it.
ECO_LAYOUT_DIR := build/eco/layout
ECO_NETLIST ?= build/eco/synth/$(TOP).v
ECO_BASE_NETLIST ?= $(SYNTH_NETLIST)
ECO_START ?= $(LAYOUT_DIR)/final.odb
ECO_START_DEF ?= $(LAYOUT_DIR)/final.def
ECO_START_NETLIST ?= $(LAYOUT_DIR)/final.v
ECO_STAMPS := $(ECO_LAYOUT_DIR)/stamps
ECO_LIBERTY := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

eco_env = LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
  LAYOUT_THREADS=$(LAYOUT_REPAIR_THREADS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_LAYOUT_DIR)/patch.tcl

# $(1) is the step of flow/eco_width.tcl.
define eco_step
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@test -n "$(PNR)" || { echo "eco: PNR is not set"; exit 1; }
	@echo "eco: $(1), log in $(ECO_LAYOUT_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(eco_env) ECO_STEP=$(1) $(PNR) flow/eco_width.tcl > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(ECO_LAYOUT_DIR)/logs/$(1).log
endef

ECO_SESSION_INPUTS := flow/eco_width.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS)

$(ECO_STAMPS)/patch.sha: $(ECO_NETLIST) $(ECO_BASE_NETLIST) $(ECO_START_NETLIST) flow/eco_width.py FORCE
	@$(content_stamp)
$(ECO_STAMPS)/before.sha: $(ECO_START) $(ECO_SESSION_INPUTS) FORCE
	@$(content_stamp)
$(ECO_STAMPS)/eco.sha: $(ECO_LAYOUT_DIR)/patch.tcl $(ECO_LAYOUT_DIR)/reports/before_summary.rpt $(ECO_START) \
  $(ECO_SESSION_INPUTS) FORCE
	@$(content_stamp)
$(ECO_STAMPS)/final.sha: $(ECO_LAYOUT_DIR)/eco.odb $(ECO_SESSION_INPUTS) FORCE
	@$(content_stamp)
$(ECO_STAMPS)/gds.sha: $(ECO_LAYOUT_DIR)/final.def flow/gds.py FORCE
	@$(content_stamp)
$(ECO_STAMPS)/fill.sha: $(ECO_LAYOUT_DIR)/routed.gds flow/fill.py FORCE
	@$(content_stamp)
$(ECO_STAMPS)/changes.sha: $(ECO_START_DEF) $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/reports/before_summary.rpt \
  flow/eco_changes.py FORCE
	@$(content_stamp)

# CONES
$(ECO_LAYOUT_DIR)/patch.tcl: $(ECO_STAMPS)/patch.sha
	@mkdir -p $(ECO_LAYOUT_DIR)/reports
	python3 flow/eco_width.py --base $(ECO_BASE_NETLIST) --patched $(ECO_NETLIST) --routed $(ECO_START_NETLIST) --top $(TOP) \
	  --lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(LAYOUT_PLATFORM)/lef/$(SRAM_MACRO).lef \
	  --liberty $(ECO_LIBERTY) --out $@ --report $(ECO_LAYOUT_DIR)/reports/cones.rpt

# PATCH, PLACEMENT, REPAIR AND ROUTING
$(ECO_LAYOUT_DIR)/reports/before_summary.rpt: $(ECO_STAMPS)/before.sha
	$(call eco_step,before)

$(ECO_LAYOUT_DIR)/eco.odb $(ECO_LAYOUT_DIR)/patched.v &: $(ECO_STAMPS)/eco.sha
	$(call eco_step,patch)

$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v &: $(ECO_STAMPS)/final.sha
	$(call eco_step,finish)

# GDS AND FILL
$(ECO_LAYOUT_DIR)/routed.gds: $(ECO_STAMPS)/gds.sha
	@echo "eco: gds, log in $(ECO_LAYOUT_DIR)/logs/gds.log"
	$(LAYOUT_PYTHON) flow/gds.py --def $(ECO_LAYOUT_DIR)/final.def --top $(TOP) --out $@ \
	  --tech $(LAYOUT_PLATFORM)/sg13g2.lyt \
	  --lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef --lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --lef $(LAYOUT_PLATFORM)/lef/$(SRAM_MACRO).lef \
	  --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MACRO).gds \
	  > $(ECO_LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/logs/gds.log

$(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/fill_shapes.txt &: $(ECO_STAMPS)/fill.sha
	@echo "eco: fill, log in $(ECO_LAYOUT_DIR)/logs/fill.log"
	$(LAYOUT_PYTHON) flow/fill.py --gds $(ECO_LAYOUT_DIR)/routed.gds --top $(TOP) --out $(ECO_LAYOUT_DIR)/final.gds \
	  --shapes $(ECO_LAYOUT_DIR)/fill_shapes.txt --report $(ECO_LAYOUT_DIR)/reports/fill.rpt \
	  --threads $(LAYOUT_THREADS) > $(ECO_LAYOUT_DIR)/logs/fill.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT_DIR)/logs/fill.log; exit 1; }

# CHANGE REPORT
$(ECO_LAYOUT_DIR)/reports/changes.rpt: $(ECO_STAMPS)/changes.sha
	python3 flow/eco_changes.py --start $(ECO_START_DEF) --end $(ECO_LAYOUT_DIR)/final.def \
	  --cells $(ECO_LAYOUT_DIR)/reports/eco_cells.txt --before $(ECO_LAYOUT_DIR)/reports/before_summary.rpt \
	  --after $(ECO_LAYOUT_DIR)/reports/after_summary.rpt --leaves $(ECO_LAYOUT_DIR)/reports/clock_leaves.rpt \
	  --out $@ --except-list $(ECO_LAYOUT_DIR)/reports/frozen_except.txt \
	  --except-toml $(ECO_LAYOUT_DIR)/reports/frozen_except.toml
	@head -n 30 $@

# The frozen comparison's exceptions are committed beside the sign-off configuration. This target
# copies them there, and the check fails when the committed list differs from the ECO's.
ECO_FROZEN_LIST := signoff/$(TOP)_eco_frozen.toml

.PHONY: eco-frozen-list eco-frozen-list-check
eco-frozen-list: $(ECO_LAYOUT_DIR)/reports/changes.rpt
	cp $(ECO_LAYOUT_DIR)/reports/frozen_except.toml $(ECO_FROZEN_LIST)

eco-frozen-list-check: $(ECO_LAYOUT_DIR)/reports/changes.rpt
	cmp $(ECO_LAYOUT_DIR)/reports/frozen_except.toml $(ECO_FROZEN_LIST) \
	  || { echo "eco: $(ECO_FROZEN_LIST) differs from the ECO's exceptions, run make eco-frozen-list"; exit 1; }

.PHONY: eco-layout-patch eco-layout-final eco-layout-gds eco-layout-fill eco-layout
eco-layout-patch: $(ECO_LAYOUT_DIR)/eco.odb
eco-layout-final: $(ECO_LAYOUT_DIR)/final.def
eco-layout-gds: $(ECO_LAYOUT_DIR)/routed.gds
eco-layout-fill: $(ECO_LAYOUT_DIR)/final.gds
eco-layout: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/reports/changes.rpt
