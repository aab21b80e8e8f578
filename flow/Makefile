# ============================================================================
# Makefile                     OpenROAD-flow-scripts stages of bev_fusion
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(abspath $(CURDIR)/../build/flow)
CONFIG    := $(abspath $(CURDIR)/config.mk)

SHELL := /bin/bash

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK_HOME)

.PHONY: synth floorplan place cts route final final-noeco eco clean-place clean-flow

synth floorplan place:
	$(ORFS) $@

RESULTS_DIR = $(WORK_HOME)/results/ihp-sg13g2/bev_fusion/base

# Each stage runs at its own thread count, so that it repeats exactly.
cts: place
	$(ORFS) NUM_CORES=8 $@

# Runs full-2 to full-5 were routed at 6 threads, and from full-6 at 12.
route: cts
	$(ORFS) NUM_CORES=12 $@

# Four repair rounds on the routed and extracted design (eco.tcl, which
# leaves a round alone that it has run on the same database already, and
# writes a round with nothing to repair unchanged), with the long-net
# repair (long_nets.tcl, marked the same way) between the second and the
# third, then the detour repair (detours.tcl, marked the same way), the
# diodes beside the SRAM pins and the gates that SRAM outputs drive
# (macro_diodes.tcl, marked the same way), the slew and load repair after
# it (diode_loads.tcl, marked the same way), fill, the final stage and the
# GDS. Each of these stages routes every signal net again on the kept
# guides, and on new guides for the nets that it changes, at 12 threads.
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/bev_fusion/base
final eco: route
	for round in 1 2; do \
	    ECO_ROUND=$$round RESULTS=$(RESULTS_DIR) openroad -exit -no_init -threads 12 $(CURDIR)/eco.tcl \
	        2>&1 | tee $(LOGS)/5_2_route_eco$$round.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	RESULTS=$(RESULTS_DIR) openroad -exit -no_init -threads 12 $(CURDIR)/long_nets.tcl \
	    2>&1 | tee $(LOGS)/5_2_route_nets.log; \
	    test $${PIPESTATUS[0]} -eq 0
	for round in 3 4; do \
	    ECO_ROUND=$$round RESULTS=$(RESULTS_DIR) openroad -exit -no_init -threads 12 $(CURDIR)/eco.tcl \
	        2>&1 | tee $(LOGS)/5_2_route_eco$$round.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	RESULTS=$(RESULTS_DIR) openroad -exit -no_init -threads 12 $(CURDIR)/detours.tcl \
	    2>&1 | tee $(LOGS)/5_2_route_detours.log; \
	    test $${PIPESTATUS[0]} -eq 0
	RESULTS=$(RESULTS_DIR) openroad -exit -no_init -threads 12 $(CURDIR)/macro_diodes.tcl \
	    2>&1 | tee $(LOGS)/5_2_route_diodes.log; \
	    test $${PIPESTATUS[0]} -eq 0
	RESULTS=$(RESULTS_DIR) openroad -exit -no_init -threads 12 $(CURDIR)/diode_loads.tcl \
	    2>&1 | tee $(LOGS)/5_2_route_loads.log; \
	    test $${PIPESTATUS[0]} -eq 0
	$(ORFS) NUM_CORES=8 do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The final stage without the repair round (runs full-2 to full-5)
final-noeco: route
	$(ORFS) NUM_CORES=8 finish

# Placement again from the floorplan database
clean-place:
	$(ORFS) clean_place

clean-flow:
	$(ORFS) clean_all
