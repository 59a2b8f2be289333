# CLOCK TREE TRACING
# Shared by the tree hooks and the clock-tree report. A tree starts at a clock OR (the switch's
# OR3 for the core, a test mux's OR2 for fab and apb) and is named by the functional clock port
# that reaches that OR through an ICG leg. Buffers are walked through, so the same queries work
# before and after the tree is built.

proc clock_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The loads that a net reaches directly or through buffers, with the net that drives each.
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend found [list $iterm $net]
      }
    }
  }
  return $found
}

# {tree root_net}: core, fab and apb.
proc clock_tree_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach {port tree} {clk_disp core clk_fab fab clk_apb apb} {
    set net [[$block findBTerm $port] getNet]
    foreach leg [loads_through_buffers $net] {
      set gate [[lindex $leg 0] getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      foreach load [loads_through_buffers [[$gate findITerm GCLK] getNet]] {
        set clock_or [[lindex $load 0] getInst]
        if {[string match OR* [[$clock_or getMaster] getName]]} {
          dict set roots $tree [[$clock_or findITerm Y] getNet]
        }
      }
    }
  }
  foreach tree {core fab apb} {
    if {![dict exists $roots $tree]} {
      utl::error FLW 730 "no clock OR found for the $tree tree"
    }
  }
  return $roots
}

# A register or macro clock pin, as opposed to the dummy loads that the tree builder adds.
proc register_clock {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {$pin ne "NULL" && [get_property $pin is_register_clock]}]
}

# A leaf net drives registers and no further buffer. The builder's dummy loads, buffers among them,
# drive nothing and do not count.
proc leaf_net {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[clock_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
