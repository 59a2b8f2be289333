proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc judge {title ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $title"
    incr passed
  } else {
    puts "FAIL $title: $detail"
    incr failed
  }
}

set passed 0
set failed 0
set odb [setting CHECK_ODB build/flow/results/asap7/munia_pfe/base/3_place.odb]
if {![file exists $odb]} {
  puts "FAIL database $odb is missing"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# PLANTED FAULT
# CHECK_FAULT=open_supply cuts one macro's ground pin, to show that the check catches it.
if {[setting CHECK_FAULT ""] eq "open_supply"} {
  foreach inst [$block getInsts] {
    if {[string match fakeram7_* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
          $iterm disconnect
          break
        }
      }
      break
    }
  }
}

# SUPPLY PINS
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge "every supply pin on a supply net of its kind" [expr {![llength $open]}] "[llength $open] open, first [lrange $open 0 4]"

# GRID
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    judge "$name grid in one piece" 0 "no net $name"
    continue
  }
  set ok [expr {![catch {check_power_grid -net $name} message]}]
  judge "$name grid in one piece, reaching every pin" $ok $message
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
