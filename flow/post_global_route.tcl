# TAP BALANCE WITH GLOBAL-ROUTE PARASITICS
# See BALANCE AFTER GLOBAL ROUTING in clock_taps.tcl. The moved clock arrivals change setup and
# hold, so timing is repaired again, and slew after the last hold buffers (r08: four hold buffers
# of the global-route repair drove 30 to 70 um wires at up to 456 ps at SS). The regions are lined
# up by their latest sinks.
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

proc report_tap_windows {label} {
  foreach tree {core fab} {
    foreach tap [region_taps $tree] {
      lassign [tap_window $tap] early late
      utl::info FLW 770 [format "%s %s %s: sinks at %.1f to %.1f ps" $label $tree [$tap getName] \
        $early $late]
    }
  }
}

# Every delay buffer out, the hubs chosen as routed, two balance passes (HUB CHOICE AFTER GLOBAL
# ROUTING in clock_taps.tcl).
global_route -start_incremental
foreach tree {core fab} {
  strip_tap_delays $tree
}
global_route -end_incremental
foreach tree {core fab} {
  choose_hubs_routed $tree
}
foreach pass {1 2} {
  global_route -start_incremental
  foreach tree {core fab} {
    balance_routed $tree BUFx4f_ASAP7_75t_SL $pass
  }
  detailed_placement
  global_route -end_incremental
  # The full global-route estimate leaves the estimator's list of edited nets as it was, and the
  # resizer then stops on it (EST-0104). The placement estimate empties that list.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
report_tap_windows balanced

repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 2
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Routed transitions came out up to 60% over this estimate on dense nets (r09: 221 ps here, 338 ps
# routed, against 320), so this last repair keeps 40% in hand rather than the flow's 30%.
set ::env(SLEW_MARGIN) 40
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_tap_windows final
report_tns
report_worst_slack -max
report_worst_slack -min
