set mode $::env(POWER_MODE)
set out $::env(POWER_OUT)
set minimum $::env(POWER_MIN_ANNOTATED)

# LIBRARIES AT TT
suppress_message STA 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $kit/fakeram7_256x256.lib
read_liberty $kit/fakeregfile_128x64.lib

# DATABASE AND PARASITICS
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# MODE
# The database has its tree, so the constraints add clk_core and propagate the clocks.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Every signal pin of a cell counts, clock pins included, as in sign-off's power check. Fill, tap
# and decap cells have no Liberty and no signal pin. Two kinds of pin keep no simulated activity:
# pins on the SDC's clock nets ahead of the muxes, which take the clock's own rate, and the macros'
# read data nets. This OpenSTA never propagates activity from a macro output, whose arc is
# clocked, so those nets and their loads add no power at all.
set pins 0
set annotated 0
set physical 0
set unknown 0
set from_clocks 0
set read_data 0
set other 0
set missing [open $out/unannotated.txt w]
foreach inst [get_cells *] {
  set signal_pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
      lappend signal_pins $pin
    }
  }
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength $signal_pins]} {
      puts "NO LIBERTY [get_full_name $inst] ([get_property $inst ref_name])"
      incr unknown
    } else {
      incr physical
    }
    continue
  }
  foreach pin $signal_pins {
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "vcd"} {
      incr annotated
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter {direction == output}]
    if {$origin eq "clock" || ([llength $driver] && [lindex [get_property $driver activity] 2] eq "clock")} {
      incr from_clocks
    } elseif {[llength $driver] && [string match fake* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr read_data
    } else {
      incr other
    }
    puts $missing "[get_full_name $pin] $origin"
  }
}
close $missing
puts "CELLS WITHOUT LIBERTY $physical physical, $unknown with signal pins"
puts "NOT FROM THE SIMULATION $from_clocks on SDC clock nets, $read_data on macro read data nets, $other other"
if {$unknown} {
  puts "Error: $unknown cells with signal pins have no Liberty"
  exit 1
}
set share [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "ANNOTATED %d of %d pins (%.2f%%)" $annotated $pins [expr {100.0 * $share}]]
if {$share < $minimum} {
  puts [format "Error: %.2f%% of the pins have activity from the simulation, at least %.0f%% needed" \
    [expr {100.0 * $share}] [expr {100.0 * $minimum}]]
  exit 1
}

# REPORTS
set report $out/power.rpt
report_power -digits 6 > $report
report_power -digits 6 -instances [get_cells -filter {ref_name =~ fake*}] >> $report
puts "POWER REPORT $report"
