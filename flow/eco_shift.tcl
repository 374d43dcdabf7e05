source $::env(SCRIPTS_DIR)/load.tcl
# The flow's SDC is left out, since OpenSTA crashed on the shift SDC read over it.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] eco_timing.tcl]

# EXTRACTION
# The routed wires are extracted once here, and the ECO session reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_before.spef
::htll_read_spef $::env(RESULTS_DIR)/6_eco_before.spef

# SHIFT HOLD
# OpenSTA cannot replace an input delay given with a reference pin, and the two modes
# time chain 15's scan ports on different clocks, so shift is read in a session of its own.
set ::clock_tree_built 1
source $::env(HTLL_SHIFT_SDC)
set_propagated_clock [all_clocks]
puts "eco: shift mode"
report_worst_slack -min
set endpoints [::htll_hold_endpoints $::env(HTLL_ECO_HOLD_MARGIN)]
set file [open $::env(RESULTS_DIR)/6_eco_shift_hold.txt w]
foreach endpoint $endpoints {
  puts $file $endpoint
}
close $file
utl::info FLW 989 "eco: [llength $endpoints] endpoints under $::env(HTLL_ECO_HOLD_MARGIN) ps of hold slack in shift"
