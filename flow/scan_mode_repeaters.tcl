# SCAN MODE REPEATERS
# Both SDCs hold scan_mode by case analysis, so the flow's port buffering and
# repair_design leave its net alone, and its wire from the east-edge pin to the
# clock gates and the two reset synchronizers crosses most of the die.
# Unbuffered, its slew at the clock gates' test-enable pins was 0.38 ns at SS
# against 0.32. Here the pin gets a buffer, and each group of at most eight
# nearby loads gets a string of buffers along the straight line from the pin, at
# most 40 um apart, the last one amid the group. Detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set repeater_spacing [expr {40 * $dbu}]
set core [$block getCoreArea]

proc ::htll_inside_core {core x y} {
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

set bterm [$block findBTerm scan_mode]
if {$bterm eq "NULL" || $bterm eq ""} {
  utl::error FLW 973 "scan_mode_repeaters: no port scan_mode"
}
set root [$bterm getNet]
set loads {}
foreach iterm [$root getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend loads $iterm
  }
}
if {![llength $loads]} {
  utl::error FLW 974 "scan_mode_repeaters: scan_mode drives nothing"
}

# Port buffer at the pin
set pin_box [$bterm getBBox]
lassign [::htll_inside_core $core [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] start_x start_y
# The port keeps its net, and the loads move behind the buffer
set port_net $root
set root [odb::dbNet_create $block scan_mode_buffered]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}
set port_buffer [odb::dbInst_create $block $repeater_master scan_mode_port_buffer]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root
$port_buffer setLocation $start_x $start_y
$port_buffer setPlacementStatus PLACED

# A string of repeaters to each group of nearby loads
set items {}
foreach iterm $loads {
  set box [$iterm getBBox]
  lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set count 0
foreach group [::htll_split $items 8] {
  set end_x 0
  set end_y 0
  foreach item $group {
    incr end_x [lindex $item 0]
    incr end_y [lindex $item 1]
  }
  set end_x [expr {$end_x / [llength $group]}]
  set end_y [expr {$end_y / [llength $group]}]
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set stages [expr {max(1, int(ceil(double($distance) / $repeater_spacing)))}]
  set previous $root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $repeater_master "scan_mode_repeater_$count"]
    set net [odb::dbNet_create $block "scan_mode_string_$count"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    set x [expr {$start_x + ($end_x - $start_x) * $stage / $stages}]
    set y [expr {$start_y + ($end_y - $start_y) * $stage / $stages}]
    $buffer setLocation {*}[::htll_inside_core $core $x $y]
    $buffer setPlacementStatus PLACED
    set previous $net
    incr count
  }
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $previous
  }
}
utl::info FLW 975 "scan_mode_repeaters: [llength $loads] loads, $count repeaters behind the port buffer"
global_connect
