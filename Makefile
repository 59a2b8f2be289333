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

.PHONY: synth floorplan place check-floorplan

# STAGES
synth:
	$(ORFS) synth
	python3 scripts/core_size.py $(FLOW_REPORTS)/synth_stat.txt $(FLOW_WORK)/floorplan_area.mk

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# CHECKS
check-floorplan: place
	openroad -no_splash -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl
