source [file join [file dirname [info script]] views_ports.tcl]

set corner $::env(HTLL_VIEW_CORNER)
set views $::env(HTLL_VIEWS)
set work $::env(HTLL_VIEWS_WORK)

# ONE CORNER
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, so this session reads only the libraries of its own corner.
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS WITHOUT THE CLOCK DRIVER
# write_timing_model counts the clock port's driving cell into every arc, which
# makes the block look faster to the hub than it is. The clock ports are left
# undriven in a copy of the functional SDC.
set source [open $::env(HTLL_FUNC_SDC)]
set text [read $source]
close $source
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  utl::error FLW 980 "views: expected one set_driving_cell on \[all_inputs\] in $::env(HTLL_FUNC_SDC), found $count"
}
set sdc $views/marimba_htll_liberty.sdc
set target [open $sdc w]
puts -nonewline $target $text
close $target

# PARASITICS
# The SPEF is read again after the SDC, since its loads change the port nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/marimba_htll_$corner.spef
read_spef $views/marimba_htll_$corner.spef
set ::clock_tree_built 1
source $sdc
read_spef $views/marimba_htll_$corner.spef

# VIEWS
write_timing_model -library_name marimba_htll_$corner -cell_name marimba_htll $work/marimba_htll_${corner}_raw.lib
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/marimba_htll.sdc
}
puts "views: $corner corner"
report_worst_slack -max
report_worst_slack -min
report_tns

# BLOCK TIMING WITH OCV
# write_timing_model times the block without the derates and leaves those arrivals in
# place, which puts the clock-to-output figures up to 34 ps low. Reading the SPEF again
# makes the block be timed afresh before it is measured.
read_spef $views/marimba_htll_$corner.spef
views_edge_arcs $work/block_$corner.txt
