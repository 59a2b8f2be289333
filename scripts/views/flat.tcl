source [file join [file dirname [info script]] session.tcl]

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set work [file join $views work]
set check [setting VIEWS_CHECK flat]
set sdc [setting VIEWS_SDC $views/munia_pfe_$mode.sdc]

read_corner_libraries $corner
read_verilog $views/munia_pfe.v
link_design munia_pfe
read_spef $views/munia_pfe.spef
check_annotation

# The plain constraints alone, as a top-level tool reads them, or the same budgets counted from
# the clock pins (VIEWS_CHECK=boundary) for comparison with the model.
read_sdc $sdc
check_setup -verbose
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s %s %s setup %.1f hold %.1f" [string toupper $check] $mode $corner $setup $hold]

# PORTS
# Worst setup and hold slack through every port. An input that nothing reads (m_axi_rid) has no
# path, and its figures from the timer mean nothing.
set lines [list [format "# %s %s worst setup %.1f hold %.1f ps" $mode $corner $setup $hold]]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  if {[get_property $port direction] eq "input"
      && [llength [get_fanout -from $port -flat -levels 1]] < 2} {
    lappend lines "unread $name"
    continue
  }
  lappend lines [format "port %s %s %s" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}

# REFERENCE REGISTERS
# The clock arrival, early and late, at each register that a port budget counts from.
set channel [open $sdc]
set text [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [sta::find_pin $name]
  lappend lines [format "reference %s %s %s" $name [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
}
write_lines $work/${check}_${mode}_$corner.txt $lines
