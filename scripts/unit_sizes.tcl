package require json
yosys -import

set top $::env(DESIGN_NAME)
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set table_file $::env(REPORTS_DIR)/synth_units.txt
set stat_file $::env(REPORTS_DIR)/synth_units.json
file mkdir $::env(REPORTS_DIR)

# PACKET_ENDS OF THIS RUN
if { ![info exists ::env(VERILOG_TOP_PARAMS)] || ![dict exists $::env(VERILOG_TOP_PARAMS) PACKET_ENDS] } {
  error "unit_sizes: PACKET_ENDS is not among the top parameters of this run"
}
set packet_ends [dict get $::env(VERILOG_TOP_PARAMS) PACKET_ENDS]

# NETLIST AND CELL AREAS
if { ![file exists $netlist] } {
  error "unit_sizes: no netlist $netlist"
}
read_liberty -lib {*}$::env(LIB_FILES)
read_verilog $netlist
hierarchy -check -top $top

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
tee -q -o $stat_file stat -json {*}$liberty_args

# Reading the Liberty files again logs a line for each compressed one ahead of the JSON.
set channel [open $stat_file]
set text [read $channel]
close $channel
set start [string first "\n\{" "\n$text"]
if { $start < 0 } {
  error "unit_sizes: no JSON in $stat_file"
}
set stat [json::json2dict [string range $text $start end]]
set modules [dict get $stat modules]

set macro_areas {}
foreach lib $::env(ADDITIONAL_LIBS) {
  set macro [file rootname [file tail $lib]]
  dict set macro_areas $macro [rtlil::get_attr -mod -string $macro area]
}

# CELLS AND AREA OF ONE MODULE
# Returns standard cells, their area, macros and macro area, without the units below.
# Area is that of the Liberty views, so a macro counts with its Liberty area and not
# with its LEF outline.
proc module_size { modules module macro_areas } {
  set entry [dict get $modules "\\$module"]
  set cells 0
  set macros 0
  set macro_area 0.0
  set below_area 0.0
  dict for {type count} [dict get $entry num_cells_by_type] {
    if { [dict exists $modules "\\$type"] } {
      set below_area [expr { $below_area + $count * [dict get $modules "\\$type" area] }]
      continue
    }
    if { [dict exists $macro_areas $type] } {
      incr macros $count
      set macro_area [expr { $macro_area + $count * [dict get $macro_areas $type] }]
    } else {
      incr cells $count
    }
  }
  set area [expr { [dict get $entry area] - $below_area - $macro_area }]
  return [list $cells $area $macros $macro_area]
}

# TABLE BY UNIT
set rows {}
set total {0 0.0 0 0.0}
dict for {type count} [dict get $modules "\\$top" num_cells_by_type] {
  if { ![dict exists $modules "\\$type"] } {
    continue
  }
  if { $count != 1 || ![regexp {\.(u_[A-Za-z0-9_]+)$} $type -> unit] } {
    error "unit_sizes: $type is not a single unit instance of $top"
  }
  set size [module_size $modules $type $macro_areas]
  lappend rows [list $unit {*}$size]
  set total [lmap sum $total value $size { expr { $sum + $value } }]
}
if { [llength $rows] == 0 } {
  error "unit_sizes: $top has no unit kept as a module"
}
set rows [lsort -real -decreasing -index 2 $rows]
set glue [module_size $modules $top $macro_areas]
lappend rows [list "top level" {*}$glue]
set total [lmap sum $total value $glue { expr { $sum + $value } }]

# Every cell below the top must be in exactly one row.
set design_cells [dict get $stat design num_cells]
set row_cells [expr { [lindex $total 0] + [lindex $total 2] }]
if { $row_cells != $design_cells } {
  error "unit_sizes: rows hold $row_cells cells, the design $design_cells"
}
set design_area [dict get $modules "\\$top" area]
set row_area [expr { [lindex $total 1] + [lindex $total 3] }]
if { abs($row_area - $design_area) > 0.01 } {
  error "unit_sizes: rows hold $row_area um2, the design $design_area um2"
}

# REPORT
set channel [open $table_file w]
set lines [list "Unit sizes of $top at PACKET_ENDS = $packet_ends, unit hierarchy kept" ""]
lappend lines [format "%-18s %8s %12s %7s %12s" Unit Cells "Area (um2)" Macros "Macro (um2)"]
foreach row [concat $rows [list [list total {*}$total]]] {
  lassign $row unit cells area macros macro_area
  lappend lines [format "%-18s %8d %12.1f %7d %12.1f" $unit $cells $area $macros $macro_area]
}
lappend lines "" [format "Instances %d, area %.1f um2 with macros" $row_cells $row_area]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
