proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views [file normalize [setting VIEWS_DIR build/views]]
set results [file normalize [setting VIEWS_RESULTS build/flow/results/asap7/munia_pfe/eco]]
uplevel #0 [list source [setting FLOW_SETTINGS build/flow/objects/asap7/munia_pfe/base/vars.tcl]]
file mkdir $views

# LIBRARIES OF ONE CORNER
# OpenSTA passes no rising edge through an ICG whose enable is held at 1, which case analysis does
# to the test muxes' functional legs in every mode. As in sign-off, a run-time copy of the
# Liberty drops the condition that disables the gate's default arc. Sessions that run side by side
# write it under a name of their own and rename it into place.
proc corner_libraries {corner} {
  global views
  set files [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  set mended [file join $views liberty $corner]
  file mkdir $mended
  set libraries {}
  foreach lib [concat $::env($files) $::env(ADDITIONAL_LIBS)] {
    if {[file extension $lib] eq ".lib"} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        set lib $mended/[file tail $lib]
        set partial $lib.[pid]
        set channel [open $partial w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $partial $lib
      }
    }
    lappend libraries $lib
  }
  return $libraries
}

proc read_corner_libraries {corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Every loaded net must carry parasitics, or the figures would be wire-free. Drivers of dangling
# outputs (dummy clock loads, unread macro outputs, unread ports) have no net to annotate.
proc check_annotation {} {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation count in: $annotation"
  }
  set bare {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    if {[$pin is_top_level_port]} {
      set loads [expr {[llength [get_fanout -from [get_ports [get_full_name $pin]] -flat -levels 1]] - 1}]
    } else {
      set net [$pin net]
      set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
      lappend bare [get_full_name $pin]
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] loaded nets carry no parasitics: [lrange $bare 0 4]"
  }
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# DESIGN
# A net that carries an instance's name (the tree's root nets of r07) is read by OpenSTA's SPEF
# reader as pins of that instance (STA-1652) and keeps no parasitics. Every session renames such
# nets alike, and the views' netlist and SPEF carry the new names.
proc read_design {} {
  global results
  read_db $results/6_final.odb
  set block [ord::get_db_block]
  set renamed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      lappend renamed $name
    }
  }
  return $renamed
}
