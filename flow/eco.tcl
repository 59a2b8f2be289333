source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
# The ECO runs as its own flow variant on a copy of the base variant's final database, and writes
# 6_1_fill.odb there, so that the stock final report and GDS steps follow it.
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

# PARASITICS
# The final report's extraction, read into each corner. Extracting in this session would drop the
# router's patches from the database that is written below (r07: 12,000 min-area and corner
# markers in sign-off's routing check). The three root nets read no parasitics from it (see
# NAMES), which moves every sink of a tree alike.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

# NAMES
# The tree's root nets were named after their root buffers, and a SPEF reader then takes the net's
# nodes for pins of that instance (STA-1652), which leaves the three roots without parasitics.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 741 "ECO: $renamed nets renamed apart from instances"

report_tns
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup is repaired by threshold-voltage swaps alone, which keep every cell's footprint, pins and
# wires, so the routed database needs no new routing. Hold is mended the same way (below): the
# resizer's hold repair adds cells, and an incremental detailed route of this database re-routed
# every net (1.2 million markers at 30% of its first pass).
source [file join [file dirname [info script]] pre_global_route.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# The resizer reports each swap to the global router, which must be running (a swap without it
# crashed in grt::GlobalRouter::addDirtyNet). Its guides are not used afterwards.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -match_cell_footprint -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# The resizer has no switch against sizing up, so a cell that changed its footprint goes back to
# its old master.
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 742 "ECO added $name"
  }
  lassign [dict get $before $name] master location
  if {[$inst getLocation] ne $location} {
    utl::error FLW 744 "ECO moved $name"
  }
  set now [$inst getMaster]
  if {[$now getWidth] != [$master getWidth] || [$now getHeight] != [$master getHeight]} {
    $inst swapMaster $master
    incr reverted
  }
}

# HOLD BY THRESHOLD VOLTAGE
# What hold misses is mended without new cells: cells on the failing path with setup slack to
# spare go to a slower threshold voltage (SLVT to LVT, LVT to RVT), which keeps their footprint.
proc slower_master {master} {
  set name [$master getName]
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "${from}\$" $name $to slower]} {
      return [[ord::get_db] findMaster $slower]
    }
  }
  return NULL
}

set swapped_for_hold 0
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  # Path objects die with the next timing query, so their pins are read out first.
  set path_pins {}
  foreach path $paths {
    lappend path_pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  }
  set candidates {}
  foreach names $path_pins {
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq "NULL"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < 40} {
        continue
      }
      set slower [slower_master [$inst getMaster]]
      if {$slower ne "NULL" && $inst ni $candidates} {
        lappend candidates $inst
        break
      }
    }
  }
  if {![llength $candidates]} {
    break
  }
  foreach inst $candidates {
    $inst swapMaster [slower_master [$inst getMaster]]
    incr swapped_for_hold
  }
  utl::info FLW 746 "ECO hold round $round: [llength $paths] endpoints, [llength $candidates] cells to a slower threshold voltage"
}
utl::info FLW 747 "ECO: $swapped_for_hold swaps for hold"

global_route -end_incremental
utl::info FLW 745 "ECO: $reverted cells sized up by repair were set back to their masters"
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 743 "ECO removed cells"
}

report_tns
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
