# ============================================================================
# Makefile                     OpenROAD-flow-scripts stages of bev_fusion
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(abspath $(CURDIR)/../build/flow)
CONFIG    := $(abspath $(CURDIR)/config.mk)

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK_HOME)

.PHONY: synth floorplan place cts route final clean-place clean-flow

synth floorplan place:
	$(ORFS) $@

cts route:
	$(ORFS) NUM_CORES=8 $@

final:
	$(ORFS) NUM_CORES=8 finish

# Placement again from the floorplan database
clean-place:
	$(ORFS) clean_place

clean-flow:
	$(ORFS) clean_all
