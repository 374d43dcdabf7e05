# PASSES
# Pass 1 starts from the finished database. Pass 2 starts from pass 1's result, with the
# wires that pass 1 extracted, and mends only what is still over a limit: the routing of
# pass 1 can lengthen wires of nets it did not change (runs/signoff_closure.rst: one net
# of 122 loads went 2.3 ps over the slew limit). The Makefile gives pass 2 its margins of 0.
set pass [expr {[info exists ::env(HTLL_ECO_PASS)] ? $::env(HTLL_ECO_PASS) : 1}]
source $::env(SCRIPTS_DIR)/load.tcl
if {$pass == 1} {
  load_design 6_final.odb 6_final.sdc
  set eco_spef $::env(RESULTS_DIR)/6_eco_before.spef
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
} else {
  load_design 6_eco_pass1.odb 6_final.sdc
  set eco_spef $::env(RESULTS_DIR)/6_eco_pass1.spef
  set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
}
utl::info FLW 980 "eco: pass $pass"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_margin $::env(HTLL_ECO_HOLD_MARGIN)
set slew_margin $::env(HTLL_ECO_SLEW_MARGIN)
set delay_cell $::env(HTLL_ECO_DELAY_CELL)
set setup_reserve 60.0

# TIMING AS SIGN-OFF SEES IT
# The flow's SDC keeps the port delays of the tree stage, and sign-off takes them from
# the routed clock arrivals, so the functional SDC is read again over the extracted
# wires, with scan_en held low as sign-off holds it. Shift hold comes from the
# session before this one (flow/eco_shift.tcl).
source [file join [file dirname [info script]] eco_timing.tcl]
define_process_corner -ext_model_index 0 X
::htll_read_spef $eco_spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(HTLL_FUNC_SDC)
set_propagated_clock [all_clocks]

# Functional endpoints under the hold margin, as {pin_name hold_slack setup_slack} in ps.
proc ::htll_hold_misses {margin} {
  set misses {}
  foreach endpoint [::htll_hold_endpoints $margin] {
    lassign $endpoint name slack
    lappend misses [list $name $slack [get_property [get_pins $name] slack_max]]
  }
  return $misses
}

# Load pins over the slew target, as {pin_name slew} in ps.
proc ::htll_slew_misses {target} {
  set_max_transition $target [current_design]
  set misses {}
  set text [::htll_report report_check_types -max_slew -violators]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      lappend misses [list $name $slew]
    }
  }
  return $misses
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
set slew_target [expr {$::env(HTLL_ECO_SLEW_LIMIT) * (1.0 - $slew_margin / 100.0)}]
set hold_misses [::htll_hold_misses $hold_margin]
# Shift hold comes from the finished database, so pass 1 has mended it.
set shift_misses {}
if {$pass == 1} {
  set file [open $::env(RESULTS_DIR)/6_eco_shift_hold.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] == 2} {
      lappend shift_misses $line
    }
  }
  close $file
}
set slew_misses [::htll_slew_misses $slew_target]
utl::info FLW 990 [format "eco: %d endpoints under %.1f ps of hold slack in function and %d in shift, %d pins over %.1f ps of slew" \
  [llength $hold_misses] $hold_margin [llength $shift_misses] [llength $slew_misses] $slew_target]

proc ::htll_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# NETS TO ROUTE AGAIN
set dirty_nets [dict create]
proc ::htll_dirty {net} {
  if {$net eq "NULL" || [$net isSpecial]} return
  dict set ::dirty_nets [$net getName] $net
}

# Signal nets at the router's last markers get new wires too.
set marker_nets 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      ::htll_dirty $net
      incr marker_nets
    }
  }
}
utl::info FLW 991 "eco: $marker_nets signal nets at the router's last markers"

