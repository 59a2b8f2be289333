proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script_dir [file dirname [file normalize [info script]]]
set results [setting FLOW_RESULTS build/flow/results/asap7/munia_pfe/base]
set reports [setting FLOW_REPORTS build/flow/reports/asap7/munia_pfe/base]
set settings [setting FLOW_SETTINGS build/flow/objects/asap7/munia_pfe/base/vars.tcl]
set odb [setting CLOCK_TREE_ODB ""]
if {$odb eq ""} {
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists $results/$stage.odb]} {
      set odb $results/$stage.odb
      break
    }
  }
}

# LIMITS (ps)
# The specification's targets. CLOCK_TREE_LIMITS (name=value ...) can tighten a limit, never relax it.
set limits [dict create insertion 350 mode_difference 40 fab_insertion 350 skew 80]
foreach item [setting CLOCK_TREE_LIMITS ""] {
  lassign [split $item =] name value
  if {![dict exists $limits $name]} {
    puts stderr "unknown limit $name (known: [dict keys $limits])"
    exit 2
  }
  if {$value > [dict get $limits $name]} {
    puts stderr "limit $name can be tightened, not relaxed beyond [dict get $limits $name] ps"
    exit 2
  }
  dict set limits $name $value
}

# ONE MODE
# In its own session: the slow corner, the mode's constraints with the tree built, propagated
# clocks, and every sink of each tree from its root through the buffers.
proc measure_mode {mode odb settings output} {
  global script_dir
  uplevel #0 [list source $settings]
  source [file join $script_dir .. flow clock_nets.tcl]

  # As in sign-off, an ICG whose enable is held at 1 passes its rising edge: a run-time copy of
  # the Liberty drops the condition that disables the gate's default arc.
  set mended [file join [file dirname $output] liberty]
  file mkdir $mended
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file extension $lib] eq ".lib"} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        set lib $mended/[file tail $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
      }
    }
    read_liberty $lib
  }

  read_db $odb
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl

  set spef [file rootname $odb].spef
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
  } elseif {$routed} {
    # extract_parasitics alone annotates nothing in the timer: the extraction goes through SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join [file dirname $output] $mode.spef]
    write_spef $spef
    if {![info exists ::env(CLOCK_TREE_PERTURB_NO_SPEF)]} {
      read_spef $spef
    }
    set parasitics "extracted ([file tail $odb])"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wire on M5"
  }

  # Every net of the trees must carry parasitics, or its figures would be wire-free.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation count in: $annotation"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    lappend unannotated [string trim $line]
  }

  set sources [dict create core [dict get {func_hi clk_disp func_lo clk_lp} $mode] fab clk_fab apb clk_apb]
  set figures [dict create mode $mode odb $odb parasitics $parasitics]
  dict for {tree root} [clock_tree_roots] {
    set source_port [dict get $sources $tree]
    set port_min [get_property [sta::find_pin $source_port] arrival_min_rise]
    set port_max [get_property [sta::find_pin $source_port] arrival_max_rise]

    set early {}
    set late {}
    set buffered 0
    set bare {}
    foreach load [loads_through_buffers $root] {
      if {[lindex $load 1] ne $root} {
        set buffered 1
      }
      set iterm [lindex $load 0]
      if {![register_clock $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set min [get_property $pin arrival_min_rise]
      set max [get_property $pin arrival_max_rise]
      if {$min eq "" || $max eq ""} {
        error "[get_full_name $pin] on the $tree tree has no clock arrival"
      }
      lappend early [expr {$min - $port_min}]
      lappend late [expr {$max - $port_max}]
    }
    if {![llength $late]} {
      error "no clocked sink found on the $tree tree"
    }
    set nets [list $root]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" &&
          "[[$driver getInst] getName]/[[$driver getMTerm] getName]" in $unannotated} {
        dict set bare [$net getName] 1
      }
      foreach iterm [net_loads $net] {
        if {[clock_buffer [$iterm getInst]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend nets $next
          }
        }
      }
    }
    if {[dict size $bare]} {
      error "[dict size $bare] nets of the $tree tree carry no parasitics ($parasitics):\
        [lrange [dict keys $bare] 0 4]"
    }
    set early [lsort -real $early]
    set late [lsort -real $late]
    dict set figures $tree source $source_port
    dict set figures $tree sinks [llength $late]
    dict set figures $tree buffered $buffered
    dict set figures $tree min [lindex $early 0]
    dict set figures $tree max [lindex $late end]
    dict set figures $tree mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    dict set figures $tree skew [expr {max([lindex $late end] - [lindex $late 0], [lindex $early end] - [lindex $early 0])}]
  }

  set channel [open $output w]
  puts $channel $figures
  close $channel
}

