# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
# PNR, the place-and-route command that runs a Tcl script, comes from the tool include.
LAYOUT_DIR := build/layout
LAYOUT_NETLIST ?= build/synth/viseu_dmap.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= $(or $(TOOL_THREADS),4)
LAYOUT_VIEWER ?= openroad
LAYOUT_PLACED_DEF ?= $(LAYOUT_DIR)/4_2_stitch.def
LAYOUT_CHECK_DEF ?= $(LAYOUT_PLACED_DEF)
LAYOUT_PICTURE_DEF ?= $(LAYOUT_DIR)/4_4_placed.def
LAYOUT_PICTURE ?= $(LAYOUT_DIR)/viseu_dmap.png
LAYOUT_PICTURE_WIDTH ?= 1200

LAYOUT_TARGETS := layout-floorplan layout-global layout-place layout-route-trial layout-picture layout-check
CI_LAYOUT_TARGETS := layout-global layout-check early

layout_env = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_THREADS=$(LAYOUT_THREADS)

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

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(LAYOUT_NETLIST) flow/floorplan.tcl flow/pins.tcl $(LAYOUT_SETTINGS)
	$(call layout_step,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_scan.odb $(LAYOUT_DIR)/2_scan.def &: $(LAYOUT_DIR)/1_floorplan.odb flow/scan_insert.tcl $(LAYOUT_SETTINGS)
	$(call layout_step,flow/scan_insert.tcl,2_scan)

$(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_DIR)/3_pdn.def &: $(LAYOUT_DIR)/2_scan.odb flow/pdn.tcl $(LAYOUT_SETTINGS)
	$(call layout_step,flow/pdn.tcl,3_pdn)

$(LAYOUT_DIR)/4_1_global.odb $(LAYOUT_DIR)/4_1_global.def &: $(LAYOUT_DIR)/3_pdn.odb flow/place.tcl $(LAYOUT_SDC) $(LAYOUT_SETTINGS)
	$(call layout_step,flow/place.tcl,4_1_global,LAYOUT_PLACE_STEP=global)

$(LAYOUT_DIR)/4_2_stitch.odb $(LAYOUT_DIR)/4_2_stitch.def &: $(LAYOUT_DIR)/4_1_global.odb flow/scan_stitch.tcl $(LAYOUT_SDC) $(LAYOUT_SETTINGS)
	$(call layout_step,flow/scan_stitch.tcl,4_2_stitch)

$(LAYOUT_DIR)/4_4_placed.odb $(LAYOUT_DIR)/4_4_placed.def &: $(LAYOUT_DIR)/4_2_stitch.odb flow/place.tcl $(LAYOUT_SDC) $(LAYOUT_SETTINGS)
	$(call layout_step,flow/place.tcl,4_4_placed,LAYOUT_PLACE_STEP=timing)
	@cat $(LAYOUT_DIR)/reports/place_slack.rpt

$(LAYOUT_DIR)/reports/route_slack.rpt: $(LAYOUT_DIR)/4_4_placed.odb
	$(call layout_step,flow/place.tcl,route_trial,LAYOUT_PLACE_STEP=route)
	@grep -E 'Total|overflow' $(LAYOUT_DIR)/logs/route_trial.log | tail -n 8

# The viewer reads the DEF and draws it without a display.
$(LAYOUT_PICTURE): $(LAYOUT_PICTURE_DEF) flow/picture.tcl
	LAYOUT_PICTURE_DEF=$(LAYOUT_PICTURE_DEF) LAYOUT_PICTURE=$@ LAYOUT_PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -gui flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	@test -s $@

.PHONY: $(LAYOUT_TARGETS)
layout-floorplan: $(LAYOUT_DIR)/3_pdn.odb
layout-global: $(LAYOUT_DIR)/4_2_stitch.odb
layout-place: $(LAYOUT_DIR)/4_4_placed.odb
layout-route-trial: $(LAYOUT_DIR)/reports/route_slack.rpt
layout-picture: $(LAYOUT_PICTURE)

layout-check: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_CHECK_DEF)
	python3 flow/check_floorplan.py --settings $(LAYOUT_SETTINGS) \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_CHECK_DEF)
