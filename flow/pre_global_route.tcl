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
