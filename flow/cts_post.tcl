set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEAVES OF A TREE
# Walks the buffers below a clock net and returns those that drive flop clock pins.
proc ::htll_tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ne ""} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master]} {
        set drives_flops 1
      }
    }
    if {!$drives_flops} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

proc ::htll_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS BACK ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, a copy of the leaf buffer nearest its clock
# pins and fed from the same net, so that it is clocked with the flops around it.
set pins_by_macro {}
foreach entry $::htll_macro_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend pins_by_macro [list $inst_name $net_name] $pin_name
}
set index 0
dict for {key pin_names} $pins_by_macro {
  lassign $key inst_name net_name
  set macro [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$macro eq "NULL" || $root eq "NULL"} {
    utl::error FLW 962 "cts: $inst_name or its clock net $net_name is gone after the tree"
  }
  set leaves [::htll_tree_leaves $root]
  if {![llength $leaves]} {
    utl::error FLW 963 "cts: no leaf buffer below $net_name for $inst_name"
  }
  lassign [::htll_centre [[$macro findITerm [lindex $pin_names 0]] getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [::htll_centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }

  # Start the buffer just outside the macro edge that carries the pins; detailed placement legalizes it.
  set box [$macro getBBox]
  set gap [expr {3 * $dbu}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [[$nearest getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 964 [format "cts: %s %s on %s, fed like leaf %s at %.1f um from the pins" \
    $inst_name $pin_names [$buffer getName] [$nearest getName] [expr {double($best) / $dbu}]]
  incr index
}
global_connect

# CONSTRAINTS WITH THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(HTLL_FUNC_SDC)
foreach name [array names ::clock_arrival::chosen] {
  utl::info FLW 965 "cts: port delays of [lindex [split $name ,] 0] refer to [lindex [split $name ,] 1]"
}

# REPAIR
source [file join [file dirname [info script]] repair_budget.tcl]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

# REPORT AFTER REPAIR
# The flow writes 4_cts_final.rpt before this hook, against the clock before the tree,
# so global routing starts from the state in this report instead.
set report $::env(REPORTS_DIR)/4_cts_after_repair.rpt
set handle [open $report w]
puts $handle "Clock tree stage after the repair of flow/cts_post.tcl: SDC read again with the tree built, placement parasitics"
close $handle
report_worst_slack -max -digits 2 >> $report
report_worst_slack -min -digits 2 >> $report
report_tns -max -digits 2 >> $report
report_tns -min -digits 2 >> $report
report_clock_skew -digits 2 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input net fanout} -digits 2 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input net fanout} -digits 2 >> $report
puts "cts: after-repair report in $report"
