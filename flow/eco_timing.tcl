set mode $::env(ECO_TIMING_MODE)
set odb [file normalize $::env(ECO_TIMING_ODB)]
set spef [file normalize $::env(ECO_TIMING_SPEF)]
set report [file normalize $::env(ECO_TIMING_REPORT)]
set cones [file normalize $::env(ECO_CONES)]
foreach input [list $odb $spef $cones] {
  if {![file exists $input]} {
    utl::error FLW 830 "ECO timing $mode: no file $input"
  }
}
cd [file dirname [file dirname [file normalize [info script]]]]

# LIBERTY
# As in sign-off, an ICG whose enable is held at 1 passes its rising edge: a run-time copy of the
# Liberty drops the condition that disables the gate's default arc.
set mended [file join [file dirname $report] liberty]
file mkdir $mended
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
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
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $odb
set ::clock_tree_built 1
# The session scan_enable is scan shift with scan_en free and bounded by its port budget
# (eco/scan_enable.sdc): no sign-off mode times a change of scan_en.
if {$mode eq "scan_enable"} {
  read_sdc constraints/scan_shift.sdc
  read_sdc eco/scan_enable.sdc
} else {
  read_sdc constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_parasitic_annotation

# ENABLE PATHS
# Slack at each macro enable pin, and the worst slack through each register that feeds one.
set stream [open $cones]
set pins {}
foreach line [split [read $stream] \n] {
  set fields [split [string trim $line] " "]
  switch [lindex $fields 0] {
    load {
      lappend pins "[lindex $fields 1]/[lindex $fields 2]"
    }
    pin {
      if {[lindex $fields 3] eq "register"} {
        lappend pins "[lindex $fields 4]/[lindex $fields 5]"
      }
    }
  }
}
close $stream

proc slack_text {pin property} {
  set slack [get_property $pin $property]
  if {$slack eq ""} {
    return "unconstrained"
  }
  return [format "%.2f ps" $slack]
}

foreach name [lsort -unique $pins] {
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL"} {
    utl::error FLW 831 "ECO timing $mode: no pin $name"
  }
  utl::info FLW 832 "ECO timing $mode: $name setup [slack_text $pin slack_max], hold\
    [slack_text $pin slack_min]"
}

# WORST PATHS
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
utl::info FLW 833 [format "ECO timing %s: worst setup %.2f ps, worst hold %.2f ps" $mode $setup $hold]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 834 "ECO timing $mode: setup or hold missed, paths in $report"
}

# SCAN ENABLE TRANSITIONS
# No repair follows the edit, so the transition at the pins that scan_en reaches, the new gates
# among them, is checked here, where scan_en is not a constant.
if {$mode eq "scan_enable"} {
  foreach {kind check} {max setup min hold} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $kind] 0]
    utl::info FLW 837 [format "ECO timing %s: scan_en worst %s %.2f ps at %s" $mode $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  set violators [sta::max_slew_violation_count]
  utl::info FLW 835 "ECO timing $mode: $violators pins over their transition limit"
  if {$violators > 0} {
    report_check_types -max_slew -violators >> $report
    utl::error FLW 836 "ECO timing $mode: transitions over the limit, pins in $report"
  }
}