if {[info exists ::env(CLOCK_TREE_MODE)]} {
  measure_mode $::env(CLOCK_TREE_MODE) $odb $settings $::env(CLOCK_TREE_OUTPUT)
  exit 0
}

# BOTH MODES
if {$odb eq "" || ![file exists $odb]} {
  puts stderr "no database with a clock tree under $results"
  exit 2
}
file mkdir $reports
set modes {func_hi func_lo}
set figures {}
foreach mode $modes {
  set output $reports/clock_tree_$mode.tcl
  file delete $output
  set status [catch {
    exec env CLOCK_TREE_MODE=$mode CLOCK_TREE_OUTPUT=$output CLOCK_TREE_ODB=$odb FLOW_SETTINGS=$settings \
      openroad -no_splash -exit [info script] >& $reports/clock_tree_$mode.log
  } message]
  if {$status || ![file exists $output]} {
    puts stderr "the $mode session failed, see $reports/clock_tree_$mode.log"
    exit 2
  }
  set channel [open $output]
  dict set figures $mode [read $channel]
  close $channel
}

puts "clock tree of [file tail $odb], slow corner, [dict get $figures func_hi parasitics]"
foreach mode $modes {
  foreach tree {core fab apb} {
    set tree_figures [dict get $figures $mode $tree]
    puts [format "  %-8s %-5s from %-9s %5d sinks  insertion min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
      $mode $tree [dict get $tree_figures source] [dict get $tree_figures sinks] [dict get $tree_figures min] \
      [dict get $tree_figures mean] [dict get $tree_figures max] [dict get $tree_figures skew]]
  }
}

# TARGETS
set passed 0
set failed 0
proc judge {label value limit {built 1}} {
  global passed failed
  if {$built && $value <= $limit} {
    puts [format "PASS %-40s %6.1f ps (limit %s)" $label $value $limit]
    incr passed
  } else {
    set note [expr {$built ? "" : ", no tree built"}]
    puts [format "FAIL %-40s %6.1f ps (limit %s%s)" $label $value $limit $note]
    incr failed
  }
}

foreach mode $modes {
  set core [dict get $figures $mode core]
  judge "$mode core insertion (max)" [dict get $core max] [dict get $limits insertion] [dict get $core buffered]
}
set difference 0.0
foreach figure {min mean max} {
  set difference [expr {max($difference, abs([dict get $figures func_hi core $figure] - [dict get $figures func_lo core $figure]))}]
}
judge "core insertion difference between modes" $difference [dict get $limits mode_difference] \
  [expr {[dict get $figures func_hi core buffered] && [dict get $figures func_lo core buffered]}]
foreach mode $modes {
  set fab [dict get $figures $mode fab]
  judge "$mode clk_fab insertion (max)" [dict get $fab max] [dict get $limits fab_insertion] [dict get $fab buffered]
}
foreach mode $modes {
  foreach tree {core fab apb} {
    set tree_figures [dict get $figures $mode $tree]
    judge "$mode $tree skew" [dict get $tree_figures skew] [dict get $limits skew] [dict get $tree_figures buffered]
  }
}

# HAND-OFF
# Insertion delay per mode from the clock pin to the core sinks, slow corner.
set channel [open $reports/clock_insertion.txt w]
puts $channel "# mode clock min_ps mean_ps max_ps (slow corner, [file tail $odb])"
foreach mode $modes {
  set core [dict get $figures $mode core]
  puts $channel [format "%s %s %.1f %.1f %.1f" $mode [dict get $core source] [dict get $core min] [dict get $core mean] [dict get $core max]]
}
close $channel
puts "insertion per mode in $reports/clock_insertion.txt"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
