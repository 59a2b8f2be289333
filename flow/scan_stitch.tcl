# SCAN STITCH
# Chains are stitched by location after global placement, never across clock trees. SDFH has
# only QN, so every stage inverts and the chain file records how many stages each chain has.
global block
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc scan_flop {inst} {
  return [regexp {^SDF[HL]x\d_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_of {iterm} {
  return [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A port buffer beside the pin, as the flow gives every other port. Detailed placement
# legalizes it.
proc port_buffer {name} {
  global block port_buffer_master
  regsub -all {[][]} $name _ label
  set buffer [odb::dbInst_create $block $port_buffer_master "${label}port_buffer"]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that carries an input port's signal inside the block, behind its port buffer.
proc input_net {name} {
  global block
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [buffer_of [lindex $loads 0]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffer [port_buffer $name]
  regsub -all {[][]} $name _ label
  set inside [odb::dbNet_create $block "${label}buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inside
  return $inside
}

# scan_out is tied low in the RTL. The tie gives way to the chain's last QN, through the port
# buffer that the flow put on the port, or a new one.
proc drive_output {name source} {
  set net [port_net $name]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [buffer_of $iterm]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set buffer [port_buffer $name]
    [$buffer findITerm Y] connect $net
  } else {
    set tied [[$buffer findITerm A] getNet]
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    [$buffer findITerm A] disconnect
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  [$buffer findITerm A] connect $source
}

# TREES
# A flop belongs to the tree whose source clock reaches it besides clk_test.
set tree_clocks {core clk_disp fab clk_fab apb clk_apb}
set tree_flops [dict create core {} fab {} apb {}]
set sorted {}
dict for {tree clock} $tree_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[scan_flop $inst] && ![dict exists $sorted [$inst getName]]} {
      dict lappend tree_flops $tree $inst
      dict set sorted [$inst getName] $tree
    }
  }
}
set total [dict size $sorted]
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![dict exists $sorted [$inst getName]]} {
    utl::error FLW 720 "scan flop [$inst getName] is on no tree"
  }
}

# CHAINS PER TREE
# Shares follow the flop counts, with at least one chain in every tree that has flops.
set shares {}
set given 0
dict for {tree flops} $tree_flops {
  set share [expr {[llength $flops] ? max(1, int(floor($chain_count * [llength $flops] / double($total)))) : 0}]
  dict set shares $tree $share
  incr given $share
}
while {$given < $chain_count} {
  set widest ""
  dict for {tree flops} $tree_flops {
    set load [expr {[llength $flops] / double(max(1, [dict get $shares $tree]))}]
    if {$widest eq "" || $load > $widest_load} {
      set widest $tree
      set widest_load $load
    }
  }
  dict incr shares $widest
  incr given
}

# ORDER BY LOCATION
# Each tree is cut into vertical strips of equal flop count, one chain per strip. A chain runs
# north through the west half of its strip and back south through the east half, so that both
# of its ends lie near the scan pins on the south edge.
proc by_index {items index {order -increasing}} {
  set keyed {}
  foreach inst $items {
    lappend keyed [list [lindex [centre $inst] $index] $inst]
  }
  set result {}
  foreach pair [lsort -integer -index 0 $order $keyed] {
    lappend result [lindex $pair 1]
  }
  return $result
}

set chains {}
dict for {tree flops} $tree_flops {
  set share [dict get $shares $tree]
  set flops [by_index $flops 0]
  set count [llength $flops]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * $count / $share}]
    set last [expr {($strip + 1) * $count / $share - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set chain [concat [by_index [lrange $members 0 [expr {$half - 1}]] 1] \
                      [by_index [lrange $members $half end] 1 -decreasing]]
    lappend chains [list [lindex [centre [lindex $members 0]] 0] $tree $chain]
  }
}
set chains [lsort -integer -index 0 $chains]

# STITCH
global port_buffer_master
regexp {_ASAP7_75t_(\w+)$} [[[lindex [dict get $tree_flops core] 0] getMaster] getName] -> vt
set port_buffer_master [[ord::get_db] findMaster "BUFx4_ASAP7_75t_$vt"]
set enable [input_net scan_en]
set record [open $::env(SCAN_CHAIN_FILE) w]
set index 0
foreach entry $chains {
  lassign $entry -> tree chain
  set previous [input_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  drive_output "scan_out\[$index\]" $previous

  puts $record "chain $index tree $tree length [llength $chain] inversions [llength $chain]"
  foreach inst $chain {
    puts $record "  [$inst getName]"
  }
  incr index
}
close $record

utl::info FLW 721 "scan: $total flops in $index chains ([join [lmap {tree share} $shares {string cat $tree " " $share}] {, }])"