set setup_worst [lindex [::htll_report report_worst_slack -max] end]
if {$setup_worst >= $::env(HTLL_ECO_SETUP_MARGIN) && ![llength $hold_misses] && ![llength $shift_misses] \
    && ![llength $slew_misses] && !$marker_nets} {
  utl::info FLW 992 "eco: nothing to change"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Cells that are new or changed; every other cell is held in place while these are legalized.
set changed {}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
remove_fillers
global_route -start_incremental

# SETUP
# Weak drivers on long routed nets can miss setup once extracted. Only sizing and Vt
# moves are allowed, so every net keeps its pins and its extracted wires stay valid.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $::env(HTLL_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -max_iterations $::env(HTLL_SETUP_ITERATIONS) -repair_tns 100 -verbose
set vt_swaps 0
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  regsub {_ASAP7_75t_[LRS]+$} $before "" before_cell
  regsub {_ASAP7_75t_[LRS]+$} $after "" after_cell
  if {$before_cell eq $after_cell} {
    incr vt_swaps
  } else {
    lappend changed $inst
    incr sized
  }
}
utl::info FLW 987 "eco: setup repair swapped the Vt of $vt_swaps cells and resized $sized"
report_worst_slack -max

# SLEW
# The driver of each pin over the target becomes the next stronger buffer, and the largest
# buffer gets a twin that takes part of its loads (below). Where the driver is not a buffer, a buffer next to it takes over the loads, if its setup slack
# can pay for one. This comes before hold, since a stronger driver shortens the paths
# through it: a buffer added here in the rebuild of commit ec24a59 left a receive SRAM's
# write data pin 1.8 ps short of hold.
set stronger {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set db [ord::get_db]
set drivers [dict create]
foreach miss $slew_misses {
  lassign $miss name slew
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set net [[sta::sta_to_db_port [get_ports $name]] getNet]
  }
  set driver [::htll_driver $net]
  if {$driver ne "" && ![dict exists $drivers [$driver getName]]} {
    dict set drivers [$driver getName] [list $driver $net $name $slew]
  }
}
# A buffer that is already the largest gets a twin: a buffer of the same cell, driven
# by the same net and placed among the loads that lie beyond the middle of the net
# along its longer side, takes those loads. No stage is added to the paths.
proc ::htll_split_loads {driver net} {
  global block changed
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set middle [lindex [expr {$axis == 1 ? $xs : $ys}] [expr {[llength $loads] / 2}]]
  set driver_box [$driver getBBox]
  set driver_at [expr {$axis == 1 ? [$driver_box xMin] : [$driver_box yMin]}]
  set far {}
  foreach load $loads {
    set at [lindex $load $axis]
    if {($driver_at < $middle && $at >= $middle) || ($driver_at >= $middle && $at < $middle)} {
      lappend far $load
    }
  }
  set input_net ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_split_*]]
  set clone [odb::dbInst_create $block [$driver getMaster] eco_split_$index]
  set new_net [odb::dbNet_create $block eco_split_net_$index]
  [$clone findITerm A] connect $input_net
  [$clone findITerm Y] connect $new_net
  set x 0
  set y 0
  foreach load $far {
    lassign $load iterm load_x load_y
    $iterm disconnect
    $iterm connect $new_net
    incr x $load_x
    incr y $load_y
  }
  $clone setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $clone setPlacementStatus PLACED
  ::htll_dirty $net
  ::htll_dirty $new_net
  ::htll_dirty $input_net
  lappend changed $clone
  return [list $clone [llength $far] [llength $loads]]
}

