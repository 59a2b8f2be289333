FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

DESIGN_CONFIG = $(CURDIR)/flow/config.mk
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/munia_pfe/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/munia_pfe/base

# The platform sets DONT_USE_CELLS itself, so only make's command line can add to it.
# DFFHQx4 has no scan twin, and the scan swap expects DFFHQN everywhere.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: ci synth floorplan place place-timing check-floorplan check-floorplan-perturbed

# STAGES
synth:
	$(ORFS) synth
	python3 scripts/core_size.py $(FLOW_REPORTS)/synth_stat.txt $(FLOW_WORK)/floorplan_area.mk

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# REPORTS
place-timing: place
	$(ORFS) vars
	for mode in func_hi func_lo scan_shift; do \
	  MODE=$$mode FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads $(NUM_CORES) -exit scripts/mode_timing.tcl || exit 1; \
	done

# CHECKS
check-floorplan: place
	$(ORFS) vars
	FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/check_floorplan.tcl

# The same check on settings with the top signal layer moved to M8 must fail.
check-floorplan-perturbed: place
	$(ORFS) vars
	! CHECK_PERTURB=MAX_ROUTING_LAYER=M8 FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh
