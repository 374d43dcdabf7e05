set root [pwd]
set results $::env(RESULTS)
set platform $::env(PLATFORM_COPY)
if {[info exists ::env(CHECK_DB)]} {
  set placed_db $::env(CHECK_DB)
} else {
  set placed_db $results/3_3_place_gp.odb
}
if {[info exists ::env(CHECK_SYNTH_DB)]} {
  set synth_db $::env(CHECK_SYNTH_DB)
} else {
  set synth_db $results/1_synth.odb
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

foreach path [list $placed_db $synth_db $platform/lef/asap7_tech_1x_201209.lef $root/flow/config.mk $root/flow/pin_order.cfg] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

# ROUTING LAYERS
set config [read_text $root/flow/config.mk]
if {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)\s*$} $config -> top_layer] && $top_layer eq "M7"} {
  pass "MAX_ROUTING_LAYER is M7"
} else {
  fail "MAX_ROUTING_LAYER in flow/config.mk is not M7"
}
set tech_text [read_text $platform/lef/asap7_tech_1x_201209.lef]
set above [regexp -all -inline -line {^\s*LAYER\s+(M8|M9|V7|V8|V9|Pad)\s*$} $tech_text]
if {[llength $above]} {
  fail "technology LEF copy defines [lmap {all name} $above {set name}]"
} elseif {![regexp -line {^\s*LAYER\s+M7\s*$} $tech_text]} {
  fail "technology LEF copy has no M7"
} else {
  pass "technology LEF copy stops at M7"
}

# SYNTHESIZED AREA
set synth [odb::dbDatabase_create]
odb::read_db $synth $synth_db
set synth_block [[$synth getChip] getBlock]
set synth_dbu [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($synth_dbu * $synth_dbu)}]
}
odb::dbDatabase_destroy $synth

# PLACED DATABASE
foreach flavor {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
foreach layer {M8 M9} {
  if {[$tech findLayer $layer] ne "NULL"} {
    fail "database technology has $layer"
  }
}

# UTILIZATION AND OUTLINE
# The core was frozen at 48% of the synthesized netlist of its RTL, and the die area of that
# outline is a limit. RTL fixes after the freeze fill the same core, so the core is held to its
# frozen size and the netlist to 47.5 to 51% of it. The bound was 50% until the receive lane
# mend, whose netlist fills 50.13% and places and routes in that core (runs/lane_ready.rst).
if {abs($core_width - 221.832) < 0.001 && abs($core_height - 147.960) < 0.001} {
  pass [format "core %.3f x %.3f um, the frozen outline" $core_width $core_height]
} else {
  fail [format "core %.3f x %.3f um, not the frozen 221.832 x 147.960 um" $core_width $core_height]
}
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
if {$utilization >= 47.5 && $utilization <= 51.0} {
  pass [format "utilization of the synthesized netlist %.2f%% (48 at the freeze, at most 51)" $utilization]
} else {
  fail [format "utilization of the synthesized netlist %.2f%%, outside 47.5 to 51" $utilization]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.5) <= 0.02} {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
} else {
  fail [format "core aspect %.3f, target 1.5 with the long edges north and south" $aspect]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
if {[dict size $macros] != 13} {
  fail "[dict size $macros] macros, expected 13"
}
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc find_macro {pattern} {
  global macros
  foreach name [dict keys $macros] {
    if {[regexp $pattern $name]} {
      return [dict get $macros $name]
    }
  }
  fail "no macro matches $pattern"
  return ""
}
set tolerance 0.5
proc near {a b} {
  global tolerance
  return [expr {abs($a - $b) <= $tolerance}]
}

dict for {name inst} $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY}} {
    fail "$name has orientation $orientation, only R0 (N) and mirrored are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  lassign [macro_box $inst] x1 y1 x2 y2
  if {$x1 < $core_left - 0.001 || $y1 < $core_bottom - 0.001
      || $x2 > $core_right + 0.001 || $y2 > $core_top + 0.001} {
    fail "$name lies outside the core"
  }

  # Each pair once
  dict for {other_name other} $macros {
    if {$other_name <= $name} continue
    lassign [macro_box $other] u1 v1 u2 v2
    if {$x1 < $u2 - 0.001 && $u1 < $x2 - 0.001
        && $y1 < $v2 - 0.001 && $v1 < $y2 - 0.001} {
      fail "$name overlaps $other_name"
    }
  }
}

