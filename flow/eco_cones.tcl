set block [ord::get_db_block]
set db [ord::get_db]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 791 "ECO cones: no instance $name in the database"
  }
  return $inst
}

# CONE FILE
set eco_cells {}
set cell_pins {}
set macro_loads {}
set stream [open $::env(ECO_CONES)]
while {[gets $stream line] >= 0} {
  set fields [split [string trim $line] " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 792 "ECO cones: no master $master_name"
      }
      dict set eco_cells $name [odb::dbInst_create $block $master $name]
    }
    pin {
      dict lappend cell_pins [lindex $fields 1] [lrange $fields 2 end]
    }
    load {
      lappend macro_loads [lrange $fields 1 end]
    }
  }
}
close $stream

# NEW NETS
set new_nets {}
dict for {name pins} $cell_pins {
  foreach entry $pins {
    lassign $entry pin kind argument
    if {$kind ne "new"} {
      continue
    }
    if {![dict exists $new_nets $argument]} {
      dict set new_nets $argument [odb::dbNet_create $block $argument]
    }
    [[dict get $eco_cells $name] findITerm $pin] connect [dict get $new_nets $argument]
  }
}

# MACRO PINS
# Each enable pin moves to its new gate. The net it leaves is kept for the sweep.
set old_nets {}
foreach entry $macro_loads {
  lassign $entry macro_name pin net_name
  set iterm [[find_instance $block $macro_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 793 "ECO cones: no pin $pin on $macro_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect [dict get $new_nets $net_name]
}

# PLACES
# A gate that drives macro pins goes to their centre, and a gate deeper in a cone to the centre of
# the new gates it drives. Legalization then takes each to the nearest free site.
proc pin_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced [dict keys $eco_cells]
while {[llength $unplaced]} {
  set waiting {}
  foreach name $unplaced {
    set output_net ""
    foreach entry [dict get $cell_pins $name] {
      lassign $entry pin kind argument
      set mterm [[[dict get $eco_cells $name] getMaster] findMTerm $pin]
      if {$kind eq "new" && [$mterm getIoType] eq "OUTPUT"} {
        set output_net [dict get $new_nets $argument]
      }
    }
    set loads {}
    set ready 1
    if {$output_net ne ""} {
      foreach iterm [$output_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
          set ready 0
        } else {
          lappend loads $iterm
        }
      }
    }
    if {!$ready} {
      lappend waiting $name
      continue
    }
    if {![llength $loads]} {
      utl::error FLW 794 "ECO cones: $name drives nothing"
    }
    set inst [dict get $eco_cells $name]
    $inst setLocation {*}[pin_centre $loads]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    utl::error FLW 795 "ECO cones: no place found for $waiting"
  }
  set unplaced $waiting
}

# CONE INPUTS
# Registers keep their names in both syntheses, while gate and net names don't, so each cone is
# joined to the release at register outputs. scan_en is taken from the nearest leaf net of its
# buffer tree, whose loads are all scan enable pins or new gates. The port's net and the trunk
# nets are never offered, since a load there would reach across the die ahead of the buffers.
set scan_tree [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_tree]} {incr index} {
  foreach iterm [[lindex $scan_tree $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend scan_tree [$output getNet]
        }
      }
    }
  }
}

proc scan_leaf {net eco_cells} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set scan_pin [expr {[string match SDF* [[$inst getMaster] getName]] &&
                        [[$iterm getMTerm] getName] eq "SE"}]
    if {!$scan_pin && ![dict exists $eco_cells [$inst getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0 && [llength [$net getBTerms]] == 0}]
}

set scan_leaves {}
foreach net [lrange $scan_tree 1 end] {
  if {[scan_leaf $net $eco_cells]} {
    lappend scan_leaves $net
  }
}
if {![llength $scan_leaves]} {
  utl::error FLW 800 "ECO cones: no leaf net in the scan_en tree ([llength $scan_tree] nets)"
}
utl::info FLW 801 "ECO cones: [llength $scan_leaves] leaf nets of [llength $scan_tree] in the scan_en tree"

# A leaf takes a gate only below the flow's fanout limit of 64 loads (the flow constraints), since
# no repair follows the edit.
proc input_loads {net} {
  return [llength [lsearch -all -inline [lmap load [$net getITerms] {$load isInputSignal}] 1]]
}

proc nearest_scan_net {scan_leaves inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach net $scan_leaves {
    if {[input_loads $net] >= 64} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

dict for {name pins} $cell_pins {
  set inst [dict get $eco_cells $name]
  foreach entry $pins {
    lassign $entry pin kind argument register_pin
    set iterm [$inst findITerm $pin]
    switch $kind {
      new {
        continue
      }
      register {
        set net [[[find_instance $block $argument] findITerm $register_pin] getNet]
        if {$net eq "NULL"} {
          utl::error FLW 796 "ECO cones: $argument/$register_pin has no net"
        }
      }
      port {
        if {$argument ne "scan_en"} {
          utl::error FLW 797 "ECO cones: $name/$pin takes the port $argument"
        }
        lassign [nearest_scan_net $scan_leaves $inst] net distance
        if {$net eq ""} {
          utl::error FLW 803 "ECO cones: every leaf net of the scan_en tree has 64 loads"
        }
        $iterm connect $net
        set loads [input_loads $net]
        utl::info FLW 802 [format "ECO cones: %s/%s on %s, %d loads, nearest load %.1f um away" \
          $name $pin [$net getName] $loads [ord::dbu_to_microns $distance]]
        continue
      }
      default {
        utl::error FLW 789 "ECO cones: $name/$pin takes $kind, which the script does not build"
      }
    }
    $iterm connect $net
  }
}
foreach inst [dict values $eco_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 798 "ECO cones: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# SWEEP
# Gates and buffers whose outputs no longer reach anything are removed, back to the first net
# that still has a load. Registers and macros stay.
set swept 0
set gone {}
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $gone $net] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    utl::info FLW 799 "ECO cones: [$driver getName] ([$master getName]) swept"
    odb::dbInst_destroy $driver
    incr swept
  }
  dict set gone $net 1
  odb::dbNet_destroy $net
}

global_connect
utl::info FLW 790 "ECO cones: [dict size $eco_cells] gates and [dict size $new_nets] nets added,\
  [llength $macro_loads] macro pins moved, $swept gates swept"
