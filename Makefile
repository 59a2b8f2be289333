FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

DESIGN_CONFIG = $(CURDIR)/flow/config.mk
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/munia_pfe/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/munia_pfe/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/munia_pfe/base

# The platform sets DONT_USE_CELLS itself, so only make's command line can add to it.
# DFFHQx4 has no scan twin, and the scan swap expects DFFHQN everywhere.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock GDS merge has the phony check-klayout as a prerequisite and would run on every call.
# Taking that target as old leaves the merge to its real inputs.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) --assume-old=check-klayout \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

# INPUT DATES
# ORFS redoes a stage by file dates, and a fresh clone dates every file anew. Each checked-out file
# gets back the date at which this build folder first saw its content, and a stage result older
# than a hook script that ORFS does not list is dated back, before any rule is read.
$(shell python3 $(CURDIR)/scripts/input_dates.py --manifest $(FLOW_WORK)/input_dates.txt \
	--results $(FLOW_RESULTS) --logs $(FLOW_LOGS) 'DONT_USE_CELLS=$(DONT_USE_CELLS)' >&2)

.PHONY: ci synth floorplan place place-timing check-floorplan check-floorplan-perturbed

# STAGES
synth:
	$(ORFS) synth
	python3 scripts/core_size.py $(FLOW_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/core_size.mk

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

.PHONY: cts route final gds eco eco-route signoff clock-tree clock-tree-perturbed mode-power

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# The final stage also streams the GDS.
final: route
	$(ORFS) finish

gds: final
	$(ORFS) gds

# ROUTED REPAIR
# Slew, capacitance and hold repaired by the resizer on the routed database, then every net
# routed again from its kept guides (flow/eco_route.tcl), as the flow variant reroute, with the
# stock final report.
REROUTE_RESULTS = $(FLOW_WORK)/results/asap7/munia_pfe/reroute

eco-route: final
	$(MAKE) --no-print-directory $(REROUTE_RESULTS)/6_final.odb

$(REROUTE_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb flow/eco_route.tcl flow/clock_nets.tcl \
	  flow/clock_taps.tcl flow/pre_global_route.tcl flow/pre_final_report.tcl
	$(ORFS) FLOW_VARIANT=reroute ECO_SOURCE_VARIANT=base RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route run
	$(ORFS) FLOW_VARIANT=reroute do-6_report
	cp $(REROUTE_RESULTS)/6_1_fill.sdc $(REROUTE_RESULTS)/6_final.sdc

# Threshold-voltage swaps for setup, hold and slew on the repaired database (flow/eco.tcl), which
# need no routing, as the flow variant eco, then the stock final report and GDS.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/munia_pfe/eco

eco: eco-route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(REROUTE_RESULTS)/6_final.odb flow/eco.tcl flow/pre_global_route.tcl \
	  flow/pre_final_report.tcl
	$(ORFS) FLOW_VARIANT=eco ECO_SOURCE_VARIANT=reroute RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# SIGN-OFF
# From a clean checkout: the flow to GDS, the routed repair and the ECO on the routed database, then the signoff command
# and the project's own checks on the ECO's database and the hand-off views.
signoff: eco
	$(ORFS) vars
	status=0; bash scripts/signoff.sh || status=1; \
	$(MAKE) --no-print-directory views || status=1; exit $$status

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

# Insertion delay and skew per tree and mode, on the latest database with a tree.
CLOCK_TREE = FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
	FLOW_SETTINGS=$(FLOW_WORK)/objects/asap7/munia_pfe/base/vars.tcl \
	openroad -no_splash -threads $(NUM_CORES) -exit scripts/clock_tree_report.tcl

clock-tree: cts
	$(ORFS) vars
	$(CLOCK_TREE)

# The same report on the placed database, which has no tree, must fail.
clock-tree-perturbed: place
	$(ORFS) vars
	! CLOCK_TREE_ODB=$(FLOW_RESULTS)/3_place.odb $(CLOCK_TREE)

# Power per mode at TT from a netlist simulation of each mode (scripts/mode_power.py).
mode-power: views
	python3 scripts/mode_power.py $(ECO_RESULTS) build/mode_power --spef $(VIEWS)/munia_pfe_TT.spef

# HAND-OFF VIEWS
include flow/views.mk