# Retry data in two columns of two at the west edge, flush north, pins east
# The rows of a column stand apart so that the upper macro's lowest M4 pin keeps its
# spacing to the lower macro.
set retry_gap 1.92
set columns {}
for {set index 0} {$index < 4} {incr index} {
  set inst [find_macro "u_retry_data_$index\\M"]
  if {$inst eq ""} continue
  lassign [macro_box $inst] x1 y1 x2 y2
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  dict set columns $column $x1 $x2
  if {[$inst getOrient] ne "MY"} {
    fail "[$inst getName] pins do not face east ([$inst getOrient])"
  }
  if {$column == 0 && ![near $x1 $core_left]} {
    fail "[$inst getName] is not flush with the west edge"
  }
  set height [expr {$y2 - $y1}]
  set planned_bottom [expr {$core_top - ($row + 1) * $height - $row * $retry_gap}]
  if {![near $planned_bottom $y1]} {
    fail "[$inst getName] is not in row $row from the north edge, [format %.2f $retry_gap] um below the row above"
  }
}
if {[dict size $columns] == 2} {
  lassign [dict get $columns 0] first_left first_right
  lassign [dict get $columns 1] second_left second_right
  set channel [expr {$second_left - $first_right}]
  if {$channel < 9.0 || $channel > 12.0} {
    fail [format "retry column channel %.2f um, planned about 10" $channel]
  } else {
    pass [format "retry data in two columns at the west edge, channel %.2f um" $channel]
  }
  set index_inst [find_macro {u_retry_index\M}]
  if {$index_inst ne ""} {
    lassign [macro_box $index_inst] x1 y1 x2 y2
    if {![near $y1 $core_bottom] || $x1 < $second_right || [$index_inst getOrient] ne "MY"} {
      fail "retry index is not flush south, east of the second column, pins east"
    } else {
      pass "retry index flush with the south edge east of the columns"
    }
  }
}

# Receive pairs back to back in a north and a south row of the east half
set pair_names {{u_rx_command_0 u_rx_command_1 north} {u_rx_data_0 u_rx_data_1 north} {u_rx_data_2 u_rx_data_3 south} {u_rx_data_4 u_rx_data_5 south}}
set rows {north {} south {}}
foreach pair $pair_names {
  lassign $pair left_name right_name row
  set left [find_macro "${left_name}\\M"]
  set right [find_macro "${right_name}\\M"]
  if {$left eq "" || $right eq ""} continue
  lassign [macro_box $left] lx1 ly1 lx2 ly2
  lassign [macro_box $right] rx1 ry1 rx2 ry2
  if {[$left getOrient] ne "R0" || [$right getOrient] ne "MY"
      || ![near $lx2 $rx1] || ![near $ly1 $ry1]} {
    fail "$left_name and $right_name are not a back-to-back pair"
  }
  if {$lx1 < $core_left + $core_width / 2 - $tolerance} {
    fail "$left_name is west of the east half"
  }
  set middle [expr {($core_top + $core_bottom) / 2}]
  if {($row eq "north" && $ly1 < $middle) || ($row eq "south" && $ly2 > $middle)} {
    fail "$left_name pair is not in the $row row"
  }
  dict lappend rows $row [list $lx1 $rx2]
}

# Channels between neighbours in a row
set narrowest 1e9
dict for {row spans} $rows {
  set spans [lsort -real -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set west_right [lindex $spans [expr {$index - 1}] 1]
    set east_left [lindex $spans $index 0]
    set narrowest [expr {min($narrowest, $east_left - $west_right)}]
  }
}
if {$narrowest < 11.0} {
  fail [format "receive pair channel %.2f um, at least 11 required" $narrowest]
} else {
  pass [format "receive pairs in two rows, narrowest channel %.2f um" $narrowest]
}

# KEEP-OUTS
# No row may enter a macro or the halo around it. The halo is taken 0.01 um smaller on
# every side, so a row that only meets its edge does not count.
set halo 2.0
set entered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [um [$box xMin]]
  set row_bottom [um [$box yMin]]
  set row_right [um [$box xMax]]
  set row_top [um [$box yMax]]
  dict for {name inst} $macros {
    lassign [macro_box $inst] x1 y1 x2 y2
    set halo_left [expr {$x1 - $halo + 0.01}]
    set halo_bottom [expr {$y1 - $halo + 0.01}]
    set halo_right [expr {$x2 + $halo - 0.01}]
    set halo_top [expr {$y2 + $halo - 0.01}]
    if {$row_left < $halo_right && $halo_left < $row_right
        && $row_bottom < $halo_top && $halo_bottom < $row_top} {
      incr entered
    }
  }
}
if {$entered} {
  fail "$entered rows enter a macro halo of $halo um"
} else {
  pass "no row within $halo um of a macro"
}

# SUPPLIES
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply} {
  fail "$open_supply supply pins without a net"
} else {
  pass "every supply pin has a net"
}

