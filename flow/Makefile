# ============================================================================
# Makefile                     OpenROAD-flow-scripts stages of bev_fusion
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(abspath $(CURDIR)/../build/flow)
CONFIG    := $(abspath $(CURDIR)/config.mk)

SHELL := /bin/bash

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK_HOME)

.PHONY: synth floorplan place cts route final eco clean-place clean-flow

synth floorplan place:
	$(ORFS) $@

RESULTS_DIR = $(WORK_HOME)/results/ihp-sg13g2/bev_fusion/base

# Each stage runs at its own thread count, so that it repeats exactly.
cts: place
	$(ORFS) NUM_CORES=8 $@

# Run full-2 was routed at 6 threads.
route: cts
	$(ORFS) NUM_CORES=6 $@

final: route
	$(ORFS) NUM_CORES=8 finish

# Repair round on the routed and extracted design (eco.tcl, which leaves a
# database alone that it has repaired already), then fill and the final
# stage again. Not part of 'final': on run full-1's routed database its
# detailed route ended with 7,870 open nets (DRT-0206), see runs/full-2.rst.
eco: route
	RESULTS=$(RESULTS_DIR) openroad -exit -no_init -threads 8 $(CURDIR)/eco.tcl \
	    2>&1 | tee $(WORK_HOME)/logs/ihp-sg13g2/bev_fusion/base/5_2_route_eco.log; \
	    test $${PIPESTATUS[0]} -eq 0
	$(ORFS) NUM_CORES=8 do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Placement again from the floorplan database
clean-place:
	$(ORFS) clean_place

clean-flow:
	$(ORFS) clean_all
