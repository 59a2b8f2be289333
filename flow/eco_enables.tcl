source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]

# RELEASED DATABASE
# The macro enable ECO runs as its own flow variant on a copy of the released database (the eco
# variant's), and writes 6_1_fill.odb there for the stock final report and GDS.
set source_variant eco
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
# A net named like an instance reads no parasitics from SPEF (STA-1652).
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

# ROUTING LAYERS AND CELLS
# The flow's global-route settings: the platform's layers and adjustment, clock nets on M6 and
# M7, the hold buffers usable and the legalizer's reach.
source $::env(FASTROUTE_TCL)
source [file join $flow_dir pre_global_route.tcl]
set_dont_use $::env(DONT_USE_CELLS)

report_tns
report_worst_slack -max
report_worst_slack -min

# TIMING BY MODE
# Each mode is timed in a session of its own (flow/eco_timing.tcl) with its constraints at both
# corners, as sign-off does, and scan_en's changes in a session of scan shift with scan_en free. The flow constraints of this session hold every mode at once and
# keep margins that sign-off does not, so they cannot judge a miss.
proc time_modes {stage odb spef} {
  global flow_dir
  set missed {}
  foreach mode {func_hi func_lo scan_shift scan_enable} {
    set log $::env(REPORTS_DIR)/6_0_eco_timing_${stage}_$mode.log
    set report $::env(REPORTS_DIR)/6_0_eco_timing_${stage}_$mode.rpt
    set failed [catch {exec env ECO_TIMING_MODE=$mode ECO_TIMING_ODB=$odb ECO_TIMING_SPEF=$spef \
      ECO_TIMING_REPORT=$report openroad -no_splash -no_init -threads $::env(NUM_CORES) \
      -exit [file join $flow_dir eco_timing.tcl] >& $log}]
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      if {[regexp {FLW-083\d} $line]} {
        puts $line
      }
    }
    close $stream
    if {$failed} {
      lappend missed $mode
    }
  }
  return $missed
}

set missed [time_modes release $::env(RESULTS_DIR)/6_0_routed.odb $::env(RESULTS_DIR)/6_0_routed.spef]
if {[llength $missed]} {
  utl::warn FLW 813 "macro enable ECO: the released database reads a miss in $missed here"
}

# START STATE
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

# NEW GATES
# The release's global routes are read back from the database first. Without them the hold repair
# has no global-route parasitics (EST-0005), and the incremental route does not see the tracks
# that the release already uses.
remove_fillers
if {![grt::have_routes]} {
  utl::error FLW 823 "macro enable ECO: the released database holds no global routes"
}
global_route -start_incremental
source [file join $flow_dir eco_cones.tcl]

# Cells of the release keep their places in every legalization. Only new cells move.
proc legalize_new_cells {block cells_before} {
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
}
legalize_new_cells $block $cells_before

# HOLD ON THE NEW NETS
# The new gates take the enable flops' outputs directly, so a macro pin can lose the delay that
# its old path carried for the macros' 50 ps hold. The repair keeps the flow's hold margin, and
# every net but the new ones is dont_touch while it runs, so that it buffers no release path.
estimate_parasitics -global_routing
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach net $held {
  $net setDoNotTouch 0
}

set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] && ![dict exists $eco_cells $name]} {
    $inst rename eco_hold_$hold_cells
    incr hold_cells
  }
}
set hold_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![dict exists $nets_before $name] && ![dict exists $new_nets $name]} {
    $net rename eco_hold_net_$hold_nets
    incr hold_nets
  }
}
utl::info FLW 814 "macro enable ECO: $hold_cells hold buffers on the new nets"
legalize_new_cells $block $cells_before
report_worst_slack -max
report_worst_slack -min

# TOUCHED NETS
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] \
              [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 815 "macro enable ECO: the release cell $name changed master or place"
  }
}