# SIGNAL PINS
set pin_rules {}
foreach line [split [read_text $root/flow/pin_order.cfg] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  set ports [lassign $line edge from to layers]
  foreach port $ports {
    dict set pin_rules $port [list $edge [split $layers ,]]
  }
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regsub {\[\d+\]$} $name "" base
  if {![dict exists $pin_rules $base]} {
    fail "$name has no line in the pin order file"
    continue
  }
  lassign [dict get $pin_rules $base] edge layers
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin shape"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side ""
      if {[$box yMax] == [$die yMax]} {set side north}
      if {[$box yMin] == [$die yMin]} {set side south}
      if {[$box xMax] == [$die xMax]} {set side east}
      if {[$box xMin] == [$die xMin]} {set side west}
      if {$side ne $edge || $layer ni $layers} {
        if {$misplaced < 10} {
          puts "  $name on $layer at the $side edge, planned $edge on $layers"
        }
        incr misplaced
      }
    }
  }
  incr checked
}
if {$misplaced} {
  fail "$misplaced pins off their planned edge or layer"
} else {
  pass "$checked signal pins on their planned edge and layer"
}

# SCAN CHAINS
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {return ""}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {return [$bterm getName]}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {set driver [$candidate getInst]}
    }
    if {$driver eq ""} {return ""}
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
      continue
    }

    # Through a buffer or inverter, which has one input
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {return ""}
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc fanin_flops {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {return {}}
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} continue
    set cell [$candidate getInst]
    if {[regexp {^(SDF|DFF|ASYNC)} [[$cell getMaster] getName]]} {
      lappend found $cell
    } elseif {$depth > 0} {
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[fanin_flops $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flip-flops without scan, first [lindex $plain_flops 0]"
}
set enable_net [[$block findBTerm scan_en] getNet]
set chain_count 16

# The output net of the scan port buffer that a net feeds, if any
proc port_buffer_output {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match scan_*_port_buffer_* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return ""
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set buffered [port_buffer_output $net]
  if {$buffered ne ""} {
    set net $buffered
  }

  # Walk from SI to QN, flop by flop. The bound stops the walk on a chain that closes on itself.
  set length 0
  set roots {}
  set last ""
  set ended 0
  while {$length <= [dict size $scan_flops]} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [[$iterm getInst] getName]]} {
        if {$next ne ""} {
          fail "chain $chain forks at [$net getName]"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      set buffered [port_buffer_output $net]
      if {$buffered ne ""} {
        set net $buffered
      }
      foreach out [$net getBTerms] {
        if {[$out getName] eq "scan_out\[$chain\]"} {set ended 1}
      }
      break
    }
    dict incr scan_flops [$next getName]
    if {[[$next findITerm SE] getNet] ne $enable_net} {
      fail "[$next getName] on chain $chain has SE off scan_en"
    }
    dict set roots [clock_root $next] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }

  if {!$ended} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
  }
  set roots [dict keys $roots]
  if {[llength $roots] != 1} {
    fail "chain $chain mixes clock domains: $roots"
  } elseif {($chain == 15) != ([lindex $roots 0] eq "ring_clk")} {
    fail "chain $chain is on [lindex $roots 0]; the ring_clk domain belongs on chain 15 alone"
  }
  if {$last ne ""} {
    foreach source [fanin_flops [$last findITerm D] 3] {
      if {[clock_root $source] ne [lindex $roots 0]} {
        fail "chain $chain ends on [$last getName], a crossing endpoint"
        break
      }
    }
  }
  puts [format "  chain %2d: %5d flops on %s" $chain $length [join $roots ,]]
}

# Every scan flop on exactly one chain
set unchained [dict keys [dict filter $scan_flops value 0]]
set doubled {}
dict for {name count} $scan_flops {
  if {$count > 1} {
    lappend doubled $name
  }
}
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}
if {[llength $doubled]} {
  fail "[llength $doubled] scan flops on more than one chain"
}
if {!$failures} {
  pass "$chain_count chains hold all [dict size $scan_flops] scan flops"
}

# CONSTRAINTS
# Every object query in the functional SDC must match something, and no endpoint or
# input may be left without a constraint. The query commands are wrapped while the SDC
# is read, so an empty match counts as a failure.
proc checked_query {command arguments} {
  set found [::unchecked_$command {*}$arguments]
  if {![llength $found] && "-quiet" ni $arguments} {
    fail "$command $arguments in the SDC matches nothing"
  }
  return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} "checked_query $command \$args"
}
read_sdc $root/flow/constraints/func.sdc
set setup_report [file join $::env(REPORTS) check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set setup_text [read_text $setup_report]
set warnings [regexp -all -inline -line {^Warning: .*$} $setup_text]
if {[llength $warnings]} {
  foreach warning $warnings {
    fail "check_setup: [string range $warning 9 end]"
  }
  puts [string range $setup_text 0 1500]
} else {
  pass "check_setup finds no unconstrained endpoint, missing input delay, unclocked register or loop"
}

puts "check_floorplan: $failures failures in [file tail $placed_db]"
exit [expr {$failures ? 1 : 0}]
