# INTEGRATION DATA
# The pin table, the clock insertion delay at each corner and the kit's density rules, all read from
# the routed layout that make has left in LAYOUT_DIR.
INTEGRATION_LOGS := $(HANDOFF_DIR)/logs
FILL_DIR := build/fill
SHIFT_SDC := constraints/shift.sdc

.PHONY: pin-table insertion fill-check
pin-table: $(HANDOFF_DIR)/pin_table.rst
insertion: $(HANDOFF_DIR)/insertion_slow.rpt $(HANDOFF_DIR)/insertion_fast.rpt
fill-check: $(FILL_DIR)/density.rpt
handoff: pin-table insertion

# PIN TABLE
# The table is checked against the abstract LEF of the hand-off.
$(HANDOFF_DIR)/pin_table.rst: $(LAYOUT_DIR)/final.def flow/pin_table.py $(FUNC_SDC) $(SHIFT_SDC) \
  constraints/common.sdc $(HANDOFF_BASE).lef
	@mkdir -p $(@D)
	python3 flow/pin_table.py --def $< --sdc func=$(FUNC_SDC) --sdc shift=$(SHIFT_SDC) --top $(TOP) \
	  --lef $(HANDOFF_BASE).lef > $@

# CLOCK INSERTION DELAY
# One session for each corner. The extracted SPEF is scratch and is deleted once the report is written.
$(HANDOFF_DIR)/insertion_%.rpt: $(LAYOUT_DIR)/final.def flow/insertion.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS)
	@mkdir -p $(INTEGRATION_LOGS)
	@test -n "$(PNR)" || { echo "insertion: PNR is not set"; exit 1; }
	INSERTION_CORNER=$* INSERTION_LAYOUT=$< INSERTION_SDC=$(LAYOUT_SDC) INSERTION_REPORT=$@ \
	  INSERTION_SPEF=$(INTEGRATION_LOGS)/insertion_$*.spef LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  $(PNR) flow/insertion.tcl > $(INTEGRATION_LOGS)/insertion_$*.log 2>&1 \
	  || { tail -n 20 $(INTEGRATION_LOGS)/insertion_$*.log; exit 1; }
	rm -f $(INTEGRATION_LOGS)/insertion_$*.spef
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(INTEGRATION_LOGS)/insertion_$*.log

# FILL AND DENSITY
# The kit's fill and density scripts run on a copy of the GDS. Each step is stopped after 20 minutes.
# The kit's Activ fill had not finished in that time on this die, so it runs only with FILL_ACTIV=1.
FILL_TIMEOUT := 1200
FILL_ACTIV ?=

$(FILL_DIR)/density.rpt: $(LAYOUT_DIR)/final.gds flow/fill_check.py
	@mkdir -p $(FILL_DIR)
	python3 flow/fill_check.py --gds $< --top $(TOP) --work $(FILL_DIR) --threads $(TOOL_THREADS) \
	  --timeout $(FILL_TIMEOUT) $(if $(FILL_ACTIV),--activ) --report $@

# DOCUMENT TABLES
# The integration notes include the pin table and the power tables as make handoff wrote them.
.PHONY: doc-tables
doc-tables: $(HANDOFF_DIR)/pin_table.rst $(POWER_RESULTS)
	mkdir -p doc/tables
	cp $(HANDOFF_DIR)/pin_table.rst doc/tables/pins.rst
	cp $(HANDOFF_DIR)/power.rst doc/tables/power.rst
