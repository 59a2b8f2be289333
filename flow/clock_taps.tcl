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

# BRANCH PATHS
# r08's branch to the east channel ran straight over a luma bank pair on the placement, and the
# router took it round the pair instead (78 um placed, about 180 um routed, 104 ps). A branch now
# runs only where cells stand: the shortest of the L and Z shapes from driver to load that crosses
# no macro or its halo, so that each repeater stands on its own wire's path.
proc macro_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
      [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
  }
  return $boxes
}

# Whether an upright or level segment runs through the inside of any box.
proc segment_blocked {x0 y0 x1 y1 boxes} {
  set lx [expr {min($x0, $x1)}]
  set ux [expr {max($x0, $x1)}]
  set ly [expr {min($y0, $y1)}]
  set uy [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$ux > $bx0 && $lx < $bx1 && $uy > $by0 && $ly < $by1} {
      return 1
    }
  }
  return 0
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc branch_path {x0 y0 x1 y1} {
  set margin 4.0
  set boxes [macro_boxes [expr {$margin - 0.5}]]
  set candidates [list [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]] \
    [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]]
  foreach box [macro_boxes $margin] {
    lassign $box bx0 by0 bx1 by1
    foreach y [list $by0 $by1] {
      lappend candidates [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
    }
    foreach x [list $bx0 $bx1] {
      lappend candidates [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] \
    [microns [$core yMax]]]
  set best ""
  foreach points $candidates {
    set blocked 0
    foreach point $points {
      lassign $point x y
      lassign $core_box cx0 cy0 cx1 cy1
      if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
        set blocked 1
      }
    }
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      if {[segment_blocked {*}$a {*}$b $boxes]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set length [path_length $points]
    if {$best eq "" || $length < $best_length - 0.01} {
      set best $points
      set best_length $length
    }
  }
  if {$best eq ""} {
    set best [lindex $candidates 0]
  }
  return $best
}

proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $b eq [lindex $points end]} {
      set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

# Repeaters every `step` um along the branch path from a driver to one load.
proc repeat_wire {name master driver_xy load step} {
  lassign $driver_xy x0 y0
  lassign [iterm_centre $load] x1 y1
  set points [branch_path $x0 $y0 [microns $x1] [microns $y1]]
  set length [path_length $points]
  set count [expr {int(ceil($length / $step)) - 1}]
  utl::info FLW 771 [format "%s: %.1f um through %s" $name $length \
    [join [lmap point $points {format "(%.1f, %.1f)" {*}$point}] " "]]
  set repeaters {}
  for {set index $count} {$index >= 1} {incr index -1} {
    lassign [point_along $points [expr {$length * $index / ($count + 1)}]] x y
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
  # runs along its branch path (see BRANCH PATHS) with repeaters every 100 um. The branches differ in length, and the taps'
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

# BALANCE AFTER GLOBAL ROUTING
# The tree stage balances the regions on the placement estimate with every clock wire on M5. The
# router's detours and layers change that: r08's east-channel regions, early on the estimate and
# given seven delay buffers each, ended 90 ps late once routed. After global routing the regions
# are measured again with global-route parasitics, with the tree stage's delay buffers taken out,
# and early regions get delay buffers again until their latest sinks line up with the latest
# region's. Lining up the window middles instead put the widest regions' late ends 10 to 28 ps
# past the target (r10: 373.3 ps at the latest sink, against 360.6 ps for the latest region end
# that no delay buffer can move).
proc region_taps {tree} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkbuf_0_${tree}_clock_tap_\\d+_out\$" [$inst getName]] ||
        [regexp "^${tree}_clock_tap_\\d+\$" [$inst getName]]} {
      lappend taps $inst
    }
  }
  return $taps
}

# The delay buffers right ahead of a tap, nearest first.
proc tap_delays {tap} {
  set delays {}
  set iterm [$tap findITerm A]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *_delay_* [[$driver getInst] getName]]} {
      break
    }
    lappend delays [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $delays
}

# All delay buffers ahead of a tree's taps are taken out after global routing, so that each
# region's latest sink is its floor as routed. Estimating the floor instead as the latest sink
# less the delay buffers' own delays read up to 10 ps early: without its delay buffers a feed
# drives the region's BUFx16f directly, which is slower (r15).
proc strip_tap_delays {tree} {
  set removed 0
  foreach tap [region_taps $tree] {
    foreach delay [tap_delays $tap] {
      remove_clock_buffer $delay
      incr removed
    }
  }
  utl::info FLW 769 "$tree after global route: $removed delay buffers taken out"
}

