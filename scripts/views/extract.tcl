source [file join [file dirname [info script]] session.tcl]
source $::env(FLOW_HOME)/scripts/util.tcl

suppress_message STA 1212
read_corner_libraries SS
set renamed [read_design]
utl::info FLW 760 "views: [llength $renamed] nets renamed apart from instances: $renamed"

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/munia_pfe.lef

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $views/munia_pfe.v

# PARASITICS
# The kit ships one set of extraction rules, so one extraction serves the slow, typical and fast
# corners, as in sign-off. Cut resistances come from the platform's RC settings.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/munia_pfe.spef
