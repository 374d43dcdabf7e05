set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAIN OF A FLOP
# Walks back from the clock pin through buffers, inverters and clock gates to a
# port. The domain is the port and the active edge there.
proc clock_domain {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]/$edge"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$cell findITerm CLK]
      continue
    }
    set inputs [lmap candidate [$cell getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    if {[string match INV* $master_name]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY DOMAIN
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    utl::error FLW 940 "scan_stitch: no clock port found behind [$inst getName]"
  }
  dict lappend domains $domain $inst
  dict set domain_of [$inst getName] $domain
}
puts "scan_stitch: domains [dict map {domain insts} $domains {llength $insts}]"

# SYNCHRONIZER FIRST STAGES
# A flop with a flop of another domain in the near fan-in of its D pin (the
# synchronizer's reset gate sits in between) is a crossing endpoint. A chain must
# not end on one, since scan_out would then be timed from a crossing.
proc fanin_flops {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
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

set first_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $domain_of $name]} continue
  foreach source [fanin_flops [$inst findITerm D] 3] {
    set source_name [$source getName]
    if {[dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne [dict get $domain_of $name]} {
      dict set first_stages $name 1
    }
  }
}
puts "scan_stitch: [dict size $first_stages] crossing endpoints kept off chain ends"

# CHAIN ASSIGNMENT
# The ring_clk domain takes the last chain. Every other domain gets chains in
# proportion to its size, and each chain is a slab of the die ordered in a
# serpentine so that neighbours on the chain are neighbours on the die.
set chain_count $::env(HTLL_SCAN_CHAINS)
set ring_domain ""
foreach domain [dict keys $domains] {
  if {[string match ring_clk/* $domain]} {
    set ring_domain $domain
  }
}
if {$ring_domain eq "" || [llength [dict keys $domains]] > $chain_count} {
  utl::error FLW 941 "scan_stitch: cannot give each of [dict keys $domains] its own chain with the ring domain last"
}
set other_domains [lsort [lsearch -all -inline -not -exact [dict keys $domains] $ring_domain]]
set other_flops 0
foreach domain $other_domains {
  incr other_flops [llength [dict get $domains $domain]]
}
set free_chains [expr {$chain_count - 1}]
set plan {}
set remaining_domains [llength $other_domains]
foreach domain $other_domains {
  incr remaining_domains -1
  set size [llength [dict get $domains $domain]]
  set share [expr {max(1, min($free_chains - $remaining_domains, round(double($size) / $other_flops * ($chain_count - 1))))}]
  if {$remaining_domains == 0} {
    set share $free_chains
  }
  incr free_chains -$share
  lappend plan $domain $share
}
lappend plan $ring_domain 1

set chains {}
foreach {domain share} $plan {
  set flops [lmap inst [dict get $domains $domain] {list {*}[location $inst] $inst}]
  set flops [lsort -integer -index 0 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $share))}]
  for {set slab 0} {$slab < $share} {incr slab} {
    set members [lrange $flops [expr {$slab * $per_chain}] [expr {($slab + 1) * $per_chain - 1}]]
    set band [expr {int(10 * $dbu)}]
    set ordered {}
    foreach member $members {
      lassign $member x y inst
      set row [expr {$y / $band}]
      lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set insts [lmap member $ordered {lindex $member 2}]
    set last [lindex $insts end]
    if {[dict exists $first_stages [$last getName]]} {
      for {set index [expr {[llength $insts] - 2}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $insts $index] getName]]} break
      }
      if {$index < 0} {
        utl::error FLW 942 "scan_stitch: chain in $domain holds only synchronizer first stages"
      }
      set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
    }
    lappend chains [list $domain $insts]
  }
}
if {[llength $chains] != $chain_count} {
  utl::error FLW 943 "scan_stitch: planned [llength $chains] chains, expected $chain_count"
}

# CONNECTIONS
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    utl::error FLW 944 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

set enable_net [port_net $block scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-14s %7s  %s" chain domain flops "first ... last"]
set index 0
foreach chain $chains {
  lassign $chain domain insts
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $insts {
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL drives scan_out with a constant until the chain takes it over.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL" && $old_net ne ""} {
    $bterm disconnect
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $previous
  puts $report [format "%-6d %-14s %7d  %s ... %s" $index $domain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  incr index
}
close $report
puts "scan_stitch: stitched $index chains, report in $::env(REPORTS_DIR)/scan_chains.txt"

# SCAN PORT BUFFERS
# The flow buffers the ports before this hook, when the scan ports still drive
# nothing, so each scan port gets its own buffer here, placed at the pin.
# Otherwise a chain whose first or last flop lies near its pin (chain 15, next to
# the ring pins) keeps the port on a flop's pin with no buffer between.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
proc port_buffer_location {bterm core} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}
set buffered 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach direction {in out} {
    set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_${direction}_port_buffer_$chain"]
    if {$direction eq "in"} {
      # The port keeps its net, whose name is the port's, and the loads move behind the buffer
      set port_net [$bterm getNet]
      set inner_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    } else {
      set inner_net [$bterm getNet]
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $port_net
    }
    $buffer setLocation {*}[port_buffer_location $bterm $core]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
puts "scan_stitch: $buffered scan port buffers"

# SUPPLIES
# Port buffers, placement repair buffers and the new chain nets' cells came after the grid.
global_connect
