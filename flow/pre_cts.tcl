source [file join [file dirname [info script]] clock_nets.tcl]

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5 (19 ohm/um) and above.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set roots [clock_tree_roots]

# CLOCK STRUCTURE AT THE PINS
# The switch and the test muxes go to the foot of the macro channel above the clock pins, so that
# both legs of the switch stay short and alike and the trunk starts at the root. Every cell of a
# wrapper that holds a clock OR or its ICG legs is moved, flops and ties included.
set wrappers {}
dict for {tree root} $roots {
  set clock_or [[$root getFirstOutput] getInst]
  set wrapper [lindex [split [$clock_or getName] .] 0]
  if {$wrapper ni $wrappers} {
    lappend wrappers $wrapper
  }
}

set pin_x {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set pin_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]

# The channel is the gap in the south macro row that lies over the clock pins.
set core [$block getCoreArea]
set channel_lx [$core xMin]
set channel_ux [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + [ord::microns_to_dbu 1.0]} {
    continue
  }
  if {[$box xMax] <= $pin_x && [$box xMax] > $channel_lx} {
    set channel_lx [$box xMax]
  }
  if {[$box xMin] >= $pin_x && [$box xMin] < $channel_ux} {
    set channel_ux [$box xMin]
  }
}
set target_x [expr {($channel_lx + $channel_ux) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set target_y [expr {[$core yMin] + 2 * $row_height}]

set moved {}
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] .] 0] in $wrappers && ![[$inst getMaster] isBlock]} {
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
}
utl::info FLW 731 "clock structure: [llength $moved] cells of [join $wrappers {, }] placed at\
  ([ord::dbu_to_microns $target_x], [ord::dbu_to_microns $target_y]) um"

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked them far from the registers
# that feed them. Their clock pins leave the roots here and join leaf nets of the register tree
# after the tree is built.
global macro_clock_pins
set macro_clock_pins {}
dict for {tree root} $roots {
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins [list $tree $iterm]
      $iterm disconnect
    }
  }
}
utl::info FLW 732 "[llength $macro_clock_pins] macro clock pins held out of the tree"

# ROOT BUFFERS
# The builder puts its first buffer in the middle of the sinks, so a clock OR alone would drive
# the whole trunk up from the pins (128 ps of slew at the core's first buffer). Each OR drives a
# strong root buffer held beside it, and the tree is built from that buffer's net.
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tree_roots {}
dict for {tree root} $roots {
  set clock_or [[$root getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block $root_master ${tree}_root_buffer]
  set tree_net [odb::dbNet_create $block ${tree}_clock_root]
  foreach iterm [net_loads $root] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $tree_net
  lassign [$clock_or getLocation] x y
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus PLACED
  lappend moved $buffer
  dict set tree_roots $tree $tree_net
}

# TREE TOPS
# The core and fab trees start from taps of our own (flow/clock_taps.tcl); the apb tree is small
# and left to the builder.
source [file join [file dirname [info script]] clock_taps.tcl]
set tree_nets {}
foreach {tree regions groups} {core 16 6 fab 8 2} {
  lappend tree_nets {*}[build_tree_top $tree [dict get $tree_roots $tree] $regions $groups]
}
lappend tree_nets [[dict get $tree_roots apb] getName]

# CLOCK PORT BUFFERS
# Every clock port drives one buffer at its pin, ahead of the switch and test-mux flops and the ICG
# legs. clk_disp and clk_lp get the same cell, so the two functional legs stay alike.
foreach port {clk_disp clk_lp clk_fab clk_apb clk_test} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[microns [$core yMin]] + 1.0}]
  set loads [net_loads [$bterm getNet]]
  set buffer [clock_buffer_ahead ${port}_buffer BUFx6f_ASAP7_75t_SL $loads $x $y]
  lappend moved $buffer
}

detailed_placement
foreach inst $moved {
  $inst setPlacementStatus FIRM
}

# TREES TO BUILD
# Only the three roots get a tree. Left to itself the builder also buffers the source clocks and
# delays the switch flops by the whole core latency to balance them against the tree behind the
# ICG, which breaks the enable timing of the switch's own gates. The source nets stay a few
# microns long at the pins.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $tree_nets]
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_EXTRA_ARGS)
}
