# Bad-input check of the ECO's round guard (round_kept in flow/eco.tcl): on a database and SPEF
# given by ECO_TEST_RESULTS (6_final.odb, .sdc, .spef there), the cells of the worst setup path are
# swapped to a slower threshold voltage as one setup round. The guard must undo the round and give
# back the worst slacks that it started from; the script fails otherwise.
# Run inside the flow's environment: make -C $FLOW_HOME ... RUN_SCRIPT=tests/eco/round_guard.tcl run
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(ECO_TEST_RESULTS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}

# The procedures of the ECO script alone, without its top-level steps.
set script [file join [file dirname [file dirname [file dirname [info script]]]] flow eco.tcl]
set text [read [open $script]]
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[string match "proc *" $command]} {
      eval $command
    }
    set command ""
  }
}

set start [worst_slacks]
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set undo {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set slower [swapped_master [$inst getMaster] slower]
  if {$slower ne "NULL" && $inst ni $undo} {
    lappend undo $inst [$inst getMaster]
    $inst swapMaster $slower
  }
}
if {![llength $undo]} {
  utl::error FLW 760 "round guard test: no cell on the worst path has a slower variant"
}
set kept [round_kept setup $start $undo]
set end [worst_slacks]
puts [format "round guard test: %d cells swapped slower, kept %d, worst setup %.2f -> %.2f ps" \
  [expr {[llength $undo] / 2}] $kept [lindex $start 0] [lindex $end 0]]
if {$kept || [lindex $end 0] != [lindex $start 0] || [lindex $end 1] != [lindex $start 1]} {
  utl::error FLW 761 "round guard test: the slower round was not undone"
}
puts "round guard test: PASS"
