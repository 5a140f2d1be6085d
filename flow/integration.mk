# INTEGRATION DATA
# The pin table, the clock insertion delay at each corner and the timing with fill, all read from the
# delivered routed layout, HANDOFF_LAYOUT.
INTEGRATION_LOGS := $(HANDOFF_DIR)/logs

# The open timer runs the sessions that must agree with the sign-off's timing. The place-and-route
# command takes its own branch of the sign-off's SDC procedures, which picks another register as the
# port budgets' reference and put the func setup slack 1.9 ps off the sign-off's figure.
OPEN_TIMER ?= openroad -exit -no_init -threads $(LAYOUT_THREADS)

.PHONY: pin-table insertion
pin-table: $(HANDOFF_DIR)/pin_table.rst
insertion: $(HANDOFF_DIR)/insertion_slow.rpt $(HANDOFF_DIR)/insertion_fast.rpt
handoff: pin-table insertion

# PIN TABLE
# The table is checked against the abstract LEF of the hand-off.
$(HANDOFF_DIR)/pin_table.rst: $(HANDOFF_STAMPS)/final_def.sha flow/pin_table.py \
  $(sort $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(mode)))) $(HANDOFF_BASE).lef
	@mkdir -p $(@D)
	python3 flow/pin_table.py --def $(HANDOFF_LAYOUT)/final.def $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(firstword $(HANDOFF_SDC_$(mode)))) \
	  --top $(TOP) --lef $(HANDOFF_BASE).lef > $@

# CLOCK INSERTION DELAY
# One session for each corner. The extracted SPEF is scratch and is deleted once the report is written.
$(HANDOFF_DIR)/insertion_%.rpt: $(HANDOFF_STAMPS)/final_def.sha flow/insertion.tcl $(LAYOUT_SDC_FILES) $(LAYOUT_SETTINGS)
	@mkdir -p $(INTEGRATION_LOGS)
	@test -n "$(PNR)" || { echo "insertion: PNR is not set"; exit 1; }
	INSERTION_CORNER=$* INSERTION_LAYOUT=$(HANDOFF_LAYOUT)/final.def INSERTION_SDC=$(LAYOUT_SDC) INSERTION_REPORT=$@ \
	  INSERTION_SPEF=$(INTEGRATION_LOGS)/insertion_$*.spef LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  $(PNR) flow/insertion.tcl > $(INTEGRATION_LOGS)/insertion_$*.log 2>&1 \
	  || { tail -n 20 $(INTEGRATION_LOGS)/insertion_$*.log; exit 1; }
	rm -f $(INTEGRATION_LOGS)/insertion_$*.spef
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(INTEGRATION_LOGS)/insertion_$*.log

# TIMING WITH FILL
# The routed layout is extracted without and with its metal fill, and each mode is timed at slow and
# fast on both, one session each. The kit's extraction rules hold one nominal model, so capacitance
# is scaled by 1.12 at slow and 0.88 at fast, the sign-off's own corner factors.
FILL_TIMING_DIR = $(HANDOFF_LAYOUT)/fill_timing
FILL_TIMING_REPORT = $(HANDOFF_LAYOUT)/reports/fill_timing.rst
FILL_CAPACITANCE_slow := 1.12
FILL_CAPACITANCE_fast := 0.88

.PHONY: fill-timing
fill-timing: $(FILL_TIMING_REPORT)
handoff: fill-timing

define fill_extract
	@mkdir -p $(FILL_TIMING_DIR)
	@echo "fill-timing: extract $(1), log in $(FILL_TIMING_DIR)/extract_$(1).log"
	@FILL_LAYOUT=$(HANDOFF_LAYOUT)/final.def FILL_SHAPES=$(2) FILL_SPEF=$@ LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  $(OPEN_TIMER) flow/fill_extract.tcl > $(FILL_TIMING_DIR)/extract_$(1).log 2>&1 \
	  || { tail -n 20 $(FILL_TIMING_DIR)/extract_$(1).log; exit 1; }
	@! grep -E '^\[ERROR' $(FILL_TIMING_DIR)/extract_$(1).log
endef

