# TREE TOPS
# The core and fab trees get a top of our own: the root buffer drives one branch per group of
# regions, each branch a sub-hub, each sub-hub the taps of its regions, and the tree builder builds
# only below the taps. The
# regions come from the sinks' positions (k-means), so the same script serves any placement. After
# the tree is built, taps whose sinks come early get delay buffers ahead of them.

proc microns {dbu} {
  return [expr {[ord::dbu_to_microns $dbu]}]
}

proc nearest_index {points x y} {
  set best 0
  set best_distance Inf
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

# Deterministic k-means: the first centre is the sink nearest the centroid, each further one the
# sink farthest from those chosen, then Lloyd iterations.
proc sink_regions {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set total [llength $points]
  set first [nearest_index $points [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
  set centres [list [lindex $points $first]]
  set gaps {}
  foreach point $points {
    lassign $point x y
    lassign [lindex $centres 0] cx cy
    lappend gaps [expr {hypot($x - $cx, $y - $cy)}]
  }
  while {[llength $centres] < $count} {
    set far 0
    set far_gap -1
    set index 0
    foreach gap $gaps {
      if {$gap > $far_gap} {
        set far_gap $gap
        set far $index
      }
      incr index
    }
    lassign [lindex $points $far] cx cy
    lappend centres [list $cx $cy]
    set updated {}
    foreach point $points gap $gaps {
      lassign $point x y
      lappend updated [expr {min($gap, hypot($x - $cx, $y - $cy))}]
    }
    set gaps $updated
  }

  for {set round 0} {$round < 25} {incr round} {
    set members {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lappend members $best
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      set sum_x 0.0
      set sum_y 0.0
      set number 0
      foreach point $points member $members {
        if {$member == $index} {
          lassign $point x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr number
        }
      }
      if {$number} {
        lappend moved [list [expr {$sum_x / $number}] [expr {$sum_y / $number}]]
      } else {
        lappend moved [lindex $centres $index]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $members
}

# A point outside every macro and its halo, moved to the nearest free side.
proc free_point {x y} {
  set halo 3.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set lx [expr {[microns [$box xMin]] - $halo}]
    set ly [expr {[microns [$box yMin]] - $halo}]
    set ux [expr {[microns [$box xMax]] + $halo}]
    set uy [expr {[microns [$box yMax]] + $halo}]
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      set sides [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
        [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
      lassign [lindex [lsort -real -index 0 $sides] 0] -> x y
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [microns [$core xMin]] + 1.0), [microns [$core xMax]] - 3.0)}]
  set y [expr {min(max($y, [microns [$core yMin]] + 1.0), [microns [$core yMax]] - 1.0)}]
  return [list $x $y]
}

proc place_clock_cell {inst x y} {
  lassign [free_point $x $y] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A buffer between the driver's net and the given loads, on a new net.
proc clock_buffer_ahead {name master loads x y} {
  set block [ord::get_db_block]
  set from [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # A net named like an instance reads no parasitics from SPEF (STA-1652).
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  place_clock_cell $inst $x $y
  return $inst
}

# Repeaters on the L-shaped path (vertical first) from a driver to one load, every `step` um.
proc repeat_wire {name master driver_xy load step} {
  lassign $driver_xy x0 y0
  lassign [iterm_centre $load] x1 y1
  set x1 [microns $x1]
  set y1 [microns $y1]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  set repeaters {}
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {$length * $index / ($count + 1)}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set repeater [clock_buffer_ahead ${name}_$index $master [list $load] $x $y]
    set load [$repeater findITerm A]
    lappend repeaters $repeater
  }
  return $repeaters
}

# The top of one tree: hub at the centre of the sinks, a tap per region.
proc build_tree_top {tree tree_net region_count group_count} {
  set master BUFx16f_ASAP7_75t_SL
  set sinks {}
  set points {}
  foreach iterm [net_loads $tree_net] {
    if {[register_clock $iterm]} {
      lappend sinks $iterm
      lassign [iterm_centre $iterm] x y
      lappend points [list [microns $x] [microns $y]]
    }
  }
  set members [sink_regions $points $region_count]

  set tap_nets {}
  set taps {}
  set tap_points {}
  for {set region 0} {$region < $region_count} {incr region} {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks point $points member $members {
      if {$member == $region} {
        lappend loads $iterm
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set tap [clock_buffer_ahead ${tree}_clock_tap_$region $master $loads $x $y]
    lappend taps $tap
    lappend tap_nets [[[$tap findITerm Y] getNet] getName]
    lappend tap_points [list $x $y [llength $loads]]
    utl::info FLW 761 [format "%s tap %d: %d sinks, centre (%.1f, %.1f) um" $tree $region \
      [llength $loads] $x $y]
  }

  # Sub-hubs at the sink-weighted centres of groups of neighbouring regions, so that every region
  # lies the same number of levels below the hub and no wire of the top is long.
  set drivers $taps
  set driver_points $tap_points
  if {$group_count > 1} {
    set members [sink_regions [lmap point $tap_points {lrange $point 0 1}] $group_count]
    set drivers {}
    set driver_points {}
    for {set group 0} {$group < $group_count} {incr group} {
      set loads {}
      set sum_x 0.0
      set sum_y 0.0
      set number 0
      foreach tap $taps point $tap_points member $members {
        if {$member == $group} {
          lassign $point x y count
          lappend loads [$tap findITerm A]
          set sum_x [expr {$sum_x + $x * $count}]
          set sum_y [expr {$sum_y + $y * $count}]
          incr number $count
        }
      }
      if {![llength $loads]} {
        continue
      }
      set x [expr {$sum_x / $number}]
      set y [expr {$sum_y / $number}]
      lappend drivers [clock_buffer_ahead ${tree}_clock_subhub_$group $master $loads $x $y]
      lappend driver_points [list $x $y $number]
      utl::info FLW 766 [format "%s sub-hub %d: %d regions, %d sinks, at (%.1f, %.1f) um" $tree \
        $group [llength $loads] $number $x $y]
    }
  }

  # BRANCHES
  # The root stands at the south edge, so a central hub would send the south regions' clock up and
  # back down. Instead each sub-hub gets a branch buffer of its own beside the root, whose wire
  # runs straight to it with repeaters every 100 um. The branches differ in length, and the taps'
  # delay buffers make up the difference after the tree is built.
  set root [$tree_net getFirstOutput]
  lassign [iterm_centre $root] root_x root_y
  set root_xy [list [microns $root_x] [microns $root_y]]
  set index 0
  foreach driver $drivers {
    lassign $root_xy x y
    set branch [clock_buffer_ahead ${tree}_clock_branch_$index $master [list [$driver findITerm A]] \
      $x [expr {$y + 1.0}]]
    lassign [$branch getLocation] branch_x branch_y
    set repeaters [repeat_wire ${tree}_clock_branch_${index}_repeater $master \
      [list [microns $branch_x] [microns $branch_y]] [$driver findITerm A] 100.0]
    utl::info FLW 767 [format "%s branch %d to %s: %d repeaters" $tree $index [$driver getName] \
      [llength $repeaters]]
    if {$driver ni $taps} {
      lassign [$driver getLocation] x y
      foreach load [net_loads [[$driver findITerm Y] getNet]] {
        repeat_wire [[$load getInst] getName]_feed $master [list [microns $x] [microns $y]] $load 100.0
      }
    }
    incr index
  }
  set ::tree_taps($tree) $taps
  return $tap_nets
}

# After the tree: delay ahead of early taps, so that every region's arrival window has the same
# middle as the latest one. Buffers are added only, in two passes, the second with the delay that
# the first one measured.
proc tap_window {tap} {
  set early Inf
  set late -Inf
  foreach load [loads_through_buffers [[$tap findITerm Y] getNet]] {
    set iterm [lindex $load 0]
    if {![register_clock $iterm]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# The builder puts its own first buffer a few microns from each tap, so the tap is taken out and
# the hub drives that buffer. The builder's buffer then stands for the region.
proc bypass_taps {tree} {
  set block [ord::get_db_block]
  set ::tree_taps($tree) {}
  foreach inst [$block getInsts] {
    if {![regexp "^${tree}_clock_tap_\\d+\$" [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads [net_loads $output]
    if {[llength $loads] != 1 || ![clock_buffer [[lindex $loads 0] getInst]]} {
      lappend ::tree_taps($tree) $inst
      continue
    }
    set input [[$inst findITerm A] getNet]
    set load [lindex $loads 0]
    $load disconnect
    $load connect $input
    utl::info FLW 765 "[$inst getName] taken out, [[$load getInst] getName] on [$input getName]"
    lappend ::tree_taps($tree) [$load getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

proc balance_taps {tree master step_guess} {
  set step $step_guess
  set ::tree_delay_taps($tree) {}
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set middles {}
    foreach tap $::tree_taps($tree) {
      lassign [tap_window $tap] early late
      lappend middles [expr {($early + $late) / 2}]
      utl::info FLW 762 [format "%s pass %d, %s: sinks at %.1f to %.1f ps" $tree $pass \
        [$tap getName] $early $late]
    }
    set target [tcl::mathfunc::max {*}$middles]
    set added 0
    foreach tap $::tree_taps($tree) middle $middles {
      set count [expr {int(floor(($target - $middle) / $step + 0.3))}]
      if {$count < 1} {
        continue
      }
      lassign [$tap getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name [$tap getName]_delay_${pass}_$index
        clock_buffer_ahead $name $master [list [$tap findITerm A]] [microns $x] [microns $y]
      }
      incr added $count
      lappend ::tree_delay_taps($tree) [list $tap $middle $count]
    }
    utl::info FLW 763 "$tree pass $pass: $added delay buffers of $master"
    if {!$added} {
      break
    }
    if {$pass == 1} {
      # The delay that one buffer gave, from the taps that got buffers.
      estimate_parasitics -placement
      set gains {}
      foreach entry $::tree_delay_taps($tree) {
        lassign $entry tap before count
        lassign [tap_window $tap] early late
        lappend gains [expr {(($early + $late) / 2 - $before) / $count}]
      }
      set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
      utl::info FLW 764 [format "%s: %.1f ps a delay buffer" $tree $step]
      set ::tree_delay_taps($tree) {}
    }
  }
}
