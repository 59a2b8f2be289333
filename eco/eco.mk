# RELEASE 1.2 ECO
# The frozen RTL stays as it is. The ECO's RTL is a copy of rtl/ with the patches in eco/ applied,
# synthesized as its own flow variant with the flow's own settings.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = build/eco/rtl
ECO_RTL_FILES = $(patsubst rtl/%,$(CURDIR)/$(ECO_RTL)/%,$(sort $(wildcard rtl/*.sv)))
ECO_RTL_RESULTS = $(FLOW_WORK)/results/asap7/munia_pfe/eco_rtl

.PHONY: eco-rtl eco-synth eco-enables signoff-eco

eco-rtl: $(ECO_RTL)/applied

$(ECO_RTL)/applied: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)
	for patch in $(ECO_PATCHES); do \
	  patch --batch --forward -d $(dir $(ECO_RTL)) -p1 < $$patch || exit 1; \
	done
	touch $@

eco-synth: $(ECO_RTL_RESULTS)/1_2_yosys.v

$(ECO_RTL_RESULTS)/1_2_yosys.v: $(ECO_RTL)/applied
	$(ORFS) FLOW_VARIANT=eco_rtl VERILOG_FILES='$(ECO_RTL_FILES)' synth

# The released database is the eco variant's. The new gates of the patched synthesis go into it
# (flow/eco_enables.tcl, timed by mode in flow/eco_timing.tcl), then the stock final report and
# GDS, as for the eco variant.
ECO_ENABLES_RESULTS = $(FLOW_WORK)/results/asap7/munia_pfe/eco_enables

eco-enables: eco eco-synth
	$(MAKE) --no-print-directory $(ECO_ENABLES_RESULTS)/6_final.gds

$(ECO_ENABLES_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(ECO_RTL_RESULTS)/1_2_yosys.v \
                                    flow/eco_cones.py flow/eco_cones.tcl flow/eco_enables.tcl \
                                    flow/eco_timing.tcl flow/pre_global_route.tcl constraints/*.sdc \
                                    eco/scan_enable.sdc
	python3 flow/eco_cones.py $(ECO_RTL_RESULTS)/1_2_yosys.v $(ECO_ENABLES_RESULTS)/eco_cones.txt
	$(ORFS) FLOW_VARIANT=eco_enables ECO_SOURCE_VARIANT=eco ECO_CONES=$(ECO_ENABLES_RESULTS)/eco_cones.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_enables.tcl RUN_LOG_NAME_STEM=6_0_eco_enables run
	$(ORFS) FLOW_VARIANT=eco_enables do-6_report do-gds
	cp $(ECO_ENABLES_RESULTS)/6_1_fill.sdc $(ECO_ENABLES_RESULTS)/6_final.sdc

# SIGN-OFF
# The ECO database is judged by its own configuration, by the scan shift simulation (every macro
# enable at 0 and every memory unchanged in shift) and by the clock-tree report. Every check runs
# even when one fails.
signoff-eco: eco-enables
	$(ORFS) vars
	status=0; \
	signoff run signoff/munia_pfe_eco.toml -j 4 $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/scan_shift_sim.py --odb $(ECO_ENABLES_RESULTS)/6_final.odb \
	  --chains $(FLOW_RESULTS)/scan_chains.txt --work build/verify/scan_shift_eco || status=1; \
	FLOW_RESULTS=$(ECO_ENABLES_RESULTS) FLOW_REPORTS=build/verify/clock_tree_eco \
	  FLOW_SETTINGS=$(FLOW_WORK)/objects/asap7/munia_pfe/base/vars.tcl \
	  openroad -no_splash -threads $(NUM_CORES) -exit scripts/clock_tree_report.tcl || status=1; \
	exit $$status
