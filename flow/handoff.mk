# HAND-OFF VIEWS
# Netlist, abstract LEF, SDC, and a SPEF and a timing model for each corner, written from the final
# database one corner a session.
HANDOFF_DIR := build/handoff
HANDOFF_VIEWS := $(HANDOFF_DIR)/viseu_dmap.lef $(HANDOFF_DIR)/viseu_dmap.v $(HANDOFF_DIR)/viseu_dmap.sdc \
  $(foreach corner,slow fast,$(HANDOFF_DIR)/viseu_dmap_$(corner).lib $(HANDOFF_DIR)/viseu_dmap_$(corner).spef)

$(HANDOFF_VIEWS) &: $(LAYOUT_DIR)/final.def flow/handoff.tcl $(LAYOUT_SDC) constraints/common.sdc $(LAYOUT_SETTINGS)
	@mkdir -p $(HANDOFF_DIR)
	$(call layout_step,flow/handoff.tcl,handoff_slow,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=slow)
	$(call layout_step,flow/handoff.tcl,handoff_fast,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=fast)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(LAYOUT_DIR)/final.gds
