# FLOORPLAN GEOMETRY
# Shared by the macro and pin placement so that pins line up with the channels they feed. ORFS
# sources its hooks inside a procedure, so the names that procedures read are global.
global block core_lx core_ly core_ux core_uy die_ux die_uy centre_x site_width row_height
global pin_channel min_channel
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {$die_ux / 2.0}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set pin_channel 20.0                   ;# between the pin edges of a macro pair
set min_channel 14.0                   ;# narrowest channel whose rows still get taps

# MACROS BY ROLE
# Banks are told apart by the rotation buffer that holds them, and ordered by their names.
set luma_banks {}
set chroma_banks {}
set regfiles {}
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named [list [$inst getName] $inst]
  }
}
foreach pair [lsort -dictionary -index 0 $named] {
  set inst [lindex $pair 1]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256"} {
    if {[string match -nocase *chroma* [$inst getName]]} {
      lappend chroma_banks $inst
    } else {
      lappend luma_banks $inst
    }
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend regfiles $inst
  }
}
if {[llength $luma_banks] != 6 || [llength $chroma_banks] != 3 || [llength $regfiles] != 4} {
  utl::error FLW 700 "expected 6 luma banks, 3 chroma banks and 4 register files, found\
    [llength $luma_banks], [llength $chroma_banks] and [llength $regfiles]"
}

set bank_master [[lindex $luma_banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [ord::dbu_to_microns [$regfile_master getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile_master getHeight]]

# Macro corners go on the site grid in x. In y they go on a row that also puts their M4 pins
# on the M4 tracks: every eighth row from the core edge upright, four rows off that mirrored.
proc snap_x {x {rounding round}} {
  global core_lx site_width
  set sites [tcl::mathfunc::$rounding [expr {($x - $core_lx) / $site_width + 1e-6}]]
  return [expr {$core_lx + $sites * $site_width}]
}

proc row_y {y mirrored} {
  global core_ly row_height
  set row [expr {int(floor(($y - $core_ly) / $row_height + 1e-6))}]
  set phase [expr {$mirrored ? 4 : 0}]
  while {($row - $phase) % 8 != 0} {
    incr row -1
  }
  return [expr {$core_ly + $row * $row_height}]
}

# SOUTH ROW: LUMA
# FN/N pairs face their pins across a channel and stand back to back. The middle channel sits on
# the die centre line, under the clock pins, and the outer banks are flush with the core edge.
set south_y [row_y $core_ly 0]
set luma_x [lrepeat 6 0]
lset luma_x 0 $core_lx
lset luma_x 2 [snap_x [expr {$centre_x - $pin_channel / 2 - $bank_width}] floor]
lset luma_x 1 [snap_x [expr {[lindex $luma_x 2] - $bank_width}] floor]
lset luma_x 3 [snap_x [expr {$centre_x + $pin_channel / 2}] ceil]
lset luma_x 4 [snap_x [expr {[lindex $luma_x 3] + $bank_width}] ceil]
lset luma_x 5 [snap_x [expr {$core_ux - $bank_width}] floor]
set luma_orient {MY R0 MY R0 MY R0}

# NORTH ROW: CHROMA AND RETURN BUFFER
# Chroma banks stand east of the centre line: C0 faces its pins west into the channel that
# continues the middle one, C1 and C2 face each other, and C2 is flush with the east edge.
# The register files sit just west of the centre line in two pairs, each facing its pins
# across a channel.
set north_y [row_y [expr {$core_uy - $bank_height}] 1]
set chroma_x [lrepeat 3 0]
lset chroma_x 0 [snap_x [expr {$centre_x + $pin_channel / 2}] ceil]
lset chroma_x 1 [snap_x [expr {[lindex $chroma_x 0] + $bank_width}] ceil]
lset chroma_x 2 [snap_x [expr {$core_ux - $bank_width}] floor]
set chroma_orient {MX R180 MX}

set regfile_y [row_y [expr {$core_uy - $regfile_height}] 1]
set regfile_x [lrepeat 4 0]
lset regfile_x 3 [snap_x [expr {$centre_x - $pin_channel / 2 - $regfile_width}] floor]
lset regfile_x 2 [snap_x [expr {[lindex $regfile_x 3] - $pin_channel - $regfile_width}] floor]
lset regfile_x 1 [snap_x [expr {[lindex $regfile_x 2] - $regfile_width}] floor]
lset regfile_x 0 [snap_x [expr {[lindex $regfile_x 1] - $pin_channel - $regfile_width}] floor]
set regfile_orient {R180 MX R180 MX}
