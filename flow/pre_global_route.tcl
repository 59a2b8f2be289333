# HOLD BUFFERS
# The global-route repair bars DONT_USE_CELLS again after this hook, and the platform's *xp* takes
# the hold buffers HB1xp67 to HB4xp67 with it. The patterns are expanded here to the cells they
# name, less those four, as after the tree.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {![string match HB*xp67_ASAP7_75t_* $name]} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]

# LEGALIZER REACH
# Repair after global routing can drop a buffer at a long wire's midpoint over a macro, 42 um from
# the nearest row and beyond the legalizer's default reach of 100 rows (DPL-0036). Every
# legalization from here on searches up to 100 um.
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement 100
    }
    ::detailed_placement_stock {*}$args
  }
}

# CLOCK LAYERS
# Branch paths run up to 300 um, and M6 and M7 carry about 40% less resistance per micron than
# M4 and M5. Clock nets are routed on M6 and M7 only (r10 at global route: core 306.9 to
# 373.3 ps and clk_fab 308.8 to 331.9 ps after the balance, against 318.4 to 380.5 and 325.4
# to 350.9 on M4 to M7; 0 overflow, 4.9% more wire).
set_routing_layers -clock M6-M7

# CLOCK ROOT SPACING
# The tree builder gives its 27 root nets double spacing. With every clock net held to M6 and M7,
# the router then stalled in the central channel at 76 overflows after 30 extra iterations, on the
# 140 um apb_clock_root (r11). Without the rule the same database routed with no overflow.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