set index 0
dict for {driver_name entry} $drivers {
  lassign $entry driver net name slew
  set master [[$driver getMaster] getName]
  regsub {_ASAP7_75t_[LRS]+$} $master {_ASAP7_75t_L} flavour
  if {[dict exists $stronger $flavour]} {
    regexp {_ASAP7_75t_[LRS]+$} $master suffix
    set new_master [$db findMaster [string map [list _ASAP7_75t_L $suffix] [dict get $stronger $flavour]]]
    if {$new_master eq "NULL"} {
      set new_master [$db findMaster [dict get $stronger $flavour]]
    }
    $driver swapMaster $new_master
    utl::info FLW 996 [format "eco: %s from %s to %s for %s at %.1f ps" \
      [$driver getName] $master [$new_master getName] $name $slew]
    lappend changed $driver
    continue
  }
  if {[string match BUF* $master]} {
    lassign [::htll_split_loads $driver $net] clone moved loads
    utl::info FLW 979 [format "eco: %s beside %s, the largest buffer, takes %d of its %d loads for %s at %.1f ps" \
      [$clone getName] [$driver getName] $moved $loads $name $slew]
    continue
  }
  if {![llength [get_pins -quiet $name]]} {
    utl::warn FLW 986 [format "eco: port %s left at %.1f ps, its driver %s is no buffer" $name $slew [$driver getName]]
    continue
  }
  set sta_net [get_nets -of_objects [get_pins $name]]
  set output [get_pins -of_objects $sta_net -filter "direction == output"]
  set setup [get_property $output slack_max]
  if {$setup eq "" || $setup < $setup_reserve} {
    utl::warn FLW 995 [format "eco: %s left at %.1f ps, its driver %s has %s ps of setup slack" \
      $name $slew [$driver getName] $setup]
    continue
  }
  set box [$driver getBBox]
  set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  insert_buffer -buffer_cell $::env(HTLL_ECO_SLEW_BUFFER) -net $sta_net \
    -location $location -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  set buffer ""
  foreach iterm [[[sta::sta_to_db_pin $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  utl::info FLW 996 [format "eco: %s after %s for %s at %.1f ps" [$buffer getName] [$driver getName] $name $slew]
  ::htll_dirty $net
  lappend changed $buffer
  incr index
}

# HOLD
# A delay cell goes in front of each endpoint under the margin, next to its pin,
# where the endpoint's setup slack can pay for it. New wires are not extracted yet,
# so a second round looks again with the cells in.
set hold_misses [::htll_hold_misses $hold_margin]
set index 0
set left [dict create]
proc ::htll_delay_before {name} {
  global block dbu delay_cell index changed
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set old_net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] -location $location \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  set buffer [::htll_driver [$iterm getNet]]
  ::htll_dirty $old_net
  lappend changed $buffer
  incr index
  return [$buffer getName]
}

# Shift endpoints cannot be timed again here, so each gets as many cells as its
# slack needs at the smallest delay seen for one cell.
foreach miss $shift_misses {
  lassign $miss name slack
  set setup [get_property [get_pins $name] slack_max]
  if {$setup eq "" || $setup < $setup_reserve} {
    dict set left $name [format "%.1f ps of hold slack in shift, %s ps of setup slack" $slack $setup]
    continue
  }
  set count [expr {min(4, max(1, int(ceil(($hold_margin - $slack) / $::env(HTLL_ECO_CELL_PS)))))}]
  for {set cell 0} {$cell < $count} {incr cell} {
    set buffer [::htll_delay_before $name]
  }
  utl::info FLW 988 [format "eco: %d delay cells up to %s before %s at %.1f ps of hold slack in shift" \
    $count $buffer $name $slack]
}

for {set round 1} {$round <= 4 && [llength $hold_misses]} {incr round} {
  foreach miss $hold_misses {
    lassign $miss name slack setup
    if {$setup eq "" || $setup < $setup_reserve} {
      dict set left $name [format "%.1f ps of hold slack, %s ps of setup slack" $slack $setup]
      continue
    }
    set buffer [::htll_delay_before $name]
    utl::info FLW 994 [format "eco: round %d, %s before %s at %.1f ps of hold and %.1f ps of setup slack" \
      $round $buffer $name $slack $setup]
  }
  set hold_misses {}
  foreach miss [::htll_hold_misses $hold_margin] {
    if {![dict exists $left [lindex $miss 0]]} {
      lappend hold_misses $miss
    }
  }
}
dict for {name reason} $left {
  utl::warn FLW 993 "eco: $name left at $reason"
}

# LEGALIZATION
set held {}
set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    ::htll_dirty [$iterm getNet]
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

# ROUTING
# The signal nets of every cell within 2 um of a changed one are routed again, and so
# are the nets of pins that stopped an earlier try, which that try lists in
# 6_eco_unroute.txt. The router stops with DRT-1231 only after it has taken up every
# wire, so a retry in the same session would route the whole block again.
set reach [expr {int(2.0 * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set near [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  dict for {row entries} $rows {
    if {$row < [$box yMin] - $reach || $row > [$box yMax] + $reach} continue
    foreach entry $entries {
      lassign $entry x_min x_max other
      if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} continue
      dict set near [$other getName] $other
    }
  }
}
dict for {name other} $near {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      ::htll_dirty $net
    }
  }
}

# Kept wires split on a pin
# The router's passes over a routed block take tiles of 7 by 7 gcells, offset from the
# origin by 0, -2 and -5 gcells in turn, and a kept wire with a square end on a pin makes
# the pin a terminal of that tile. The routing stage leaves some wires split into two
# square-ended pieces at a tile edge, and where the edge crosses a pin (the M2 strap of
# an SDFHx1 scan enable or scan input), the tile beyond it holds none of the pin's access
# points, so the router stops with DRT-1231 in the pass of that offset. Such nets are
# routed again. A wire that only ends on an access point at a tile edge is kept. On the
# finished database of commit 1d47512 the edges of offset 0 alone found none of the
# three nets that stopped the router in its passes of offsets -2 and -5; the edges of all
# three offsets find those three and two more.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tile_edges_x [dict create]
set tile_edges_y [dict create]
foreach offset {0 -2 -5} {
  for {set index [expr {7 + $offset}]} {$index < [llength $grid_x]} {incr index 7} {
    dict set tile_edges_x [lindex $grid_x $index] 1
  }
  for {set index [expr {7 + $offset}]} {$index < [llength $grid_y]} {incr index 7} {
    dict set tile_edges_y [lindex $grid_y $index] 1
  }
}
set decoder [odb::dbWireDecoder]
set split_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $dirty_nets [$net getName]]} continue
  set ends {}
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint_ext] x y extension
    if {$extension == 0 && ([dict exists $tile_edges_x $x] || [dict exists $tile_edges_y $y])} {
      lappend ends [list $x $y [$decoder getLayer]]
    }
  }
  if {![llength $ends]} continue

  # Points of the wire at each square end
  set count [dict create]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else continue
    set key [list {*}$point [$decoder getLayer]]
    if {[lsearch -exact $ends $key] >= 0} {
      dict incr count $key
    }
  }

  foreach end $ends {
    lassign $end x y layer
    if {[dict get $count $end] < 2} continue
    set pin ""
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer rect
        if {$shape_layer eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax] \
            && [$rect yMin] <= $y && $y <= [$rect yMax]} {
          set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    if {$pin ne ""} {
      utl::info FLW 983 [format "eco: %s routed again, its wire is split on %s at (%.3f, %.3f) um" \
        [$net getName] $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      ::htll_dirty $net
      incr split_nets
      break
    }
  }
}

