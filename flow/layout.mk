# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
# PNR, the place-and-route command that runs a Tcl script, comes from the tool include.
LAYOUT_DIR := build/layout
LAYOUT_NETLIST ?= build/synth/viseu_dmap.v
LAYOUT_SDC ?= constraints/func_140.sdc
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
LAYOUT_THREADS ?= $(or $(TOOL_THREADS),4)
LAYOUT_VIEWER ?= openroad
LAYOUT_PLACED_DEF ?= $(LAYOUT_DIR)/4_2_stitch.def
LAYOUT_CHECK_DEF ?= $(LAYOUT_PLACED_DEF)
LAYOUT_PICTURE_DEF ?= $(LAYOUT_DIR)/final.def
LAYOUT_PICTURE ?= $(LAYOUT_DIR)/viseu_dmap.png
LAYOUT_PICTURE_WIDTH ?= 1200

LAYOUT_TARGETS := layout-floorplan layout-global layout-place layout-route-trial layout-cts layout-route layout-eco \
  layout-final layout-timing layout-gds layout-fill layout-picture layout-check
LAYOUT_FINAL_TARGETS := $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
CI_LAYOUT_TARGETS := layout-global layout-check chip-grid-check early

layout_env = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS)

# A constraint that names nothing leaves a warning in the log, which fails the stage.
define layout_step
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@test -n "$(PNR)" || { echo "layout: PNR is not set"; exit 1; }
	@echo "layout: $(2), log in $(LAYOUT_DIR)/logs/$(2).log"
	@start=$$(date +%s); \
	$(layout_env) $(3) $(PNR) $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }; \
	echo "layout: $(2) took $$(( $$(date +%s) - start )) s"
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(LAYOUT_DIR)/logs/$(2).log
endef

LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_SDC_FILES := $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(wildcard $(addprefix $(dir $(LAYOUT_SDC)),func.sdc common.sdc))
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps

# CONTENT STAMPS
# Each stage depends on a stamp of its inputs, which changes only with their contents.
$(LAYOUT_STAMPS)/1_floorplan.sha: $(LAYOUT_NETLIST) flow/floorplan.tcl flow/pins.tcl $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/2_scan.sha: $(LAYOUT_DIR)/1_floorplan.odb flow/scan_insert.tcl $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/3_pdn.sha: $(LAYOUT_DIR)/2_scan.odb flow/pdn.tcl $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/4_1_global.sha: $(LAYOUT_DIR)/3_pdn.odb flow/place.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/4_2_stitch.sha: $(LAYOUT_DIR)/4_1_global.odb flow/scan_stitch.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/4_4_placed.sha: $(LAYOUT_DIR)/4_2_stitch.odb flow/place.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/route_trial.sha: $(LAYOUT_DIR)/4_4_placed.odb flow/place.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/5_cts.sha: $(LAYOUT_DIR)/4_4_placed.odb flow/cts.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/6_route.sha: $(LAYOUT_DIR)/5_cts.odb flow/route.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/6_eco.sha: $(LAYOUT_DIR)/6_route.odb flow/eco.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/7_final.sha: $(LAYOUT_DIR)/6_eco.odb flow/finish.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS) FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/gds.sha: $(LAYOUT_DIR)/final.def flow/gds.py FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/fill.sha: $(LAYOUT_DIR)/routed.gds flow/fill.py FORCE
	@$(content_stamp)
$(LAYOUT_STAMPS)/picture.sha: $(LAYOUT_PICTURE_DEF) flow/picture.tcl FORCE
	@$(content_stamp)

