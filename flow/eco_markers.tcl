# CHECK
# The router's own report comes from inside its tiles and can miss a marker against a
# fixed supply wire that the checker finds afresh on the written database (an M3 spacing
# between VSS and a scan-enable net, runs/closure_cut.rst). The checker runs on the
# finished ECO result, and the signal nets at its markers are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_final.sdc
set block [ord::get_db_block]

proc ::htll_marker_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  set markers [regexp -all {violation type:} $text]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 985 "eco markers: net $name of $report not found"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return [list $markers $nets]
}

set before $::env(REPORTS_DIR)/6_eco_check.rpt
drt::check_drc -output_file $before
lassign [::htll_marker_nets $before] markers nets
utl::info FLW 986 "eco markers: $markers markers, [dict size $nets] signal nets at them"
if {![dict size $nets]} {
  exit
}

# ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental
dict for {name net} $nets {
  utl::info FLW 987 "eco markers: $name routed again"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_markers_drc.rpt -verbose 1 \
  -droute_end_iter $::env(HTLL_ECO_ROUTE_ITERATIONS)

set after $::env(REPORTS_DIR)/6_eco_check_after.rpt
drt::check_drc -output_file $after
lassign [::htll_marker_nets $after] markers nets
utl::info FLW 988 "eco markers: after routing again $markers markers, [dict size $nets] signal nets at them"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
