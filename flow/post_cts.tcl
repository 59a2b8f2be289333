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

# OpenSTA lets the crossing bounds between two clocks override their physically exclusive clock
# groups, which timed clk_disp data against the scan outputs' clk_test budget (-2.4 ns). The
# exclusive groups of the flow constraints are therefore cut as false paths as well.
set functional [get_clocks {clk_disp clk_lp clk_fab clk_apb}]
set_false_path -from [get_clocks clk_test] -to $functional
set_false_path -from $functional -to [get_clocks clk_test]
set_false_path -from [get_clocks clk_disp] -to [get_clocks clk_lp]
set_false_path -from [get_clocks clk_lp] -to [get_clocks clk_disp]

# The flow constraints bound scan_en and test_mode by the core period. No mode times them (each
# holds both by case analysis), and the scan enable reaches every scan flop, so the bound left
# repair chasing 16,000 enable pins 1.5 ns short. They change only between tester cycles.
set_false_path -setup -from [get_ports {scan_en test_mode}]

set_wire_rc -clock -layer M5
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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_worst_slack -min
