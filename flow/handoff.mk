# HAND-OFF VIEWS
# GDS, abstract LEF and netlist, SPEF for each corner, and an SDC and a timing model for each mode
# and corner, all from the final database. Each grade of func is a mode of its own, and each corner
# and mode is written in a session of its own.
HANDOFF_DIR := build/handoff

HANDOFF_LAYOUT ?= build/layout
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)_140
HANDOFF_BASE = $(HANDOFF_DIR)/$(TOP)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CHECKS = $(HANDOFF_DIR)/readback
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func_140 func_115 shift

# Constraints of each mode, the file read first
HANDOFF_SDC_func_140 := constraints/func_140.sdc constraints/func.sdc constraints/common.sdc
HANDOFF_SDC_func_115 := constraints/func_115.sdc constraints/func.sdc constraints/common.sdc
HANDOFF_SDC_shift := constraints/shift.sdc constraints/common.sdc

HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(mode)_$(corner).sdc)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(mode)_$(corner).lib))

# A session fails on an error and on a constraint that names nothing, as a layout stage does. With a
# fourth argument it fails on any warning too, which is how the netlist's SPEF and SDC are read back.
# A fifth argument runs the script in another tool than the place-and-route command.
define handoff_step
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECKS)
	@echo "handoff: $(2), log in $(HANDOFF_LOGS)/$(2).log"
	@LAYOUT_DIR=$(HANDOFF_LAYOUT) LAYOUT_THREADS=$(LAYOUT_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) $(3) $(or $(5),$(PNR)) $(1) \
	  > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(2).log; exit 1; }
	@! grep -E '^\[ERROR|^\[WARNING STA-[0-9]+\] .* not found\.$$' $(HANDOFF_LOGS)/$(2).log
	$(if $(4),@! grep -E '^\[WARNING' $(HANDOFF_LOGS)/$(2).log)
endef

# LAYOUT STAMPS
# The views follow the content of the layout's files and the folder they come from, so that a layout
# rebuilt unchanged rebuilds no view and another HANDOFF_LAYOUT rebuilds them even where its files
# are older.
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps

$(HANDOFF_STAMPS)/final_%.sha: $(HANDOFF_LAYOUT)/final.% FORCE
	@$(content_stamp)

# VIEWS
$(HANDOFF_BASE).gds: $(HANDOFF_STAMPS)/final_gds.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/final.gds $@

$(HANDOFF_BASE).lef $(HANDOFF_BASE).v &: $(HANDOFF_STAMPS)/final_odb.sha flow/handoff_abstract.tcl $(LAYOUT_SETTINGS)
	$(call handoff_step,flow/handoff_abstract.tcl,abstract)

# SPEF of every corner from one extraction in the open extractor, which the sign-off runs. The
# place-and-route command's own extraction gave release 2.0 2.6% more wire capacitance in all and up
# to twice as much on single nets, so its SPEF would not be the sign-off's.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef) &: $(HANDOFF_STAMPS)/final_def.sha \
  flow/handoff_extract.tcl $(LAYOUT_SETTINGS)
	$(call handoff_step,flow/handoff_extract.tcl,extract,HANDOFF_NOMINAL=$(HANDOFF_LOGS)/nominal.spef,,$(OPEN_TIMER))

define handoff_model
$(HANDOFF_BASE)_$(1)_$(2).lib $(HANDOFF_BASE)_$(1)_$(2).sdc &: $(HANDOFF_BASE)_$(2).spef flow/handoff.tcl \
  $(HANDOFF_SDC_$(1)) $(LAYOUT_SETTINGS)
	$$(call handoff_step,flow/handoff.tcl,model_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_SDC=$(firstword $(HANDOFF_SDC_$(1))))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# READ-BACK
# The views are read as the chip will read them, and a check that fails stops the hand-off.
$(HANDOFF_CHECKS)/pins.rpt: $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE).gds flow/handoff_pins.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/handoff_pins.py --lef $(HANDOFF_BASE).lef --netlist $(HANDOFF_BASE).v --gds $(HANDOFF_BASE).gds \
	  --map $(LAYOUT_PLATFORM)/sg13g2.map --top $(TOP) > $@ || { cat $@; exit 1; }
	@cat $@

