# KIT
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
# The cells' Liberty is the OpenROAD platform's copy, the one that the sign-off times with. The kit's
# SRAM view equals the sign-off's corrected copy of the platform's.
CELL_LIB_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MACRO).v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TOOL_THREADS := 4

# LAYOUT
# The layout scripts reach the tool's own commands through the hooks file.
PNR := env LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_init -threads $(TOOL_THREADS)

# SYNTHESIS
# The run writes into its own folder, and the netlist is copied out only when it
# differs, so the layout stages see a content change and nothing else.
SYNTH_DIR := build/synth
SYNTH_RUN := $(SYNTH_DIR)/run
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SETUP := tools/synth.tcl tools/tools.mk $(FUNC_SDC_FILES)
SYNTH_INPUTS := $(SYNTH_SETUP) $(RTL_FILES)

# $(1) is the run folder and $(2) the RTL files.
define synth_run
	@echo "synthesis: $(1)/synth.log"
	rm -rf $(1)
	mkdir -p $(1)
	gatesyn tools/synth.tcl $(1) $(FUNC_SDC) $(2) > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-04[0-9]|PROOF-001)\]' $(1)/synth.log || true
endef

$(SYNTH_RUN)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	$(call synth_run,$(SYNTH_RUN),$(RTL_FILES))

$(SYNTH_NETLIST): $(SYNTH_RUN)/$(TOP).v
	cmp -s $< $@ || cp $< $@

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_INPUTS := tools/equiv/synth.yaml tools/tools.mk $(RTL_FILES)
EQUIV_DIR := $(SYNTH_DIR)/equiv

$(SYNTH_DIR)/equiv.pass: $(SYNTH_DIR)/equiv.sha
	rm -rf $(EQUIV_DIR) $@
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --threads $(TOOL_THREADS) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_RUN)/stages $(EQUIV_DIR)/in/stages
	cp $(CELL_LIB_SLOW) $(EQUIV_DIR)/in/cells.lib
	cp $(SRAM_LIB_SLOW) $(EQUIV_DIR)/in/sram.lib
	cp tools/equiv/synth.yaml $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 5 $(EQUIV_DIR)/eqcheck.log
	touch $@

# EQUIVALENCE AFTER PLACEMENT
# The placed netlist has scan stitched in, so the check holds scan_en low and
# drops the scan outputs from the reference and from a copy of the netlist.
LAYOUT_PLACED_ODB = $(LAYOUT_PLACED_DEF:.def=.odb)
PLACED_EQUIV_INPUTS := tools/equiv/placed.yaml tools/equiv/drop_ports.py tools/tools.mk $(RTL_FILES)
PLACED_EQUIV_DIR := $(SYNTH_DIR)/equiv_placed

