proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results [setting FLOW_RESULTS build/flow/results/asap7/munia_pfe/base]
set settings_file [setting FLOW_SETTINGS build/flow/objects/asap7/munia_pfe/base/vars.tcl]
set floorplan_odb $results/2_1_floorplan.odb
set placed_odb [setting PLACED_ODB $results/3_place.odb]

set passed 0
set failed 0
proc judge {name condition {detail ""}} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# FLOW SETTINGS
# CHECK_PERTURB=NAME=VALUE checks a copy of the settings with one value changed, which must fail.
if {[info exists ::env(CHECK_PERTURB)]} {
  lassign [split $::env(CHECK_PERTURB) =] name value
  set copy build/flow/check/[file tail $settings_file]
  file mkdir [file dirname $copy]
  set channel [open $settings_file]
  set text [read $channel]
  close $channel
  if {![regsub -all -line "^set env\\($name\\) .*$" $text "set env($name) \"$value\"" text]} {
    error "$name is not among the flow settings"
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  set settings_file $copy
  puts "checking a copy of the flow settings with $name = $value"
}
source $settings_file

judge "signal layers end at M7" {$env(MAX_ROUTING_LAYER) eq "M7"} "MAX_ROUTING_LAYER is $env(MAX_ROUTING_LAYER)"
judge "signal layers start at M1 or M2" {$env(MIN_ROUTING_LAYER) in {M1 M2}} "MIN_ROUTING_LAYER is $env(MIN_ROUTING_LAYER)"
judge "rows keep 2 um clear of macros" {$env(MACRO_ROWS_HALO_X) >= 2 && $env(MACRO_ROWS_HALO_Y) >= 2} \
  "MACRO_ROWS_HALO is $env(MACRO_ROWS_HALO_X) by $env(MACRO_ROWS_HALO_Y) um"
judge "16 scan chains" {$env(SCAN_CHAINS) == 16} "SCAN_CHAINS is $env(SCAN_CHAINS)"
set halo_x $env(MACRO_ROWS_HALO_X)
set halo_y $env(MACRO_ROWS_HALO_Y)
set excluded $env(SCAN_EXCLUDE)

proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return $db
}

# UTILIZATION AT THE FLOORPLAN
# Standard cells as synthesized, after ABC's buffers are gone, with the macros, over the core.
set db [load $floorplan_odb]
set block [[$db getChip] getBlock]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
judge "utilization 54% at the floorplan" {abs($utilization - 54.0) <= 0.5} [format "%.2f%%" $utilization]
odb::dbDatabase_destroy $db

# OUTLINE
set db [load $placed_odb]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge "outline 1.2:1, long sides north and south" {abs($aspect - 1.2) <= 0.01} [format "%.3f:1" $aspect]

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [expr {max(1, int(round([$tech getManufacturingGrid] * $dbu / 1000.0)))}]

# MACROS
set macros {}
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      lappend banks $inst
    } else {
      lappend regfiles $inst
    }
  }
}
judge "9 SRAM banks and 4 register files" {[llength $banks] == 9 && [llength $regfiles] == 4} \
  "[llength $banks] banks, [llength $regfiles] register files"

proc box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set wrong {}
foreach inst $macros {
  lassign [box $inst] lx ly ux uy
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name not fixed"
  }
  if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
    lappend wrong "$name outside the core"
  }
  if {$lx % $grid || $ly % $grid} {
    lappend wrong "$name off the manufacturing grid"
  }
  if {($lx - [$core xMin]) % $site_width || ($ly - [$core yMin]) % $row_height} {
    lappend wrong "$name off the site and row grid"
  }
}
judge "macros fixed, inside the core, on the manufacturing and placement grids" {![llength $wrong]} [some $wrong]

# Macros south of the die centre face their clock pins north (N or FN), those north of it face
# them south (FS or S).
set wrong {}
foreach inst $macros {
  lassign [box $inst] lx ly ux uy
  set orient [$inst getOrient]
  set south [expr {$ly + $uy < 2 * $centre_y}]
  if {($south && $orient ni {R0 MY}) || (!$south && $orient ni {MX R180})} {
    lappend wrong "[$inst getName] $orient"
  }
}
judge "south row N/FN, north row FS/S" {![llength $wrong]} [some $wrong]

set wrong {}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} {
      continue
    }
    lassign [box $first] alx aly aux auy
    lassign [box $second] blx bly bux buy
    if {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy} {
      lappend wrong "[$first getName] and [$second getName]"
    }
  }
}
judge "macros do not overlap" {![llength $wrong]} [some $wrong]

