source [file join [file dirname [info script]] session.tcl]

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set work [file join $views work]
file mkdir $work

suppress_message STA 1212
read_corner_libraries $corner
read_design
read_spef $views/munia_pfe.spef
check_annotation
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# PLAIN CONSTRAINTS
# Written at the slow corner, whose mean arrivals set the port budgets' reference registers.
if {$corner eq "SS"} {
  write_sdc -no_timestamp -digits 4 $views/munia_pfe_$mode.sdc
}

# INSERTION DELAY
# From the clock pin to the rising edge at every register and macro clock pin of the clock, early
# figures for the minimum and late ones for the maximum. The core clock in the functional modes is
# clk_core at the switch output, whose latency starts at its master's pin. The register files'
# write clocks have checks but no clock-to-output arc, so they are not registers to the timer and
# are taken from the macros' pins.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend macro_clocks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

set clocks [dict get {
  func_hi {clk_core clk_disp clk_fab clk_fab clk_apb clk_apb}
  func_lo {clk_core clk_lp clk_fab clk_fab clk_apb clk_apb}
  scan_shift {clk_test clk_test}
} $mode]
set lines {}
dict for {clock source} $clocks {
  set port [sta::find_pin $source]
  set port_early [get_property $port arrival_min_rise]
  set port_late [get_property $port arrival_max_rise]
  set early {}
  set late {}
  set sinks [get_pins [all_registers -clock $clock -clock_pins]]
  foreach pin $macro_clocks {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}] && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
  foreach pin $sinks {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $max eq ""} {
      continue
    }
    lappend early [expr {$min - $port_early}]
    lappend late [expr {$max - $port_late}]
  }
  if {![llength $late]} {
    error "no clocked sink of $clock in $mode"
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
  lappend lines [format "%s %s %s %s %d %.1f %.1f %.1f" $mode $corner $clock $source [llength $late] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}
write_lines $work/insertion_${mode}_$corner.txt $lines

# SLACK WITH THE PROJECT'S CONSTRAINTS
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
write_lines $work/slack_project_${mode}_$corner.txt [list [format "%s %s %.1f %.1f" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]]
puts [join $lines \n]
