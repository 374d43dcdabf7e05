set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# MACROS BY MASTER AND NAME
# Each macro is found by its master and the unit instance that its name carries.
proc find_macro {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found $index $inst
    }
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# place_macro snaps the origin to a 0.048 um grid, which can push a macro placed
# flush with an edge a few nanometres past it. Such a macro is moved back inside
# by whole grid steps, so it stays on the grid.
proc place_fixed {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step 48
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set shift_x 0
  set shift_y 0
  if {[$box yMax] > [$core yMax]} {
    set shift_y [expr {-$step * (([$box yMax] - [$core yMax] + $step - 1) / $step)}]
  } elseif {[$box yMin] < [$core yMin]} {
    set shift_y [expr {$step * (([$core yMin] - [$box yMin] + $step - 1) / $step)}]
  }
  if {[$box xMax] > [$core xMax]} {
    set shift_x [expr {-$step * (([$box xMax] - [$core xMax] + $step - 1) / $step)}]
  } elseif {[$box xMin] < [$core xMin]} {
    set shift_x [expr {$step * (([$core xMin] - [$box xMin] + $step - 1) / $step)}]
  }
  if {$shift_x != 0 || $shift_y != 0} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x + $shift_x}] [expr {$origin_y + $shift_y}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  puts [format "floorplan: %-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set retry_data [find_macro $block fakeram_256x64 {u_retry_data_(\d+)}]
set retry_index [find_macro $block fakeram7_256x32 {u_retry_index()}]
set rx_command [find_macro $block fakeregfile_128x64 {u_rx_command_(\d+)}]
set rx_data [find_macro $block fakeregfile_128x64 {u_rx_data_(\d+)}]
foreach {what list count} [list "retry data" $retry_data 4 "retry index" $retry_index 1 "receive command" $rx_command 2 "receive data" $rx_data 6] {
  if {[dict size $list] != $count} {
    utl::error FLW 920 "floorplan: found [dict size $list] $what macros, expected $count"
  }
}

# RETRY DATA COLUMNS
# Two columns of two at the west edge, flush with the north edge, mirrored so that the M4 pins face east into the channel.
# The top row goes down to the 0.048 um grid that place_macro snaps to.
# The upper macro's lowest read data pin sits 48 nm above its edge, and with the
# two macros abutted its M4 wire broke spacing to the lower macro's M4 obstruction
# in every routed run, so the rows stand a gap apart.
set retry_channel 10.0
set retry_gap 1.92
lassign [macro_size [dict get $retry_data 0]] retry_width retry_height
dict for {index inst} $retry_data {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$core_left + $column * ($retry_width + $retry_channel)}]
  set y [expr {floor(($core_top - $retry_height) / 0.048) * 0.048 - $row * ($retry_height + $retry_gap)}]
  place_fixed $inst $x $y MY
}

# RETRY INDEX
# Flush with the south edge, one channel east of the second column, pins east.
set x [expr {$core_left + 2 * $retry_width + 2 * $retry_channel}]
place_fixed [dict get $retry_index {}] $x $core_bottom MY

# RECEIVE PAIRS
# Back-to-back pairs, pins facing out on both sides. The command pair and the
# posted data pair stand near the hub ports on the north edge, the non-posted and
# response data pairs near the south edge, with equal channels in the east half.
set port_band 10.8
set pairs [list \
  [list [dict get $rx_command 0] [dict get $rx_command 1]] \
  [list [dict get $rx_data 0] [dict get $rx_data 1]] \
  [list [dict get $rx_data 2] [dict get $rx_data 3]] \
  [list [dict get $rx_data 4] [dict get $rx_data 5]]]
lassign [macro_size [lindex $pairs 0 0]] rx_width rx_height
set half_left [expr {$core_left + $core_width / 2.0}]
set pair_channel [expr {($core_right - $half_left - 4 * $rx_width) / 3.0}]
if {$pair_channel < 11.0} {
  utl::error FLW 921 [format "floorplan: receive pair channel %.1f um is below 11 um" $pair_channel]
}
foreach pair $pairs slot {0 1 0 1} row {north north south south} {
  set x [expr {$half_left + $pair_channel + $slot * (2 * $rx_width + $pair_channel)}]
  if {$row eq "north"} {
    set y [expr {$core_top - $port_band - $rx_height}]
  } else {
    set y [expr {$core_bottom + $port_band}]
  }
  place_fixed [lindex $pair 0] $x $y R0
  place_fixed [lindex $pair 1] [expr {$x + $rx_width}] $y MY
}

# SCAN FLOP SWAP
# The flow's scan_replace crashes on ASAP7, and odb's swapMaster refuses a master
# with more pins, so each flop is rebuilt under its own name with its scan twin.
# SE and SI stay open until the chains are stitched after global placement.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} continue
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavor"]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    utl::error FLW 922 "floorplan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && $net ne ""} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "floorplan: swapped $swapped flip-flops to their scan twins"

set left [lmap inst [$block getInsts] {expr {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
if {[llength $left]} {
  utl::error FLW 923 "floorplan: flip-flops without a scan twin: [lrange $left 0 4]"
}

# TEST ENABLE OF SYNTHESIZED CLOCK GATES
# Clock gates from synthesis come with SE tied low. Shift mode must open them as
# it opens the RTL's own gates, so each SE moves to scan_mode.
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable_pin [$inst findITerm SE]
  set tie_net [$enable_pin getNet]
  if {$tie_net eq $scan_mode_net} continue
  $enable_pin disconnect
  $enable_pin connect $scan_mode_net
  incr joined
  if {$tie_net eq "NULL" || $tie_net eq ""} continue
  set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tie_net
  }
}
puts "floorplan: test enables of $joined synthesized clock gates joined to scan_mode"