# CHANNELS
# Along each side a macro either abuts its neighbour or the core edge (closer than a site, or
# than the halo and a row), or leaves a channel of at least 14 um. Its pins face a channel.
set min_channel [expr {14 * $dbu}]
proc gap {inst side} {
  global macros core
  lassign [box $inst] lx ly ux uy
  set gap [dict get [list west [expr {$lx - [$core xMin]}] east [expr {[$core xMax] - $ux}] \
    south [expr {$ly - [$core yMin]}] north [expr {[$core yMax] - $uy}]] $side]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box $other] olx oly oux ouy
    set beside [expr {$oly < $uy && $ly < $ouy}]
    set above [expr {$olx < $ux && $lx < $oux}]
    switch $side {
      west  { if {$beside && $oux <= $lx} { set gap [expr {min($gap, $lx - $oux)}] } }
      east  { if {$beside && $olx >= $ux} { set gap [expr {min($gap, $olx - $ux)}] } }
      south { if {$above && $ouy <= $ly} { set gap [expr {min($gap, $ly - $ouy)}] } }
      north { if {$above && $oly >= $uy} { set gap [expr {min($gap, $oly - $uy)}] } }
    }
  }
  return $gap
}

set wrong {}
set facing {}
foreach inst $macros {
  set pins [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
  foreach side {west east south north} {
    set gap [gap $inst $side]
    set flush [expr {$side in {west east} ? $site_width : int(($halo_y + 0.01) * $dbu) + $row_height}]
    if {$gap >= $flush && $gap < $min_channel} {
      lappend wrong "[$inst getName] $side [format %.2f [um $gap]] um"
    }
    if {$side eq $pins && $gap < $min_channel} {
      lappend facing "[$inst getName] $side [format %.2f [um $gap]] um"
    }
  }
}
judge "macros abut or leave channels of 14 um or more" {![llength $wrong]} [some $wrong]
judge "macro pins face a channel" {![llength $facing]} [some $facing]

# The luma banks line the south edge, and the middle channel of that row is on the centre line.
set south {}
set north {}
foreach inst $banks {
  lassign [box $inst] lx ly ux uy
  if {[string match -nocase *chroma* [$inst getName]]} {
    lappend north [list $lx $inst]
  } else {
    lappend south [list $lx $inst]
  }
}
set south [lsort -integer -index 0 $south]
set wrong {}
foreach pair $south {
  lassign [box [lindex $pair 1]] lx ly
  if {$ly - [$core yMin] >= $row_height} {
    lappend wrong "[[lindex $pair 1] getName] off the south edge"
  }
}
if {[llength $south] == 6} {
  set middle [expr {([lindex [box [lindex $south 2 1]] 2] + [lindex $south 3 0]) / 2}]
  if {abs($middle - $centre_x) > $dbu} {
    lappend wrong "middle channel centred [format %.2f [um [expr {$middle - $centre_x}]]] um off the centre line"
  }
} else {
  lappend wrong "[llength $south] luma banks"
}
judge "luma row on the south edge, middle channel on the centre line" {![llength $wrong]} [some $wrong]

set wrong {}
foreach pair $north {
  lassign [box [lindex $pair 1]] lx ly ux uy
  if {$lx < $centre_x || [$core yMax] - $uy >= int(($halo_y + 0.01) * $dbu) + $row_height} {
    lappend wrong "[[lindex $pair 1] getName] not on the north edge east of centre"
  }
}
foreach inst $regfiles {
  lassign [box $inst] lx ly ux uy
  if {$ly + $uy < 2 * $centre_y || abs(($lx + $ux) / 2 - $centre_x) > [$die dx] / 3} {
    lappend wrong "[$inst getName] not near the north centre"
  }
}
judge "chroma row north-east, register files north centre" {![llength $wrong]} [some $wrong]

# Each channel carries a soft blockage at its open end.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set area [$blockage getBBox]
    lappend soft [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
}
set wrong {}
foreach inst $macros {
  lassign [box $inst] lx ly ux uy
  set gap [gap $inst east]
  if {$gap < $min_channel || $ux + $gap >= [$core xMax]} {
    continue
  }
  set mouth [expr {$ly + $uy < 2 * $centre_y ? $uy : $ly}]
  set covered 0
  foreach area $soft {
    lassign $area blx bly bux buy
    if {$blx < $ux + $gap && $bux > $ux && $bly <= $mouth && $buy >= $mouth} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend wrong "channel east of [$inst getName]"
  }
}
judge "soft blockages at channel mouths" {![llength $wrong]} [some $wrong]

# Rows, and so standard cells, keep the halo around every macro.
set keep_out {}
foreach macro $macros {
  lassign [box $macro] lx ly ux uy
  set hx [expr {int($halo_x * $dbu)}]
  set hy [expr {int($halo_y * $dbu)}]
  lappend keep_out [list [expr {$lx - $hx}] [expr {$ly - $hy}] [expr {$ux + $hx}] [expr {$uy + $hy}] [$macro getName]]
}
set wrong {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lassign [box $inst] clx cly cux cuy
  foreach area $keep_out {
    lassign $area lx ly ux uy name
    if {$clx < $ux && $cux > $lx && $cly < $uy && $cuy > $ly} {
      lappend wrong "[$inst getName] by $name"
    }
  }
}
judge "no cell inside a macro halo" {![llength $wrong]} [some $wrong]

# PINS
# AXI north of the walker, west of the chroma banks; pixels east; APB west; clocks at the south
# centre; resets, test and scan south.
set chroma_west [$die xMax]
foreach pair $north {
  set chroma_west [expr {min($chroma_west, [lindex $pair 0])}]
}
set top_layer [[$tech findLayer M7] getRoutingLevel]
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend wrong "$name unplaced"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
    lappend layers "$name on [[$shape getTechLayer] getName]"
  }
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set side [lindex [lsort -integer -index 1 [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
  if {[string match m_axi_* $name]} {
    set ok [expr {$side eq "north" && $x < $chroma_west}]
  } elseif {[string match px_* $name]} {
    set ok [expr {$side eq "east"}]
  } elseif {[string match apb_* $name]} {
    set ok [expr {$side eq "west"}]
  } elseif {[string match clk_* $name]} {
    set ok [expr {$side eq "south" && abs($x - $centre_x) <= 10 * $dbu}]
  } elseif {[regexp {^(rst_|test_mode|scan_)} $name]} {
    set ok [expr {$side eq "south"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong "$name on the $side side"
  }
}
judge "pins on the side of their interface" {![llength $wrong]} [some $wrong]
judge "pins on M7 or below" {![llength $layers]} [some $layers]

# POWER
# VDD and VSS reach M8 and M9, the block's supply pins are on M9, and M5 straps with V4 cuts
# join every macro's M4 supply stripes.
set wrong {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend wrong "no $name"
    continue
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set found [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M8 M9} {
    if {![dict exists $found $layer]} {
      lappend wrong "$name has no $layer"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {"M9" ni $pin_layers} {
    lappend wrong "$name has no M9 pin"
  }
  foreach macro $macros {
    lassign [box $macro] lx ly ux uy
    set straps 0
    set cuts 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] >= $ux || [$shape xMax] <= $lx || [$shape yMin] >= $uy || [$shape yMax] <= $ly} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M4"} {
            incr cuts
          }
        } elseif {[[$shape getTechLayer] getName] eq "M5"} {
          incr straps
        }
      }
    }
    if {!$straps || !$cuts} {
      lappend wrong "$name reaches [$macro getName] with $straps M5 straps and $cuts V4 vias"
    }
  }
}
judge "supply mesh on M8 and M9, straps down to every macro" {![llength $wrong]} [some $wrong]