set unroute_file $::env(RESULTS_DIR)/6_eco_unroute.txt
if {[file exists $unroute_file]} {
  set file [open $unroute_file]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 982 "eco: net $name of $unroute_file not found"
    }
    ::htll_dirty $net
  }
  close $file
}
dict for {name net} $dirty_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 997 "eco: [dict size $dirty_nets] nets routed again, with those of [dict size $near] cells near changed ones and $split_nets split on a pin"
global_route -end_incremental
# The first ECO was down to its last 2 markers, the two that abut a macro, after 3
# iterations and spent 25 minutes on 60 more.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(HTLL_ECO_ROUTE_ITERATIONS)} message]
set text [utl::teeStringEnd]
if {$failed} {
  set file [open $unroute_file a]
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst ne "NULL"} {
      puts $file [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName]
    }
  }
  close $file
  utl::error FLW 981 "eco: detailed route failed: $message"
}

# RESULT
# Extraction drops the router's patches, so the database is written before it.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_after.spef
::htll_read_spef $::env(RESULTS_DIR)/6_eco_after.spef
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
utl::info FLW 998 [format "eco: after the ECO %d endpoints under %.1f ps and %d under 0 ps of hold slack in function, %d pins over %.1f ps and %d over %.1f ps of slew" \
  [llength [::htll_hold_misses $hold_margin]] $hold_margin [llength [::htll_hold_misses 0]] \
  [llength [::htll_slew_misses $slew_target]] $slew_target \
  [llength [::htll_slew_misses $::env(HTLL_ECO_SLEW_LIMIT)]] $::env(HTLL_ECO_SLEW_LIMIT)]
