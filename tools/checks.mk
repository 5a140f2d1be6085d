# CHECK SCRIPTS
# Simulator commands that the project's own checks complete with their sources and plusargs.
# {top} stands for the bench's top module.
CHECK_SIM := poppy sim --threads $(TOOL_THREADS) --seed 1 -notimingchecks --top {top}
CHECK_GATE_SIM := poppy sim --threads $(TOOL_THREADS) --seed 1 -nospecify -notimingchecks --top {top}
CHECK_MODELS := $(CELL_MODELS) $(SRAM_MODELS)
CHECK_PNR := $(PNR)