# The detailed router gives no access point to an untouched pin beside a new cell and stops when
# it has to rip such a pin's net up (DRT-1231). The nets of the cells within 1 um of a new cell
# are routed again as well, clock nets aside.
set bin [ord::microns_to_dbu 5.0]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins $bx,$by $inst
    }
  }
}
set near_cells {}
set reach [ord::microns_to_dbu 1.0]
foreach name [dict keys $changed_cells] {
  set box [[$block findInst $name] getBBox]
  set xlo [expr {[$box xMin] - $reach}]
  set ylo [expr {[$box yMin] - $reach}]
  set xhi [expr {[$box xMax] + $reach}]
  set yhi [expr {[$box yMax] + $reach}]
  for {set bx [expr {$xlo / $bin}]} {$bx <= $xhi / $bin} {incr bx} {
    for {set by [expr {$ylo / $bin}]} {$by <= $yhi / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach neighbour [dict get $bins $bx,$by] {
        set other [$neighbour getBBox]
        if {[$other xMax] > $xlo && [$other xMin] < $xhi && [$other yMax] > $ylo &&
            [$other yMin] < $yhi} {
          dict set near_cells [$neighbour getName] 1
        }
      }
    }
  }
}

# A clock net keeps its wires, since the tree's insertion and skew rest on them. The tree builder
# types its nets CLOCK, and the timer also marks the nets ahead of the tree roots.
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [expr {$pin ne "NULL" && [get_property $pin is_clock]}]
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set pins_changed 0
set beside 0
set clocks_kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  set near 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $changed_cells $inst_name] || [dict exists $near_cells $inst_name]} {
      set near 1
      break
    }
  }
  if {!$changed && !$near} {
    continue
  }
  if {[clock_net $net]} {
    if {$changed} {
      utl::error FLW 816 "macro enable ECO: the pins of the clock net $name changed"
    }
    incr clocks_kept
    continue
  }
  destroy_wire $net
  if {$changed} {
    incr pins_changed
  } else {
    incr beside
  }
}
utl::info FLW 811 "macro enable ECO: [dict size $changed_cells] new cells, [dict size $near_cells]\
  cells beside them; $pins_changed nets with changed pins and $beside nets beside them to route\
  again, $clocks_kept clock nets kept"

# ROUTING
global_route -end_incremental

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# Should a pin still lack an access point, its net loses its wires and the router starts again.
# A clock pin stops the ECO instead.
for {set attempt 1} {1} {incr attempt} {
  set log [file join $::env(REPORTS_DIR) 6_0_eco_enables_drt_$attempt.log]
  log_begin $log
  set failed [catch {detailed_route {*}$arguments \
    -output_drc $::env(REPORTS_DIR)/6_0_eco_enables_drc.rpt -verbose 1} message]
  log_end
  if {!$failed} {
    break
  }
  set stream [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {$attempt >= 3 || ![llength $pins]} {
    utl::error FLW 817 "macro enable ECO: detailed routing stopped: $message"
  }
  foreach {line pin_name} $pins {
    set pin [sta::find_pin [string map {\\ {}} $pin_name]]
    if {$pin eq "NULL" || [sta::sta_to_db_pin $pin] eq "NULL"} {
      utl::error FLW 818 "macro enable ECO: no pin $pin_name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[clock_net $net]} {
      utl::error FLW 819 "macro enable ECO: the clock pin $pin_name has no access point"
    }
    destroy_wire $net
    incr beside
    utl::info FLW 820 "macro enable ECO: [$net getName] routed again for $pin_name"
  }
}
if {![design_is_routed -verbose]} {
  utl::error FLW 812 "macro enable ECO: the design has unrouted nets"
}
utl::info FLW 821 "macro enable ECO: [expr {$pins_changed + $beside}] nets routed again"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# EXTRACTION AND TIMING
# The database is written before the extraction, which would drop the router's patches from it.
# It takes the name that the final report reads only once every mode has passed.
write_db $::env(RESULTS_DIR)/6_1_eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco_routed.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco_routed.spef
}
report_tns
report_worst_slack -max
report_worst_slack -min

set missed [time_modes routed $::env(RESULTS_DIR)/6_1_eco_routed.odb \
  $::env(RESULTS_DIR)/6_1_eco_routed.spef]
foreach mode $missed {
  set report $::env(REPORTS_DIR)/6_0_eco_timing_routed_$mode.rpt
  if {[file exists $report]} {
    set stream [open $report]
    puts [read $stream]
    close $stream
  }
}
if {[llength $missed]} {
  utl::error FLW 822 "macro enable ECO: setup or hold missed after routing in $missed"
}
file rename -force $::env(RESULTS_DIR)/6_1_eco_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
