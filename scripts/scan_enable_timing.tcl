# Usage: openroad -exit scripts/scan_enable_timing.tcl, with FINAL_RESULTS (6_final.odb and
# 6_final.spef) and SCAN_ENABLE_REPORT set; SCAN_ENABLE_SDC adds constraints after the mode's.
set results [file normalize $::env(FINAL_RESULTS)]
set settings [file normalize [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : \
  "build/flow/objects/asap7/munia_pfe/base/vars.tcl"}]]
set report [file normalize $::env(SCAN_ENABLE_REPORT)]
set constraints [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? [file normalize $::env(SCAN_ENABLE_SDC)] : ""}]
foreach input [list $results/6_final.odb $results/6_final.spef $settings] {
  if {![file exists $input]} {
    utl::error FLW 840 "scan_en timing: no file $input"
  }
}
cd [file dirname [file dirname [file normalize [info script]]]]
file mkdir [file dirname $report]

uplevel #0 [list source $settings]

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
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/scan_enable.sdc
if {$constraints ne ""} {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_parasitic_annotation

# PATHS FROM SCAN_EN
set missed 0
foreach {kind check} {max setup min hold} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $kind] 0]
  if {$path eq ""} {
    utl::error FLW 841 "scan_en timing: no $check path from scan_en"
  }
  set slack [get_property $path slack]
  utl::info FLW 842 [format "scan_en timing: worst %s %.2f ps at %s" $check $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    set missed 1
  }
  report_checks -from [get_ports scan_en] -path_delay $kind -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# TRANSITIONS
set violators [sta::max_slew_violation_count]
utl::info FLW 843 "scan_en timing: $violators pins over their transition limit"
if {$violators > 0} {
  report_check_types -max_slew -violators >> $report
  set missed 1
}
if {$missed} {
  utl::error FLW 844 "scan_en timing: a miss, paths in $report"
}
