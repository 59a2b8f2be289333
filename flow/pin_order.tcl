# PIN ORDER
# Each group gives its side, the direction in which its pins follow one another along the edge,
# and name patterns. Names of one pattern run in dictionary order (bus bits ascending), and the
# patterns run in the order given. The pin placement and the hand-off views both read this table.
global pin_groups
set pin_groups {
  axi      north westward  {m_axi_r* m_axi_ar*}
  pixel    east  northward {px_*}
  apb      west  northward {apb_*}
  clocks   south eastward  {clk_test clk_lp clk_disp clk_fab clk_apb}
  resets   south westward  {rst_apb_n rst_fab_n rst_core_n}
  test     south eastward  {test_mode scan_en}
  scan_in  south eastward  {scan_in*}
  scan_out south eastward  {scan_out*}
}

# The names of one group, in order, out of the given port names.
proc pin_group {group names} {
  global pin_groups
  set ordered {}
  foreach {name side direction patterns} $pin_groups {
    if {$name ne $group} {
      continue
    }
    foreach pattern $patterns {
      set matched {}
      foreach port $names {
        if {[string match $pattern $port] && $port ni $ordered} {
          lappend matched $port
        }
      }
      lappend ordered {*}[lsort -dictionary $matched]
    }
    return $ordered
  }
  error "no pin group $group"
}