# SCAN CHAINS
# Traced from each scan_in pin through buffers, SI and QN to its scan_out pin. Every chain stays
# in one clock tree, found by tracing clock pins back through buffers and clock gates to the
# clock OR of the switch or of a test mux.
proc driver {net} {
  global drivers
  if {![dict exists $drivers $net]} {
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found $iterm
      }
    }
    dict set drivers $net $found
  }
  return [dict get $drivers $net]
}
set drivers {}

proc through {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

# The SI pins and ports that a net reaches directly or through buffers.
proc reach {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[through $iterm]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [list $pins $ports]
}

proc tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[string match OR* $master]} {
      return [$cell getName]
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return "none"
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
    if {[[$inst findITerm SE] getNet] ne "NULL"} {
      incr stitched
    }
  }
}

if {!$stitched} {
  judge "scan chains stitched" 0 "no SE pin is connected yet"
} else {
  set wrong {}
  set mixed {}
  set lengths {}
  for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set trees {}
    set length 0
    set last ""
    while {1} {
      lassign [reach $net] pins ports
      if {[llength $pins] != 1} {
        break
      }
      set inst [[lindex $pins 0] getInst]
      set name [$inst getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        lappend wrong "chain $index loops at $name"
        break
      }
      dict set scan_flops $name 1
      dict set trees [tree_of $inst] 1
      set last $name
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $pins] > 1} {
      lappend wrong "chain $index forks after '$last'"
    } elseif {"scan_out\[$index\]" ni $ports} {
      lappend wrong "chain $index ends after $length flops at '$last', not at scan_out\[$index\]"
    }
    if {[dict size $trees] > 1} {
      lappend mixed "chain $index on [join [dict keys $trees] { and }]"
    }
    lappend lengths $length
  }
  judge "16 chains from scan_in to scan_out" {![llength $wrong]} [some $wrong]
  judge "no chain crosses clock trees" {![llength $mixed]} [some $mixed]
  puts "chain lengths: $lengths"

  set missing [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]
  judge "every scan flop on a chain" {![llength $missing]} "[llength $missing] left out: [some $missing]"

  set wrong {}
  foreach name [dict keys $scan_flops] {
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        lappend wrong $name
      }
    }
  }
  judge "switch, mode select, reset and first synchronizer stages kept out" {![llength $wrong]} [some $wrong]

  set enable [[$block findBTerm scan_en] getNet]
  set wrong {}
  foreach name [dict keys $scan_flops] {
    set net [[[$block findInst $name] findITerm SE] getNet]
    for {set depth 0} {$depth < 50 && $net ne $enable && $net ne "NULL"} {incr depth} {
      set source [driver $net]
      if {$source eq "" || ![through $source]} {
        break
      }
      set net [[[$source getInst] findITerm A] getNet]
    }
    if {$net ne $enable} {
      lappend wrong $name
    }
  }
  judge "scan_en drives every SE pin" {![llength $wrong]} "[llength $wrong] SE pins elsewhere: [some $wrong]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
