source [file join [file dirname [info script]] plan.tcl]

# MACROS
foreach inst $luma_banks x $luma_x orient $luma_orient {
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $orient
}
foreach inst $chroma_banks x $chroma_x orient $chroma_orient {
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $orient
}
foreach inst $regfiles x $regfile_x orient $regfile_orient {
  place_macro -macro_name [$inst getName] -location [list $x $regfile_y] -orientation $orient
}

# CHANNEL MOUTHS
# The placer would crowd the open end of each channel, where every macro pin wire leaves it.
# A soft blockage there keeps the logic back but still admits buffers and the clock trunk.
set mouth_in 10.0
set mouth_out 5.0

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc channels {row} {
  global min_channel
  set found {}
  set placed {}
  foreach inst $row {
    lappend placed [list [lindex [macro_box $inst] 0] $inst]
  }
  set row {}
  foreach pair [lsort -real -index 0 $placed] {
    lappend row [lindex $pair 1]
  }
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lassign [macro_box $west] -> west_ly west_ux west_uy
    lassign [macro_box $east] east_lx east_ly -> east_uy
    if {$east_lx - $west_ux >= $min_channel} {
      lappend found [list $west_ux $east_lx [expr {max($west_ly, $east_ly)}] [expr {min($west_uy, $east_uy)}]]
    }
  }
  return $found
}

foreach channel [channels $luma_banks] {
  lassign $channel lx ux -> top
  create_blockage -region [list $lx [expr {$top - $mouth_in}] $ux [expr {$top + $mouth_out}]] -soft
}
foreach channel [channels [concat $regfiles $chroma_banks]] {
  lassign $channel lx ux bottom
  create_blockage -region [list $lx [expr {$bottom - $mouth_out}] $ux [expr {$bottom + $mouth_in}]] -soft
}