# PLACEMENT
$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(LAYOUT_STAMPS)/1_floorplan.sha
	$(call layout_step,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_scan.odb $(LAYOUT_DIR)/2_scan.def &: $(LAYOUT_STAMPS)/2_scan.sha
	$(call layout_step,flow/scan_insert.tcl,2_scan)

$(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_DIR)/3_pdn.def &: $(LAYOUT_STAMPS)/3_pdn.sha
	$(call layout_step,flow/pdn.tcl,3_pdn)

$(LAYOUT_DIR)/4_1_global.odb $(LAYOUT_DIR)/4_1_global.def &: $(LAYOUT_STAMPS)/4_1_global.sha
	$(call layout_step,flow/place.tcl,4_1_global,LAYOUT_PLACE_STEP=global)

$(LAYOUT_DIR)/4_2_stitch.odb $(LAYOUT_DIR)/4_2_stitch.def &: $(LAYOUT_STAMPS)/4_2_stitch.sha
	$(call layout_step,flow/scan_stitch.tcl,4_2_stitch)

$(LAYOUT_DIR)/4_4_placed.odb $(LAYOUT_DIR)/4_4_placed.def &: $(LAYOUT_STAMPS)/4_4_placed.sha
	$(call layout_step,flow/place.tcl,4_4_placed,LAYOUT_PLACE_STEP=timing)
	@cat $(LAYOUT_DIR)/reports/place_slack.rpt

$(LAYOUT_DIR)/reports/route_slack.rpt: $(LAYOUT_STAMPS)/route_trial.sha
	$(call layout_step,flow/place.tcl,route_trial,LAYOUT_PLACE_STEP=route)
	@grep -E 'Total|overflow' $(LAYOUT_DIR)/logs/route_trial.log | tail -n 8

# CLOCK TREE, ROUTING AND FINISH
# Repair and routing run on a fixed count of threads, so that a run repeats.
LAYOUT_REPAIR_THREADS := 8

$(LAYOUT_DIR)/5_cts.odb $(LAYOUT_DIR)/5_cts.def &: $(LAYOUT_STAMPS)/5_cts.sha
	$(call layout_step,flow/cts.tcl,5_cts,LAYOUT_THREADS=$(LAYOUT_REPAIR_THREADS))

$(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/6_route.def &: $(LAYOUT_STAMPS)/6_route.sha
	$(call layout_step,flow/route.tcl,6_route,LAYOUT_THREADS=$(LAYOUT_REPAIR_THREADS))

$(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.def &: $(LAYOUT_STAMPS)/6_eco.sha
	$(call layout_step,flow/eco.tcl,6_eco,LAYOUT_THREADS=$(LAYOUT_REPAIR_THREADS))

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: $(LAYOUT_STAMPS)/7_final.sha
	$(call layout_step,flow/finish.tcl,7_final,LAYOUT_THREADS=$(LAYOUT_REPAIR_THREADS))
	@cat $(LAYOUT_DIR)/reports/7_final_summary.rpt

# CLOCK GATE REPORT
# Each clock gate's delay, load, buffer levels and place against its registers, on the final layout.
LAYOUT_GATE_REPORT := $(LAYOUT_DIR)/reports/gate_report.tsv

$(LAYOUT_GATE_REPORT): $(LAYOUT_DIR)/final.odb flow/gate_report.tcl
	@LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) GATE_REPORT=$@.new $(PNR) flow/gate_report.tcl > $(LAYOUT_DIR)/logs/gate_report.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/gate_report.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@python3 flow/gate_summary.py $@

.PHONY: gate-report
gate-report: $(LAYOUT_GATE_REPORT)

# FINAL TIMING, ONE CORNER AND MODE A SESSION
# The stages above time both corners in one session, where the port budgets' reference register is
# chosen over all of them, and the router's own extraction reads some SRAM input hold paths 0.04 ns
# short of the sign-off's. The routed layout is therefore extracted and timed again as the sign-off
# does it, in the open timer from the DEF, with each corner's capacitance scaled, one corner and mode
# a session.
LAYOUT_TIMER ?= openroad -exit -no_init -threads $(LAYOUT_THREADS)
LAYOUT_TIMING_DIR := $(LAYOUT_DIR)/timing

$(LAYOUT_TIMING_DIR)/nominal.spef: $(LAYOUT_DIR)/final.def flow/fill_extract.tcl
	@mkdir -p $(@D)
	@FILL_LAYOUT=$< FILL_SHAPES= FILL_SPEF=$@ LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  $(LAYOUT_TIMER) flow/fill_extract.tcl > $(LAYOUT_TIMING_DIR)/extract.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_TIMING_DIR)/extract.log; exit 1; }
	@! grep -E '^\[ERROR' $(LAYOUT_TIMING_DIR)/extract.log

LAYOUT_CAPACITANCE_slow := 1.12
LAYOUT_CAPACITANCE_fast := 0.88

$(LAYOUT_TIMING_DIR)/%.spef: $(LAYOUT_TIMING_DIR)/nominal.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(LAYOUT_CAPACITANCE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(LAYOUT_CAPACITANCE_$*) PF$$' $@

define layout_timing_session
$(LAYOUT_TIMING_DIR)/$(1)_$(2).rpt: $(LAYOUT_TIMING_DIR)/$(2).spef $(LAYOUT_DIR)/final.def flow/fill_timing.tcl \
  $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS)
	@FILL_LAYOUT=$(LAYOUT_DIR)/final.def FILL_SPEF=$$< FILL_SDC=$(3) FILL_CORNER=$(2) FILL_REPORT=$$@ \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT_TIMER) flow/fill_timing.tcl > $(LAYOUT_TIMING_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(LAYOUT_TIMING_DIR)/$(1)_$(2).log; exit 1; }
	@! grep -E '^\[ERROR|^\[WARNING STA-[0-9]+\] .* not found\.$$$$' $(LAYOUT_TIMING_DIR)/$(1)_$(2).log
