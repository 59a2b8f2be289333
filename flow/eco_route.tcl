source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]

# ROUTED REPAIR
# Slew, capacitance and hold on the routed database, with the final report's extraction, by the
# resizer, and then every net routed again from its guides: a stage of make signoff between the
# routed database and the threshold-voltage swaps. r08's routed slews came out up to 43% over the
# global-route estimate on a few long nets (458 ps at SS against 320), beyond the flow's 30%
# margin, and hold missed by 4 ps at FF. This runs as its own flow variant and writes 6_1_fill.odb
# there, so that the stock final report and GDS steps follow it; flow/eco.tcl swaps threshold
# voltages on its result.
set source_variant base
if {[info exists ::env(ECO_SOURCE_VARIANT)]} {
  set source_variant $::env(ECO_SOURCE_VARIANT)
}
set source_dir [file join [file dirname $::env(RESULTS_DIR)] $source_variant]
foreach extension {odb sdc spef} {
  file copy -force $source_dir/6_final.$extension $::env(RESULTS_DIR)/6_0_routed.$extension
}
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# NAMES
# A net named like an instance reads no parasitics from SPEF (STA-1652): the tree's root nets are
# renamed before the extraction is read.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 781 "routed repair: $renamed nets renamed apart from instances"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
# ROUTING LAYERS AND CELLS
# The flow's global-route settings, as in the macro enable ECO: the platform's layers and
# adjustment, clock nets on M6 and M7, the hold buffers usable and the legalizer's reach.
source $::env(FASTROUTE_TCL)
source [file join $flow_dir pre_global_route.tcl]
set_dont_use $::env(DONT_USE_CELLS)

report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Every cell's master and place, and every net's pins, before the repair.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# LONG WIRES
# A load pin whose routed transition, with this extraction, is within 10% of the Liberty's
# limit (320 ps in every ASAP7 library; the margin is for the difference between this extraction
# and the sign-off command's) gets a buffer halfway along its wire, driving the loads that are
# over. The resizer alone does not find such a wire: with no estimated parasitics on a routed
# database it judges nets by wire-load models (EST-0027), and r24's repair_design left r22's one
# routed miss (wire14824/A, 356.5 ps here, 349.4 ps in sign-off, a 120 um wire from the repeater
# wire19976) as it was while it buffered ten other nets.
# The branch paths of the clock tree's scripts: the shortest L or Z path that crosses no macro
# and its margin. A buffer at the straight midpoint of r22's wire stood on a macro row, and the
# legalizer put it 35 um from there.
source [file join $flow_dir clock_nets.tcl]
source [file join $flow_dir clock_taps.tcl]

proc long_wire_repair {limit master} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set over {}
    foreach iterm [net_loads $net] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend over $iterm
        utl::info FLW 787 [format "routed repair: %s/%s at %.1f ps on %s" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] $slew [$net getName]]
      }
    }
    if {[llength $over]} {
      lappend found [list $net $driver $over]
    }
  }
  set index 0
  foreach entry $found {
    lassign $entry net driver over
    lassign [$driver getAvgXY] ok x0 y0
    set xs 0
    set ys 0
    set pins {}
    foreach iterm $over {
      lassign [$iterm getAvgXY] ok x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set x1 [expr {$xs / [llength $over]}]
    set y1 [expr {$ys / [llength $over]}]
    set points [branch_path [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    lassign [point_along $points [expr {[path_length $points] / 2.0}]] x y
    set name eco_route_wire_$index
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name $name \
      -net_name ${name}_net
    utl::info FLW 788 [format "routed repair: %s (%s) at (%.1f, %.1f), halfway along %s, drives %d loads of %s" \
      $name $master $x $y [join [lmap point $points {format "(%.1f, %.1f)" {*}$point}] " "] \
      [llength $over] [$net getName]]
    incr index
  }
  return $index
}

# The margins are the routed database's, not the estimates': 10% of slew and capacitance. Hold
# gets 8 ps, since every net is routed again below and a full reroute from kept guides moves
# slack by a few picoseconds either way; r27's base database, repaired by the flow with 10 ps on
# its estimates, read -9.5 ps at FF in sign-off. Setup is left to the
# threshold-voltage swaps of flow/eco.tcl, which closed r22 from -20.5 ps with six swaps and no
# routing; resizing here for setup moves cells and routes their neighbours again.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 8
remove_fillers
global_route -start_incremental
set long_wires [long_wire_repair 288.0 BUFx6f_ASAP7_75t_L]
utl::info FLW 789 "routed repair: $long_wires buffers on long wires"
repair_design_helper
repair_timing_helper -hold

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells that are new or changed, for the log.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]} {
    incr changed_cells
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    incr touched
  }
}
# The incremental global route gives the nets whose pins or cells changed new guides and keeps
# every other net's guides.
global_route -end_incremental

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# EVERY NET ROUTED AGAIN
# r27: routing again only the 768 nets whose pins or cells changed, and the nets of the cells
# beside them, stopped at 460 violations (shorts and end-of-line spacing among new and old
# wires) that the detailed router left unchanged from its 4th to its 64th iteration. Every
# signal wire is therefore destroyed, the guides are kept, and the detailed router routes the
# whole design from them, as the route stage did.
set rerouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
  destroy_wire $net
  incr rerouted
}
if {[llength $unguided]} {
  utl::error FLW 851 "routed repair: [llength $unguided] nets have no guide, for example\
    [lrange $unguided 0 4]"
}
utl::info FLW 782 "routed repair: $changed_cells cells new or changed, $touched nets with new pins,\
  $rerouted nets to route again from their guides"

set ::eco_route_arguments {}
append_env_var ::eco_route_arguments dbProcessNode -db_process_node 1
append_env_var ::eco_route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var ::eco_route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
proc eco_detailed_route {} {
  detailed_route {*}$::eco_route_arguments -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
    -verbose 1
}

# Should a pin still lack an access point, its net loses its wires and the router starts again.
# The router's messages are read back from a copy taken by tee: log_begin wrote an empty file.
for {set attempt 1} {1} {incr attempt} {
  set log [file join $::env(REPORTS_DIR) 6_0_eco_route_drt_$attempt.log]
  set failed [catch {tee -file $log eco_detailed_route} message]
  if {!$failed} {
    break
  }
  set stream [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {$attempt >= 3 || ![llength $pins]} {
    utl::error FLW 784 "routed repair: detailed routing stopped: $message"
  }
  foreach {line pin_name} $pins {
    set pin [sta::find_pin [string map {\\ {}} $pin_name]]
    if {$pin eq "NULL" || [sta::sta_to_db_pin $pin] eq "NULL"} {
      utl::error FLW 785 "routed repair: no pin $pin_name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    destroy_wire $net
    utl::info FLW 786 "routed repair: [$net getName] routed again for $pin_name"
  }
}
if {![design_is_routed]} {
  utl::error FLW 783 "routed repair: the design has unrouted nets"
}
set stream [open $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 850 "routed repair: $violations routing violations left, see 6_0_eco_route_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_tns
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
