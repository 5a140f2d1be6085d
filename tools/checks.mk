# CHECK SCRIPTS
# Simulator commands that the project's own checks complete with their sources and plusargs.
# {top} stands for the bench's top module.
CHECK_SIM := poppy sim --threads $(TOOL_THREADS) --seed 1 -notimingchecks --top {top}
CHECK_GATE_SIM := poppy sim --threads $(TOOL_THREADS) --seed 1 -nospecify -notimingchecks --top {top}
CHECK_MODELS := $(CELL_MODELS) $(SRAM_MODELS)
CHECK_PNR := $(PNR)

# The workload on the netlist starts its registers at random, as a chip does, since flops without reset
# would hold X and spread it through the datapath. Its two runs go side by side on half the threads each.
CHECK_POWER_SIM := poppy sim --threads 2 --seed 1 -nospecify -notimingchecks -initreg random:1 --top {top}
CHECK_ACTIVITY_TCL := tools/read_activity.tcl