# Delay buffers ahead of the regions that arrive before the latest one, in two passes. The first
# adds one buffer fewer than the tree stage's step asks for, the second fills up with the step
# that each region's own first-pass buffers gave as routed. A long chain's buffers give more than
# the tree stage's step (r17: nine at 15.3 ps each, 12 ps past the target), and a pass only adds.
proc balance_routed {tree master pass} {
  set taps [region_taps $tree]
  if {![llength $taps]} {
    utl::error FLW 772 "no region taps of the $tree tree"
  }
  set lates {}
  foreach tap $taps {
    set late [lindex [tap_window $tap] 1]
    if {$late eq "-Inf"} {
      utl::error FLW 779 "no clock arrival below [$tap getName]"
    }
    lappend lates $late
  }
  set steps [dict create]
  if {$pass == 1} {
    set ::balance_target($tree) [tcl::mathfunc::max {*}$lates]
    set step 14.0
  } else {
    set gains {}
    foreach tap $taps late $lates {
      set entry [lsearch -inline -index 0 $::balance_added($tree) [$tap getName]]
      if {$entry ne ""} {
        lassign $entry name before count
        set gain [expr {max(5.0, ($late - $before) / $count)}]
        dict set steps $name $gain
        lappend gains $gain
      }
    }
    if {![llength $gains]} {
      return 0
    }
    set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
  }
  set target $::balance_target($tree)
  utl::info FLW 773 [format "%s after global route, pass %d: latest sink %.1f ps, %.1f ps a delay buffer" \
    $tree $pass $target $step]
  set ::balance_added($tree) {}
  set added 0
  foreach tap $taps late $lates {
    set tap_step $step
    if {[dict exists $steps [$tap getName]]} {
      set tap_step [dict get $steps [$tap getName]]
    }
    set count [expr {int(floor(($target - $late) / $tap_step + 0.1))}]
    if {$pass == 1 && $count >= 2} {
      incr count -1
    }
    utl::info FLW 768 [format "%s %s pass %d: latest sink %.1f ps, %+d" $tree [$tap getName] $pass \
      $late [expr {max(0, $count)}]]
    if {$count < 1} {
      continue
    }
    lassign [$tap getLocation] x y
    set first [llength [tap_delays $tap]]
    for {set index 0} {$index < $count} {incr index} {
      clock_buffer_ahead [$tap getName]_delay_${pass}_[expr {$first + $index}] $master \
        [list [$tap findITerm A]] [microns $x] [microns $y]
    }
    lappend ::balance_added($tree) [list [$tap getName] $late $count]
    incr added $count
  }
  utl::info FLW 769 "$tree after global route, pass $pass: $added delay buffers added"
  return $added
}

# HUB CHOICE BY TIMING
# Where a group's sub-hub stands decides how far its branch runs and how far the feeds come back.
# At the sink-weighted centre, r11's north-west branch ran 88 um past its latest region and the
# feed came back 45 um (76 ps of the latest core sink's 362.9 ps). At the corner of the taps
# nearest the root, r12's north-west group ended 19 ps earlier and its south-west group 35 ps
# later (one more repeater stage and a heavier hub), and a cost in stages and microns ranked the
# two wrongly. So the hub is chosen by timing once the regions' trees are built, and only where
# it sets the tree's latest sink: an earlier hub elsewhere would only take more delay buffers.
# The groups share no cell below the root, so each is timed alone.

proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [net_loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The branch buffer beside the root that drives a hub, through its repeaters.
proc hub_branch {tree hub} {
  set iterm [$hub findITerm A]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 775 "no branch buffer above [$hub getName]"
    }
    set inst [$driver getInst]
    if {[regexp "^${tree}_clock_branch_\\d+\$" [$inst getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

# The regions' first buffers below a hub, through its feeds.
proc hub_regions {hub} {
  set regions {}
  set nets [list [[$hub findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[string match *_feed_* [$inst getName]] || [string match *_delay_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend regions $inst
      }
    }
  }
  return $regions
}

# Rebuilds a group's top with its hub at (x, y): the repeaters of the branch and of the feeds are
# taken out and placed again along their new paths, every 100 um, as build_tree_top does.
proc build_group_top {tree hub x y} {
  set master BUFx16f_ASAP7_75t_SL
  set branch [hub_branch $tree $hub]
  while {[set driver [[[[$hub findITerm A] getNet] getFirstOutput] getInst]] ne $branch} {
    remove_clock_buffer $driver
  }
  set stripped 1
  while {$stripped} {
    set stripped 0
    foreach load [net_loads [[$hub findITerm Y] getNet]] {
      if {[string match *_feed_* [[$load getInst] getName]]} {
        remove_clock_buffer [$load getInst]
        set stripped 1
        break
      }
    }
  }
  $hub setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $hub setPlacementStatus PLACED
  lassign [$branch getLocation] branch_x branch_y
  repeat_wire [$branch getName]_repeater $master [list [microns $branch_x] [microns $branch_y]] \
    [$hub findITerm A] 100.0
  foreach load [net_loads [[$hub findITerm Y] getNet]] {
    set name [[$load getInst] getName]
    regexp {^clkbuf_0_(.*?)_out(_delay_.*)?$} $name -> name
    repeat_wire ${name}_feed $master [list $x $y] $load 100.0
  }
}

# The nearest point to (x, y) that lies inside the core and clear of every macro by the branch
# paths' margin. free_point alone can push a point from one bank into the next where two banks
# abut, or back into a macro row at the core's edge.
proc open_point {x y} {
  set margin 4.5
  set boxes [macro_boxes $margin]
  set core [[ord::get_db_block] getCoreArea]
  set lx [expr {[microns [$core xMin]] + 1.0}]
  set ly [expr {[microns [$core yMin]] + 1.0}]
  set ux [expr {[microns [$core xMax]] - 3.0}]
  set uy [expr {[microns [$core yMax]] - 1.0}]
  for {set reach 0.0} {$reach <= 80.0} {set reach [expr {$reach + 1.0}]} {
    set found ""
    for {set step 0.0} {$step <= $reach} {set step [expr {$step + 1.0}]} {
      set rest [expr {$reach - $step}]
      foreach {dx dy} [list $step $rest -$step $rest $step -$rest -$step -$rest] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {$px < $lx || $px > $ux || $py < $ly || $py > $uy} {
          continue
        }
        if {![segment_blocked $px $py $px $py $boxes]} {
          set found [list $px $py]
          break
        }
      }
      if {$found ne ""} {
        return $found
      }
    }
  }
  utl::error FLW 778 [format "no open point within 80 um of (%.1f, %.1f) um" $x $y]
}

# The latest clock arrival at the registers and macros below each hub, on one placement estimate.
proc hub_latest {hubs} {
  estimate_parasitics -placement
  set result {}
  foreach hub $hubs {
    set late -Inf
    set count 0
    foreach load [loads_through_buffers [[$hub findITerm Y] getNet]] {
      set iterm [lindex $load 0]
      if {![register_clock $iterm]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [get_property [sta::find_pin $name] arrival_max_rise]
      if {$arrival eq ""} {
        utl::error FLW 779 "no clock arrival at $name"
      }
      set late [expr {max($late, $arrival)}]
      incr count
    }
    if {!$count} {
      utl::error FLW 779 "no register below [$hub getName]"
    }
    lappend result $late $count
  }
  return $result
}

proc tree_hubs {tree} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp "^${tree}_clock_subhub_\\d+\$" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc report_hubs {tree label} {
  set hubs [tree_hubs $tree]
  foreach hub $hubs {late count} [hub_latest $hubs] {
    lassign [$hub getLocation] x y
    utl::info FLW 776 [format "%s %s at (%.1f, %.1f) um: latest sink %.1f ps, %d sinks" \
      [$hub getName] $label [microns $x] [microns $y] $late $count]
  }
}

# Every group's present top is timed first. Starting from the latest, a group's candidates are the
# present place, the corner of its regions nearest the root and each region, each moved to an open
# point. The earliest stays if it beats the present place by more than 5 ps, and the target is then
# the latest sink that the chosen hubs give. Groups whose present top is already under the target
# keep it.
proc choose_hubs {tree} {
  set hubs [tree_hubs $tree]
  set root [[[hub_branch $tree [lindex $hubs 0]] findITerm A] getNet]
  lassign [iterm_centre [$root getFirstOutput]] root_x root_y
  set root_x [microns $root_x]
  set root_y [microns $root_y]

  set order {}
  foreach hub $hubs {late count} [hub_latest $hubs] {
    utl::info FLW 776 [format "%s as built: latest sink %.1f ps, %d sinks" [$hub getName] $late $count]
    lappend order [list $hub $late]
  }
  set target -Inf
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry hub present_late
    if {$present_late <= $target} {
      break
    }
    lassign [$hub getLocation] x y
    set present [list [microns $x] [microns $y]]
    set xs {}
    set ys {}
    foreach region [hub_regions $hub] {
      lassign [iterm_centre [$region findITerm A]] x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
    set candidates [list $present \
      [list [expr {min(max($root_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
        [expr {min(max($root_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]]
    foreach x $xs y $ys {
      lappend candidates [list $x $y]
    }
    set points {}
    foreach candidate $candidates {
      set point [open_point {*}$candidate]
      set near 0
      foreach other $points {
        if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) < 5.0} {
          set near 1
        }
      }
      if {!$near} {
        lappend points $point
      }
    }
    set lates {}
    foreach point $points {
      build_group_top $tree $hub {*}$point
      lassign [hub_latest [list $hub]] late count
      utl::info FLW 776 [format "%s at (%.1f, %.1f) um: latest sink %.1f ps, %d sinks" \
        [$hub getName] {*}$point $late $count]
      lappend lates $late
    }
    set best 0
    for {set index 1} {$index < [llength $lates]} {incr index} {
      set margin [expr {$best == 0 ? 5.0 : 0.0}]
      if {[lindex $lates $index] < [lindex $lates $best] - $margin} {
        set best $index
      }
    }
    set best_point [lindex $points $best]
    set best_late [lindex $lates $best]
    if {$best != [llength $points] - 1} {
      build_group_top $tree $hub {*}$best_point
    }
    set target [expr {max($target, $best_late)}]
    utl::info FLW 777 [format "%s: hub at (%.1f, %.1f) um, latest sink %.1f ps; target %.1f ps" \
      [$hub getName] {*}$best_point $best_late $target]
  }
}

# HUB CHOICE AFTER GLOBAL ROUTING
# The tree stage's estimate missed the routed regions by -15 to +19 ps (r11, M5 against the
# global route on M6 and M7), enough to pick the wrong hub. After global routing the choice is
# made again with the router's parasitics, before the balance and with the delay buffers taken
# out, on each group's floor: the latest sink of its regions. Candidates are
# built and routed incrementally as in the tree stage and timed the same way.
proc hub_floors {hubs} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set result {}
  foreach hub $hubs {
    set floor -Inf
    foreach region [hub_regions $hub] {
      set late [lindex [tap_window $region] 1]
      if {$late eq "-Inf"} {
        utl::error FLW 779 "no clock arrival below [$region getName]"
      }
      set floor [expr {max($floor, $late)}]
    }
    lappend result $floor
  }
  return $result
}

proc choose_hubs_routed {tree} {
  set hubs [tree_hubs $tree]
  set root [[[hub_branch $tree [lindex $hubs 0]] findITerm A] getNet]
  lassign [iterm_centre [$root getFirstOutput]] root_x root_y
  set root_x [microns $root_x]
  set root_y [microns $root_y]

  set order {}
  foreach hub $hubs floor [hub_floors $hubs] {
    lassign [$hub getLocation] x y
    utl::info FLW 780 [format "%s after global route at (%.1f, %.1f) um: floor %.1f ps" \
      [$hub getName] [microns $x] [microns $y] $floor]
    lappend order [list $hub $floor]
  }
  set target -Inf
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry hub present_floor
    if {$present_floor <= $target} {
      break
    }
    lassign [$hub getLocation] x y
    set present [list [microns $x] [microns $y]]
    set xs {}
    set ys {}
    foreach region [hub_regions $hub] {
      lassign [iterm_centre [$region findITerm A]] x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
    set candidates [list \
      [list [expr {min(max($root_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
        [expr {min(max($root_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]]
    foreach x $xs y $ys {
      lappend candidates [list $x $y]
    }
    set points [list $present]
    foreach candidate $candidates {
      set point [open_point {*}$candidate]
      set near 0
      foreach other $points {
        if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) < 5.0} {
          set near 1
        }
      }
      if {!$near} {
        lappend points $point
      }
    }
    # The present top is routed already and is timed as it stands.
    set floors [list $present_floor]
    foreach point [lrange $points 1 end] {
      global_route -start_incremental
      build_group_top $tree $hub {*}$point
      global_route -end_incremental
      set floor [lindex [hub_floors [list $hub]] 0]
      utl::info FLW 780 [format "%s after global route at (%.1f, %.1f) um: floor %.1f ps" \
        [$hub getName] {*}$point $floor]
      lappend floors $floor
    }
    set best 0
    for {set index 1} {$index < [llength $floors]} {incr index} {
      set margin [expr {$best == 0 ? 3.0 : 0.0}]
      if {[lindex $floors $index] < [lindex $floors $best] - $margin} {
        set best $index
      }
    }
    if {$best != [llength $points] - 1} {
      global_route -start_incremental
      build_group_top $tree $hub {*}[lindex $points $best]
      global_route -end_incremental
    }
    # The rebuilt top has no parasitics until the next estimate.
    set floor [lindex [hub_floors [list $hub]] 0]
    set target [expr {max($target, $floor)}]
    utl::info FLW 781 [format "%s after global route: hub at (%.1f, %.1f) um, floor %.1f ps; target %.1f ps" \
      [$hub getName] {*}[lindex $points $best] $floor $target]
  }
}
