source [file join [file dirname [info script]] views_arcs.tcl]

set views $::env(HTLL_VIEWS)
set corner $::env(HTLL_VIEW_CORNER)
set database $::env(HTLL_VIEWS_DB)
set spef $views/marimba_htll_$corner.spef
foreach file [list $database $spef $::env(HTLL_FUNC_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "VIEWS FAIL files: $file is missing or empty"
    exit 1
  }
}

# ONE CORNER
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $database

# FUNCTION SDC WITH THE CLOCK PORTS UNDRIVEN
# The hub drives the clock pins itself, so the block is timed from an ideal edge at
# its clock ports, as the models are written.
set handle [open $::env(HTLL_FUNC_SDC)]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  puts "VIEWS FAIL files: expected one set_driving_cell on \[all_inputs\] in $::env(HTLL_FUNC_SDC), found $count"
  exit 1
}
set sdc $::env(HTLL_VIEWS_CHECK)/func_$corner.sdc
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle

# Port delays refer to the mean clock arrival, which needs the wires, and the
# SDC's loads change the port nets, so the SPEF is read on both sides of it.
read_spef $spef
set ::clock_tree_built 1
source $sdc
read_spef $spef

set result $::env(HTLL_VIEWS_CHECK)/block_$corner.txt
set inputs [::views_timed_ports input]
set outputs [::views_timed_ports output]
::views_port_arcs $inputs $outputs $result

# WITHOUT OCV
# The models' clock-to-output arcs leave the OCV to the hub's derate, so they are also held
# to figures without the derates.
unset_timing_derate
::views_port_arcs $inputs $outputs $::env(HTLL_VIEWS_CHECK)/block_${corner}_raw.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open $result a]
puts $handle [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $handle
puts "views: $corner block arcs of [llength $inputs] inputs and [llength $outputs] outputs in $result"