$(SYNTH_DIR)/equiv_placed.pass: $(SYNTH_DIR)/equiv_placed.sha $(SYNTH_DIR)/equiv.pass
	rm -rf $(PLACED_EQUIV_DIR) $@
	mkdir -p $(PLACED_EQUIV_DIR)/in
	printf 'read_db %s\nwrite_verilog %s\n' $(LAYOUT_PLACED_ODB) $(PLACED_EQUIV_DIR)/placed.v \
	  > $(PLACED_EQUIV_DIR)/write_netlist.tcl
	$(PNR) $(PLACED_EQUIV_DIR)/write_netlist.tcl > $(PLACED_EQUIV_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(PLACED_EQUIV_DIR)/write_netlist.log; exit 1; }
	python3 tools/equiv/drop_ports.py $(PLACED_EQUIV_DIR)/placed.v $(PLACED_EQUIV_DIR)/in/net.v $(TOP) scan_out
	gatesyn ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --threads $(TOOL_THREADS) \
	  --remove-port scan_out -o $(PLACED_EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(PLACED_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(PLACED_EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_RUN)/stages $(PLACED_EQUIV_DIR)/in/stages
	cp $(CELL_LIB_SLOW) $(PLACED_EQUIV_DIR)/in/cells.lib
	cp $(SRAM_LIB_SLOW) $(PLACED_EQUIV_DIR)/in/sram.lib
	cp tools/equiv/placed.yaml $(PLACED_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(PLACED_EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 5 $(PLACED_EQUIV_DIR)/eqcheck.log
	touch $@

# EQUIVALENCE OF THE ROUTED NETLIST
# Run at release on the routed netlist that the layout left, which this target does not build.
# The job takes no synthesis stages as hints, because the routed netlist no longer follows them
# and the search through them more than doubled the run time.
FINAL_EQUIV_NETLIST ?= build/layout/final.v
FINAL_EQUIV_DIR := $(SYNTH_DIR)/equiv_final

.PHONY: equiv-final
equiv-final:
	test -s $(FINAL_EQUIV_NETLIST) || { echo "equiv-final: no routed netlist $(FINAL_EQUIV_NETLIST)"; exit 1; }
	rm -rf $(FINAL_EQUIV_DIR)
	mkdir -p $(FINAL_EQUIV_DIR)/in
	python3 tools/equiv/drop_ports.py $(FINAL_EQUIV_NETLIST) $(FINAL_EQUIV_DIR)/in/net.v $(TOP) scan_out
	gatesyn ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --threads $(TOOL_THREADS) \
	  --remove-port scan_out -o $(FINAL_EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(FINAL_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(FINAL_EQUIV_DIR)/ref.log; exit 1; }
	cp $(CELL_LIB_SLOW) $(FINAL_EQUIV_DIR)/in/cells.lib
	cp $(SRAM_LIB_SLOW) $(FINAL_EQUIV_DIR)/in/sram.lib
	cp tools/equiv/final.yaml $(FINAL_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(FINAL_EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 30 eqcheck.log; exit 1; }
	tail -n 1 $(FINAL_EQUIV_DIR)/eqcheck.log

# SIMULATION
# One run for each plusargs entry of design.json, as the sign-off's bench does.
SIM_DIR := build/sim
SIM_INPUTS := tools/tools.mk
SIM_SEED := 1

# $(1) is the run folder, $(2) the design description, $(3) the RTL files, $(4) the bench files
# and $(5) the bench top.
define sim_runs
	rm -f $@
	python3 -c 'import json; print("\n".join(json.load(open("$(2)"))["bench"]["plusargs"]))' \
	  > $(1)/runs.txt
	failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' /' ',_'); \
	  log=$(1)/$$name.log; \
	  poppy sim $(CELL_MODELS) $(SRAM_MODELS) $(3) $(4) --top $(5) \
	    --threads $(TOOL_THREADS) --seed $(SIM_SEED) -notimingchecks $$run +period_ns=$(FUNC_PERIOD_NS) > $$log 2>&1 \
	    && tail -n 1 $$log | grep -qx 'BENCH PASS' \
	    && echo "pass $$name" || { echo "FAIL $$name: $$log"; failed=1; }; \
	done < $(1)/runs.txt; \
	test $$failed = 0
	touch $@
endef

$(SIM_DIR)/sim.pass: $(SIM_DIR)/inputs.sha
	$(call sim_runs,$(SIM_DIR),design.json,$(RTL_FILES),$(BENCH_FILES),$(BENCH_TOP))

# The self-test's SRAM pin monitor and result probe reach into the SRAM models and the RTL, which the
# sign-off's bench may not, so they run here on the defect case. The run passes when the bench
# passes and every array's monitor has checked its operations without an error.
MBIST_MONITOR := tb/dmap_mbist_monitor.sv
MBIST_RUN := +test=mbist_defects +case=tests/cases/mbist_defects

$(SIM_DIR)/mbist.pass: $(SIM_DIR)/inputs.sha $(MBIST_MONITOR)
	rm -f $@
	poppy sim $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(MBIST_MONITOR) $(BENCH_FILES) --top $(BENCH_TOP) \
	  --threads $(TOOL_THREADS) --seed $(SIM_SEED) -notimingchecks $(MBIST_RUN) +period_ns=$(FUNC_PERIOD_NS) \
	  > $(SIM_DIR)/mbist.log 2>&1 || { tail -n 20 $(SIM_DIR)/mbist.log; exit 1; }
	grep -qx 'BENCH PASS' $(SIM_DIR)/mbist.log
	! grep -q 'BENCH FAIL' $(SIM_DIR)/mbist.log
	test "$$(grep -cE '^SRAM monitor, array [0-7]: [1-9][0-9]* tests, [1-9][0-9]* operations checked, 0 errors$$' \
	  $(SIM_DIR)/mbist.log)" = 8
	grep -E '^(SRAM monitor|result probe)' $(SIM_DIR)/mbist.log
	touch $@

# REGISTER SLAVE AND SELF-TEST OUTCOME
# The register slave with the configuration crossing and a model of the self-test's result ports, at
# both grades' clk_dmap periods. A run passes when its log ends with BENCH PASS and holds no BENCH FAIL.
REGS_RTL := rtl/dmap_pkg.sv rtl/dmap_sync.sv rtl/dmap_ahb_regs.sv rtl/dmap_config_cdc.sv
REGS_BENCH := tb/dmap_regs_tb.sv
REGS_PERIODS := 7.142 8.695

$(SIM_DIR)/regs.pass: $(REGS_RTL) $(REGS_BENCH) tools/tools.mk
	mkdir -p $(SIM_DIR)
	rm -f $@
	failed=0; \
	for period in $(REGS_PERIODS); do \
	  log=$(SIM_DIR)/regs_$$period.log; \
	  poppy sim $(REGS_RTL) $(REGS_BENCH) --top dmap_regs_tb --threads $(TOOL_THREADS) --seed $(SIM_SEED) \
	    +period_ns=$$period > $$log 2>&1 \
	    && tail -n 1 $$log | grep -qx 'BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $$log \
	    && echo "pass regs $$period" || { tail -n 20 $$log; echo "FAIL regs $$period: $$log"; failed=1; }; \
	  grep -E '^case [1-5], [^:]*: [0-9]+ runs' $$log || true; \
	done; \
	test $$failed = 0
	touch $@

# LOAD DUTY
# The workload and rate runs with the duty probe beside the bench, outside the sign-off's runs. The
# probe counts, in each block's window, the cycles in which each register group with a load enable
# loads.
DUTY_DIR := build/duty
DUTY_PROBE := tb/dmap_duty_probe.sv
DUTY_RUNS := workload rate

$(DUTY_DIR)/%.log: $(SIM_DIR)/inputs.sha $(DUTY_PROBE)
	mkdir -p $(DUTY_DIR)
	rm -f $@
	poppy sim $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(DUTY_PROBE) $(BENCH_FILES) --top $(BENCH_TOP) \
	  --top dmap_duty_probe --threads $(TOOL_THREADS) --seed $(SIM_SEED) -notimingchecks \
	  +test=$* +case=tests/cases/$* +period_ns=$(FUNC_PERIOD_NS) > $@.partial 2>&1 \
	  || { tail -n 20 $@.partial; exit 1; }
	grep -qx 'BENCH PASS' $@.partial
	mv $@.partial $@
