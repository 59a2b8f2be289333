proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# One mode's constraints at the slow corner, where the flow times the union of the modes.
set mode $::env(MODE)
set odb [setting PLACED_ODB build/flow/results/asap7/munia_pfe/base/3_place.odb]
set reports [setting FLOW_REPORTS build/flow/reports/asap7/munia_pfe/base]
source [setting FLOW_SETTINGS build/flow/objects/asap7/munia_pfe/base/vars.tcl]

# OpenSTA passes no rising edge through an ICG whose enable is held at 1, which case analysis
# does to the test muxes' functional legs in every mode. As in sign-off, a run-time copy of the
# Liberty drops the condition that disables the gate's default arc.
set mended build/flow/liberty
file mkdir $mended
foreach lib $env(SLOW_LIB_FILES) {
  if {[file extension $lib] eq ".lib"} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set lib $mended/[file tail $lib]
      set channel [open $lib w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $lib
}

read_db $odb
read_sdc constraints/$mode.sdc
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $reports/3_timing_$mode.rpt
puts "MODE $mode"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -violators > $reports/3_violators_$mode.rpt
puts "paths in $report"
