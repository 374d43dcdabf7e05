source [file join [file dirname [info script]] views_arcs.tcl]

set views $::env(HTLL_VIEWS)
set corner $::env(HTLL_VIEW_CORNER)
set output_dir $::env(HTLL_VIEWS_CHECK)
set lef $views/marimba_htll.lef
set liberty $views/marimba_htll_$corner.lib
set sdc $views/marimba_htll.sdc
set layout [expr {$::env(HTLL_VIEWS_LAYOUT) eq "1"}]

set failures 0
proc fail {check message} {
  global failures
  puts "VIEWS FAIL $check: $message"
  incr failures
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

foreach file [list $lef $liberty $sdc $::env(HTLL_RTL_TOP) $::env(HTLL_PIN_ORDER)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail files "$file is missing or empty"
  }
}
if {$failures} {
  exit 1
}

# RTL PORTS
# The port list of the top module, one declaration a line with numeric ranges.
set ports {}
set inside 0
foreach line [split [read_text $::env(HTLL_RTL_TOP)] "\n"] {
  set line [string trim [regsub {//.*} $line ""]]
  if {!$inside} {
    if {[regexp {^\)\s*\(\s*$} $line]} {
      set inside 1
    }
    continue
  }
  if {$line eq ""} continue
  if {$line eq ");"} {
    set inside 2
    break
  }
  if {![regexp {^(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$} $line -> direction msb lsb name]} {
    fail rtl "unparsed port line '$line' in $::env(HTLL_RTL_TOP)"
    continue
  }
  if {$msb eq ""} {
    dict set ports $name [list $direction {}]
  } else {
    dict set ports $name [list $direction [list $msb $lsb]]
  }
}
if {$inside != 2 || ![dict size $ports]} {
  fail rtl "no complete port list in $::env(HTLL_RTL_TOP)"
}
if {$failures} {
  exit 1
}

set bits {}
dict for {name entry} $ports {
  lassign $entry direction range
  if {![llength $range]} {
    dict set bits $name $name
    continue
  }
  lassign $range msb lsb
  for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
    dict set bits "$name\[$index\]" $name
  }
}

# TOP NETLIST
# One instance, every port on a top port of the same name.
file mkdir $output_dir
set netlist $output_dir/marimba_htll_top.v
set handle [open $netlist w]
puts $handle "module marimba_htll_top ("
puts $handle "  [join [dict keys $ports] ",\n  "]"
puts $handle ");"
dict for {name entry} $ports {
  lassign $entry direction range
  set width [expr {[llength $range] ? "\[[join $range :]\] " : ""}]
  puts $handle "  $direction $width$name;"
}
set connections [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}]
puts $handle "  marimba_htll u_htll ("
puts $handle "    [join $connections ",\n    "]"
puts $handle "  );"
puts $handle "endmodule"
close $handle

# LAYERS OF THE ABSTRACT
# Read from the text, since the seven-layer technology would not load a shape above M7.
set tech_layers {}
foreach {-> name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*$} [read_text $::env(TECH_LEF)]] {
  lappend tech_layers $name
}
if {$layout} {
  set used {}
  set line_number 0
  foreach line [split [read_text $lef] "\n"] {
    incr line_number
    if {![regexp {^\s*LAYER\s} $line]} continue
    if {![regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> name]} {
      fail layers "unparsed LAYER statement at line $line_number of $lef"
      continue
    }
    dict incr used $name
  }
  set foreign [lmap name [dict keys $used] {expr {$name in $tech_layers ? [continue] : $name}}]
  if {![dict size $used]} {
    fail layers "no LAYER statement in $lef"
  } elseif {[llength $foreign]} {
    fail layers "layers not in the seven-layer stack: [join $foreign {, }]"
  } else {
    puts "VIEWS PASS layers: [join [lsort [dict keys $used]] {, }], none above M7"
  }
}

# LOAD AS THE HUB WOULD
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $lef
  read_liberty $liberty
  read_verilog $netlist
  link_design marimba_htll_top
} message]} {
  fail load "$lef, $liberty and the top netlist do not load: $message"
  exit 1
}
set master [[ord::get_db] findMaster marimba_htll]
if {$master eq "NULL"} {
  fail load "no macro marimba_htll in $lef"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# PINS AGAINST THE PIN ORDER
if {$layout} {
  set placement {}
  set line_number 0
  foreach line [split [read_text $::env(HTLL_PIN_ORDER)] "\n"] {
    incr line_number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set names [lassign $line edge from to layers]
    if {$edge ni {north south east west} || ![string is double -strict $from] || ![string is double -strict $to]
        || ![llength $names] || ![regexp {^M\d(,M\d)*$} $layers]} {
      fail pins "unparsed line $line_number of $::env(HTLL_PIN_ORDER)"
      continue
    }
    foreach name $names {
      if {![dict exists $ports $name]} {
        fail pins "$name in $::env(HTLL_PIN_ORDER) is no RTL port"
        continue
      }
      dict set placement $name [list $edge $from $to [split $layers ,]]
    }
  }

  set misses {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] $mterm
  }
  dict for {bit name} $bits {
    if {![dict exists $placement $name]} {
      lappend misses "$bit has no line in the pin order"
      continue
    }
    if {![dict exists $lef_pins $bit]} {
      lappend misses "$bit is no pin of the abstract"
      continue
    }
    lassign [dict get $placement $name] edge from to layers
    set shapes 0
    foreach mpin [[dict get $lef_pins $bit] getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [$box getTechLayer]
        set x_low [expr {double([$box xMin]) / $dbu}]
        set x_high [expr {double([$box xMax]) / $dbu}]
        set y_low [expr {double([$box yMin]) / $dbu}]
        set y_high [expr {double([$box yMax]) / $dbu}]
        switch $edge {
          north {set on_edge [expr {abs($y_high - $height) < 1e-6}]; set along [expr {($x_low + $x_high) / 2 / $width}]}
          south {set on_edge [expr {abs($y_low) < 1e-6}]; set along [expr {($x_low + $x_high) / 2 / $width}]}
          east  {set on_edge [expr {abs($x_high - $width) < 1e-6}]; set along [expr {($y_low + $y_high) / 2 / $height}]}
          west  {set on_edge [expr {abs($x_low) < 1e-6}]; set along [expr {($y_low + $y_high) / 2 / $height}]}
        }
        set edge_length [expr {$edge in {north south} ? $width : $height}]
        set slack_along [expr {double([$layer getPitch]) / $dbu / $edge_length}]
        if {![string match M* [$layer getName]] || [$layer getName] ni $layers} {
          lappend misses "$bit is on [$layer getName], not on [join $layers ,]"
        } elseif {!$on_edge} {
          lappend misses "$bit does not reach the $edge edge"
        } elseif {$along < $from - $slack_along || $along > $to + $slack_along} {
          lappend misses [format "%s lies at %.3f of the %s edge, outside %s to %s" $bit $along $edge $from $to]
        }
      }
    }
    if {!$shapes} {
      lappend misses "$bit has no shape"
    }
  }
  dict for {pin mterm} $lef_pins {
    if {![dict exists $bits $pin]} {
      lappend misses "$pin is a pin of the abstract but no RTL port"
    }
  }
  if {[llength $misses]} {
    fail pins "[llength $misses] misses, first: [join [lrange $misses 0 4] {; }]"
  } else {
    puts "VIEWS PASS pins: [dict size $bits] RTL port bits are pins of the abstract on the edge, span and layer of the pin order"
  }
}

