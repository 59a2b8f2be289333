# SCAN FLOP SWAP
# OpenROAD's scan_replace crashes on this kit, and dbInst::swapMaster refuses a master with more
# pins, so each flop is rebuilt on its scan twin with the same name, nets and place. SE and SI
# stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 710 "no scan twin for $master ($name)"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  incr swapped
}

utl::info FLW 711 "scan swap: $swapped flops on scan twins, $kept kept out of scan"
