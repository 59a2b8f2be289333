source [file join [file dirname [info script]] clock_nets.tcl]
global macro_clock_pins

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin joins the register tree one level above the leaf buffer nearest to it, so
# that the macro is clocked about one buffer (30 ps) before the registers around it. That is
# within the skew limit and takes as much off the 50 ps hold at the macro inputs.
set roots [clock_tree_roots]
foreach entry $macro_clock_pins {
  lassign $entry tree iterm
  lassign [iterm_centre $iterm] pin_x pin_y
  set best ""
  foreach load [loads_through_buffers [dict get $roots $tree]] {
    lassign $load sink net
    if {![register_clock $sink] || ![leaf_net $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      continue
    }
    lassign [iterm_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 733 "no leaf buffer of the $tree tree for [[$iterm getInst] getName]"
  }
  set net [[[$best getInst] findITerm A] getNet]
  $iterm connect $net
  utl::info FLW 734 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], above\
    [[$best getInst] getName] [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

# CONSTRAINTS AFTER THE TREE
# The constraints are read again with the tree built, which propagates the clocks and moves the
# port budgets to the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(MUNIA_SDC)

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TAP BALANCE
source [file join [file dirname [info script]] clock_taps.tcl]
# Each group's sub-hub is chosen by timing first (HUB CHOICE BY TIMING in clock_taps.tcl; runs
# r14, r15, r19, r20 and r22), with the clock wires on M6, where they are routed
# (flow/pre_global_route.tcl); the tap balance keeps the M5 estimate that it was tuned on.
foreach tree {core fab} {
  bypass_taps $tree
}
set_wire_rc -clock -layer M6
foreach tree {core fab} {
  choose_hubs $tree
}
detailed_placement
foreach tree {core fab} {
  report_hubs $tree legalized
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach tree {core fab} {
  balance_taps $tree BUFx4f_ASAP7_75t_SL 14.0
}
detailed_placement
estimate_parasitics -placement

# The tree as built, before any repair, for the clock-tree report.
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap} -digits 1

# TIMING REPAIR
# The platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67 with them. Hold repair may
# use them again, since each does the work of several BUFx2 at the macro inputs.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -setup
# Hold repair is bounded, so that a few endpoints that it can't move end it instead of holding it;
# what it leaves gets the residual repair below.
repair_timing_helper -hold -max_buffer_percent 12

source [file join [file dirname [info script]] hold_residual.tcl]
puts "Worst hold paths left by repair_timing:"
report_worst_hold 3
repair_residual_hold $::env(HOLD_SLACK_MARGIN) 4 HB2xp67_ASAP7_75t_R 60 hold_cts

# Slew and capacitance with the margin that routing takes back (SLEW_MARGIN, CAP_MARGIN).
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_worst_slack -min