endef
$(foreach corner,slow fast,$(eval $(call layout_timing_session,func,$(corner),$(LAYOUT_SDC))))
$(foreach corner,slow fast,$(eval $(call layout_timing_session,shift,$(corner),$(LAYOUT_SHIFT_SDC))))

LAYOUT_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(LAYOUT_TIMING_DIR)/$(mode)_$(corner).rpt))

# GDS
# The routed DEF is streamed with the kit's cell and SRAM layouts under the design's own top cell,
# and the fill stage draws its fill into that cell for the final GDS.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

$(LAYOUT_DIR)/routed.gds: $(LAYOUT_STAMPS)/gds.sha
	@echo "layout: gds, log in $(LAYOUT_DIR)/logs/gds.log"
	$(LAYOUT_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/final.def --top $(TOP) --out $@ \
	  --tech $(LAYOUT_PLATFORM)/sg13g2.lyt \
	  --lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef --lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --lef $(LAYOUT_PLATFORM)/lef/$(SRAM_MACRO).lef \
	  --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MACRO).gds \
	  > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	@tail -n 1 $(LAYOUT_DIR)/logs/gds.log

# FILL
# The metal fill is also written as rectangles, which the timing with fill reads.
FILL_SHAPES = $(LAYOUT_DIR)/fill_shapes.txt

$(LAYOUT_DIR)/final.gds $(FILL_SHAPES) &: $(LAYOUT_STAMPS)/fill.sha
	@mkdir -p $(LAYOUT_DIR)/reports
	@echo "layout: fill, log in $(LAYOUT_DIR)/logs/fill.log"
	$(LAYOUT_PYTHON) flow/fill.py --gds $(LAYOUT_DIR)/routed.gds --top $(TOP) --out $(LAYOUT_DIR)/final.gds \
	  --shapes $(FILL_SHAPES) --report $(LAYOUT_DIR)/reports/fill.rpt --threads $(LAYOUT_THREADS) \
	  > $(LAYOUT_DIR)/logs/fill.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/fill.log; exit 1; }

# The viewer reads the DEF and draws it without a display.
$(LAYOUT_PICTURE): $(LAYOUT_STAMPS)/picture.sha
	LAYOUT_PICTURE_DEF=$(LAYOUT_PICTURE_DEF) LAYOUT_PICTURE=$@ LAYOUT_PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -gui flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	@test -s $@

.PHONY: $(LAYOUT_TARGETS)
layout-floorplan: $(LAYOUT_DIR)/3_pdn.odb
layout-global: $(LAYOUT_DIR)/4_2_stitch.odb
layout-place: $(LAYOUT_DIR)/4_4_placed.odb
layout-route-trial: $(LAYOUT_DIR)/reports/route_slack.rpt
layout-cts: $(LAYOUT_DIR)/5_cts.odb
layout-route: $(LAYOUT_DIR)/6_route.odb
layout-eco: $(LAYOUT_DIR)/6_eco.odb
layout-final: $(LAYOUT_DIR)/final.def
layout-timing: $(LAYOUT_TIMING_REPORTS)
	@for report in $^; do printf '%-22s %s\n' $$(basename $$report .rpt) "$$(tr '\n' ' ' < $$report)"; done
layout-gds: $(LAYOUT_DIR)/routed.gds
layout-fill: $(LAYOUT_DIR)/final.gds
layout-picture: $(LAYOUT_PICTURE)

# Checks listed as misses, as in the own checks (signoff/checks.mk). None is listed.
LAYOUT_CHECK_MISSES :=

layout-check: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_CHECK_DEF)
	python3 flow/check_floorplan.py --settings $(LAYOUT_SETTINGS) \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_CHECK_DEF) \
	  $(addprefix --listed-miss ,$(LAYOUT_CHECK_MISSES))

# CHIP GRID
# The IR analysis is fed where the chip's TopMetal2 grid lands on the block's straps. The points are
# written from the grid stage and committed beside the sign-off configuration.
CHIP_GRID := signoff/chip_grid.toml

.PHONY: chip-grid chip-grid-check
chip-grid: $(LAYOUT_DIR)/3_pdn.def
	python3 flow/chip_grid.py --settings $(LAYOUT_SETTINGS) --def $< --out $(CHIP_GRID)

chip-grid-check: $(LAYOUT_DIR)/3_pdn.def
	python3 flow/chip_grid.py --settings $(LAYOUT_SETTINGS) --def $< --out $(CHIP_GRID) --check

include flow/handoff.mk
