source $::env(FLOW_SETTINGS)
set results $::env(FINAL_RESULTS)
set corner $::env(SDF_CORNER)

# LIBERTY OF THE CORNER
# One corner per session, so that no arc takes another corner's tables.
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}

# FINAL NETLIST AND PARASITICS
read_verilog $results/6_final.v
link_design munia_pfe
read_sdc $results/6_final.sdc
read_spef $results/6_final.spef
report_parasitic_annotation -report_unannotated > $::env(SDF_FILE).unannotated

# DELAYS
# The timer leaves preset and clear arcs out unless asked, and write_sdf then gives the switch
# flops' asynchronous clears no delay.
set sta_preset_clear_arcs_enabled 1
write_sdf -divider . -digits 3 $::env(SDF_FILE)
