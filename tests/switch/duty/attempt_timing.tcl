source $::env(FLOW_SETTINGS)
set corner $::env(SDF_CORNER)
set out $::env(ATTEMPT_OUT)

# LIBERTY OF THE CORNER
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}

# NETLIST AND PARASITICS OF THE ATTEMPT
read_verilog $::env(ATTEMPT_NETLIST)
link_design munia_pfe
read_sdc $::env(FINAL_RESULTS)/6_final.sdc
read_spef $::env(ATTEMPT_SPEF)
report_parasitic_annotation -report_unannotated > $out/$corner.unannotated

# DELAYS
set sta_preset_clear_arcs_enabled 1
write_sdf -divider . -digits 3 $out/${corner}_digits3.sdf
write_sdf -divider . -digits 5 $out/${corner}_digits5.sdf

# CLK_DISP LEG ALONE
# The other two legs are cut at their gates, so that the arrivals at the mux output and the
# root buffer are those of clk_disp.
set_disable_timing -from CLK -to GCLK [get_cells {u_clock_switch.u_gate_lp.u_icg u_clock_switch.u_gate_test.u_icg}]
set_cmd_units -time ps -capacitance fF
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

set mux_output [get_pins -of_objects [get_nets clk_core] -filter "direction == output"]
set points [list clk_disp_buffer/A u_clock_switch.u_gate_disp.u_icg/GCLK [get_full_name $mux_output] core_root_buffer/Y]
set edge [expr {$corner eq "slow" ? "max" : "min"}]

proc show_arrivals {derate points edge} {
  foreach point $points {
    set pin [get_pins $point]
    puts [format "ARRIVAL %s %s %.4f %.4f %.3f %.3f" $derate $point \
      [get_property $pin arrival_${edge}_rise] [expr {[get_property $pin arrival_${edge}_fall] - 454.5}] \
      [get_property $pin slew_${edge}_rise] [get_property $pin slew_${edge}_fall]]
  }
}

show_arrivals derated $points $edge
unset_timing_derate
show_arrivals plain $points $edge

# SWITCH OUTPUT NETS
report_net -digits 4 clk_core
foreach net [get_nets -quiet {u_clock_switch.u_clock_or.*}] {
  report_net -digits 4 [get_full_name $net]
}