$(HANDOFF_CHECKS)/models_%.rpt: $(HANDOFF_BASE)_%_slow.lib $(HANDOFF_BASE)_%_fast.lib flow/handoff_liberty.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/handoff_liberty.py --slow $(HANDOFF_BASE)_$*_slow.lib --fast $(HANDOFF_BASE)_$*_fast.lib \
	  --cell $(TOP) > $@ || { cat $@; exit 1; }
	@cat $@

$(HANDOFF_CHECKS)/chip_top.v: $(HANDOFF_BASE).v flow/handoff_wrapper.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/handoff_wrapper.py --netlist $< --block $(TOP) --top chip_top --instance u_dmap --out $@

# The netlist with each corner's SPEF and each mode's SDC, which also gives the table its netlist columns.
HANDOFF_BLOCK_INPUTS = $(HANDOFF_BASE).v flow/handoff_block.tcl flow/handoff_groups.tcl $(LAYOUT_SETTINGS)

define handoff_block
$(HANDOFF_CHECKS)/block_$(1)_$(2).rpt $(HANDOFF_CHECKS)/block_$(1)_$(2).tcl &: $(HANDOFF_BASE)_$(2).spef \
  $(HANDOFF_BASE)_$(1)_$(2).sdc $(HANDOFF_BLOCK_INPUTS)
	$$(call handoff_step,flow/handoff_block.tcl,block_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_TABLE=$(HANDOFF_CHECKS)/block_$(1)_$(2).tcl HANDOFF_REPORT=$(HANDOFF_CHECKS)/block_$(1)_$(2).rpt,strict)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_block,$(mode),$(corner)))))

# The LEF and the timing model under a chip top that holds the block once, timed at the port budgets.
HANDOFF_TOP_INPUTS = $(HANDOFF_CHECKS)/chip_top.v $(HANDOFF_BASE).lef flow/handoff_top.tcl flow/handoff_groups.tcl \
  $(LAYOUT_SETTINGS)

define handoff_top
$(HANDOFF_CHECKS)/top_$(1)_$(2).rpt: $(HANDOFF_BASE)_$(1)_$(2).lib $(HANDOFF_CHECKS)/block_$(1)_$(2).tcl \
  $(HANDOFF_TOP_INPUTS)
	$$(call handoff_step,flow/handoff_top.tcl,top_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/chip_top.v HANDOFF_TABLE=$(HANDOFF_CHECKS)/block_$(1)_$(2).tcl \
	  HANDOFF_REPORT=$$@)
	@cat $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top,$(mode),$(corner)))))

# The netlist's slack tables are kept beside the reports.
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/block_$(mode)_$(corner).tcl))

HANDOFF_READBACK = $(HANDOFF_CHECKS)/pins.rpt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/models_$(mode).rpt) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/block_$(mode)_$(corner).rpt)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/top_$(mode)_$(corner).rpt))

$(HANDOFF_DIR)/readback.rpt: $(HANDOFF_READBACK)
	{ echo "Read-back of the $(TOP) hand-off views, written by make handoff (flow/handoff.mk)."; \
	  echo "Every session ran without an error, and the netlist's SPEF and SDC read without a warning."; \
	  echo; echo "PINS"; cat $(HANDOFF_CHECKS)/pins.rpt; \
	  for mode in $(HANDOFF_MODES); do echo; echo "TIMING MODELS, FAST AGAINST SLOW, $$mode"; \
	    cat $(HANDOFF_CHECKS)/models_$$mode.rpt; done; \
	  echo; echo "NETLIST, SPEF AND SDC"; cat $(filter $(HANDOFF_CHECKS)/block_%,$^); \
	  echo; echo "PORT GROUPS THROUGH THE MODEL"; \
	  for report in $(filter $(HANDOFF_CHECKS)/top_%,$^); do echo; cat $$report; done; } > $@

.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/readback.rpt
handoff: handoff-views