$(FILL_TIMING_DIR)/plain.spef: $(HANDOFF_LAYOUT)/final.def flow/fill_extract.tcl
	$(call fill_extract,plain,)

$(FILL_TIMING_DIR)/filled.spef: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/fill_shapes.txt flow/fill_extract.tcl
	$(call fill_extract,filled,$(HANDOFF_LAYOUT)/fill_shapes.txt)

# One SPEF for each corner, with the unit of capacitance scaled.
define fill_corner
$(FILL_TIMING_DIR)/$(1)_$(2).spef: $(FILL_TIMING_DIR)/$(1).spef
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $(FILL_CAPACITANCE_$(2)) PF/' $$< > $$@
	grep -q '^\*C_UNIT $(FILL_CAPACITANCE_$(2)) PF$$$$' $$@
endef

define fill_session
$(FILL_TIMING_DIR)/$(1)_$(2)_$(3).rpt: $(FILL_TIMING_DIR)/$(1)_$(3).spef flow/fill_timing.tcl $(HANDOFF_SDC_$(2)) \
  $(LAYOUT_SETTINGS)
	@echo "fill-timing: $(2) at $(3) $(1), log in $(FILL_TIMING_DIR)/$(1)_$(2)_$(3).log"
	@FILL_LAYOUT=$(HANDOFF_LAYOUT)/final.def FILL_SPEF=$$< FILL_SDC=$(firstword $(HANDOFF_SDC_$(2))) FILL_CORNER=$(3) \
	  FILL_REPORT=$$@ LAYOUT_THREADS=$(LAYOUT_THREADS) $(OPEN_TIMER) flow/fill_timing.tcl \
	  > $(FILL_TIMING_DIR)/$(1)_$(2)_$(3).log 2>&1 || { tail -n 20 $(FILL_TIMING_DIR)/$(1)_$(2)_$(3).log; exit 1; }
	@! grep -E '^\[ERROR|^\[WARNING STA-[0-9]+\] .* not found\.$$$$' $(FILL_TIMING_DIR)/$(1)_$(2)_$(3).log
endef

FILL_KINDS := plain filled
FILL_MODES := $(HANDOFF_MODES)
FILL_CORNERS := slow fast
$(foreach kind,$(FILL_KINDS),$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_corner,$(kind),$(corner)))))
$(foreach kind,$(FILL_KINDS),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
  $(eval $(call fill_session,$(kind),$(mode),$(corner))))))

FILL_TIMING_REPORTS = $(foreach kind,$(FILL_KINDS),$(foreach mode,$(FILL_MODES),\
  $(foreach corner,$(FILL_CORNERS),$(FILL_TIMING_DIR)/$(kind)_$(mode)_$(corner).rpt)))

$(FILL_TIMING_REPORT): $(FILL_TIMING_REPORTS) $(FILL_TIMING_DIR)/plain.spef $(FILL_TIMING_DIR)/filled.spef \
  flow/fill_timing.py
	@mkdir -p $(@D)
	python3 flow/fill_timing.py --dir $(FILL_TIMING_DIR) --modes $(FILL_MODES) --corners $(FILL_CORNERS) --out $@
	@cat $@

# DOCUMENT TABLES
# The integration notes include the pin table, the power tables of both grades, the density and the
# timing with fill as make handoff wrote them.
DOC_TABLES := doc/tables

.PHONY: doc-tables
doc-tables: $(HANDOFF_DIR)/pin_table.rst $(POWER_RESULTS) $(HANDOFF_LAYOUT)/final.gds $(FILL_TIMING_REPORT)
	mkdir -p $(DOC_TABLES)
	cp $(HANDOFF_DIR)/pin_table.rst $(DOC_TABLES)/pins.rst
	for grade in $(POWER_GRADES); do cp $(HANDOFF_DIR)/power_$$grade.rst $(DOC_TABLES)/power_$$grade.rst; done
	cp $(HANDOFF_LAYOUT)/reports/fill.rpt $(DOC_TABLES)/density.rst
	cp $(FILL_TIMING_REPORT) $(DOC_TABLES)/fill_timing.rst
