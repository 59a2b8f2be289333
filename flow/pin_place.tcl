source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

global track_offset track_pitch
set pin_pitch 0.192                    ;# four tracks on M4 and M5
set track_offset 0.012                 ;# M4 and M5 tracks, from the die origin
set track_pitch 0.048

proc on_track {value} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

# Pins of one side, from the given start going along the edge at the given step.
proc place_side {names side start step} {
  global die_ux die_uy
  set layer [expr {$side in {north south} ? "M5" : "M4"}]
  set position $start
  foreach name $names {
    set along [on_track $position]
    set location [dict get [list \
      north [list $along $die_uy] south [list $along 0] \
      east [list $die_ux $along] west [list 0 $along]] $side]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

# NORTH: AXI
# West of the chroma banks, running west from the centre channel over the return buffer, with
# the read data nearest the register files.
set axi [pin_group axi $port_names]
place_side $axi north [expr {$centre_x - $pin_channel / 2 - 2.0}] -$pin_pitch

# EAST: PIXEL STREAM
# Centred on the free band between the two macro rows, where the upsampler and output sit.
set middle_y [expr {($south_y + $bank_height + $north_y) / 2}]
set pixel [pin_group pixel $port_names]
place_side $pixel east [expr {$middle_y - [llength $pixel] * $pin_pitch / 2}] $pin_pitch

# WEST: APB
set apb [pin_group apb $port_names]
place_side $apb west [expr {$middle_y - [llength $apb] * $pin_pitch / 2}] $pin_pitch

# SOUTH: CLOCKS, RESETS AND TEST
# Clocks sit at the foot of the middle channel with the switch and test muxes right above them,
# 2 um apart, with resets and test controls beside them. Scan pins take the outer channels.
set clocks [pin_group clocks $port_names]
place_side $clocks south [expr {$centre_x - 4.0}] 2.0
place_side [pin_group resets $port_names] south [expr {$centre_x - 6.0}] -1.0
place_side [pin_group test $port_names] south [expr {$centre_x + 6.0}] 1.0

set west_channel [expr {([lindex $luma_x 0] + $bank_width + [lindex $luma_x 1]) / 2}]
set east_channel [expr {([lindex $luma_x 4] + $bank_width + [lindex $luma_x 5]) / 2}]
set scan_in [pin_group scan_in $port_names]
set scan_out [pin_group scan_out $port_names]
place_side $scan_in south [expr {$west_channel - [llength $scan_in] * $pin_pitch / 2}] $pin_pitch
place_side $scan_out south [expr {$east_channel - [llength $scan_out] * $pin_pitch / 2}] $pin_pitch

# Every port must have been given a side above.
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 701 "ports without a side: $unplaced"
}
