# ============================================================================
# Makefile                     Build, test and sign-off of bev_fusion
# ============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG   = signoff/bev_fusion.toml
RESULTS  = build/flow/results/ihp-sg13g2/bev_fusion/base

.PHONY: all cases model-check bench mutants coverage synth floorplan place \
        route final flow-checks final-checks final-floorplan final-stages \
        final-fanout clock-tree xsim scan-shift early check ci signoff clean

all: ci

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

synth floorplan place:
	$(MAKE) -C flow $@

OPENROAD = openroad -exit -no_init -threads 4
OWN      = $(PYTHON) scripts/own_checks.py

flow-checks: place
	ODB=$(RESULTS)/3_place.odb $(OWN) check_floorplan -- $(OPENROAD) scripts/check_floorplan.tcl
	ODB=$(RESULTS)/3_place.odb $(OWN) stage_balance -- $(OPENROAD) scripts/stage_balance.tcl
	ODB=$(RESULTS)/3_place.odb $(OWN) fanout -- $(OPENROAD) scripts/fanout.tcl
	ODB=$(RESULTS)/3_place.odb $(OWN) placed_slack -- $(OPENROAD) scripts/placed_slack.tcl

# Own measurements of the routed design, each held to signoff/pending
FINAL = $(RESULTS)/6_final
SPEF  = $(firstword $(wildcard $(FINAL).spef $(RESULTS)/6_final_slow.spef) $(FINAL).spef)

final-checks: final-floorplan final-stages final-fanout clock-tree xsim scan-shift

final-floorplan:
	ODB=$(FINAL).odb $(OWN) check_floorplan -- $(OPENROAD) scripts/check_floorplan.tcl

final-stages:
	ODB=$(FINAL).odb SPEF=$(SPEF) $(OWN) stage_balance -- $(OPENROAD) scripts/stage_balance.tcl

final-fanout:
	ODB=$(FINAL).odb $(OWN) fanout -- $(OPENROAD) scripts/fanout.tcl

clock-tree:
	ODB=$(FINAL).odb SPEF=$(SPEF) $(OWN) clock_tree -- $(OPENROAD) scripts/clock_tree.tcl

xsim:
	$(OWN) xsim -- $(PYTHON) scripts/xsim.py $(FINAL).v

scan-shift:
	$(OWN) scan_shift -- $(PYTHON) scripts/scan_shift.py $(FINAL).v

early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.odb -j 4

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------

check: model-check mutants flow-checks early

ci: check

route final:
	$(MAKE) -C flow $@

signoff: final
	$(SIGNOFF) run $(CONFIG) -j 8

clean:
	rm -rf build/flow build/signoff build/cases
