set corner $::env(CORNER)
set leg $::env(LEG)
set results $::env(FINAL_RESULTS)
source $::env(FLOW_SETTINGS)
switch $corner {
  SS { set libs $::env(SLOW_LIB_FILES) }
  FF { set libs $::env(FAST_LIB_FILES) }
  TT { set libs $::env(TC_NLDM_LIB_FILES) }
}
foreach l $libs { read_liberty $l }
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
read_spef $results/6_final.spef
unset_timing_derate
set_cmd_units -time ps -capacitance fF
set mm [expr {$corner eq "FF" ? "min" : "max"}]

# Only this leg's OR3 arc stays, so that the other legs' arrivals do not reach the output
set or u_clock_switch.u_clock_or.g_or3.u_or
array set legs {disp {clk_disp clk_disp_buffer 909 A} lp {clk_lp clk_lp_buffer 1818 B} test {clk_test clk_test_buffer 10000 C}}
lassign $legs($leg) port buf period orpin
foreach other {A B C} {
  if {$other ne $orpin} { set_disable_timing -from $other -to Y [get_cells $or] }
}
report_checks -path_delay max -group_path_count 1 -format end > /dev/null
set half [expr {$period / 2.0}]
set icg u_clock_switch.u_gate_${leg}.u_icg
puts "LEG $leg $corner $mm"
set prev_r 0.0; set prev_f 0.0
foreach pt [list $buf/A $buf/Y $icg/CLK $icg/GCLK $or/$orpin $or/Y core_root_buffer/A core_root_buffer/Y] {
  set p [get_pins $pt]
  set r [get_property $p arrival_${mm}_rise]
  set f [expr {[get_property $p arrival_${mm}_fall] - $half}]
  puts [format "POINT %-42s %8.3f %8.3f %7.3f  step %7.3f %7.3f %7.3f  slew %6.2f %6.2f" $pt $r $f [expr {$f - $r}] \
    [expr {$r - $prev_r}] [expr {$f - $prev_f}] [expr {($f - $prev_f) - ($r - $prev_r)}] \
    [get_property $p slew_${mm}_rise] [get_property $p slew_${mm}_fall]]
  set prev_r $r; set prev_f $f
}
if {$leg eq "disp"} {
  report_dcalc -from $buf/A -to $buf/Y -digits 3
  report_dcalc -from $icg/CLK -to $icg/GCLK -digits 3
  report_dcalc -from $or/A -to $or/Y -digits 3
  foreach net [list $port clk_disp_buffer_out u_clock_switch.disp_gated clk_core] { report_net -digits 3 $net }
}