# CONSTRAINTS OF THE MODEL
# The clocks and output loads of the block's own SDC, clocks propagated from the top ports
# and no input drivers, so that each arc is read as the model holds it. In ideal clock mode
# OpenSTA moves every check by the model's clock tree path, which the hub's timing after its
# own tree does not.
foreach line [split [read_text $sdc] "\n"] {
  if {[regexp {^(create_clock|set_load)\s} $line]} {
    eval $line
  }
}
if {![llength [get_clocks -quiet clk]]} {
  fail load "no clock clk in $sdc"
  exit 1
}
set_propagated_clock [all_clocks]
set inputs [::views_timed_ports input]
set outputs [::views_timed_ports output]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
::views_port_arcs $inputs $outputs $output_dir/model_${corner}_raw.txt

# OCV OF THE FUNCTION SDC
# The hub derates every cell, the model's arcs among them, by the specification's OCV.
# Only the global derates apply, since the model has none of the block's cells.
set derates 0
foreach line [split [read_text $::env(HTLL_FUNC_SDC)] "\n"] {
  if {[regexp {^set_timing_derate -(early|late) [0-9.]+ -(cell_delay|net_delay)\s*$} $line]} {
    eval $line
    incr derates
  }
}
if {$derates != 4} {
  fail load "expected four global derates in $::env(HTLL_FUNC_SDC), found $derates"
}
set result $output_dir/model_$corner.txt
::views_port_arcs $inputs $outputs $result
set handle [open $result a]
puts $handle [format "size %.3f %.3f" $width $height]
lassign $::env(HTLL_CORE_SIZE) core_width core_height
set margin $::env(HTLL_CORE_MARGIN)
puts $handle [format "outline %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
close $handle
puts "views: $corner model arcs of [llength $inputs] inputs and [llength $outputs] outputs in $result"
exit [expr {$failures ? 1 : 0}]
