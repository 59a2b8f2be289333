set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set netlist $::env(SWITCH_NETLIST)
set sources $::env(SWITCH_SOURCES)

# Kit clock cells stay as they are
yosys read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
yosys read_liberty -lib $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz

yosys read_slang --keep-hierarchy --top pfe_clock_switch {*}$sources
yosys hierarchy -check -top pfe_clock_switch
yosys synth -top pfe_clock_switch

# Map to the RVT cells at SS
yosys dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
yosys abc -liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  -liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
yosys opt_clean
yosys hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys stat
yosys write_verilog -noattr -noexpr $netlist
