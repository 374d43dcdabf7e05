source [file join [file dirname [info script]] views_ports.tcl]

set corner $::env(HTLL_VIEW_CORNER)
set views $::env(HTLL_VIEWS)
set work $::env(HTLL_VIEWS_WORK)
set raw_liberty $work/marimba_htll_${corner}_raw.lib

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# TOP NETLIST
# One instance with every port on a top port, as the hub reads the model.
set declarations {}
foreach line [split [read_text $views/marimba_htll.v] "\n"] {
  if {[regexp {^\s*wire\s} $line]} break
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);$} $line -> direction range name]} {
    lappend declarations $name "$direction $range$name;"
  }
}
if {![llength $declarations]} {
  utl::error FLW 951 "views: no port declarations in $views/marimba_htll.v"
}
set top $work/marimba_htll_top.v
set handle [open $top w]
puts $handle "module marimba_htll_top ([join [dict keys $declarations] {, }]);"
dict for {name declaration} $declarations {
  puts $handle "  $declaration"
}
set connections [lmap name [dict keys $declarations] {format ".%s(%s)" $name $name}]
puts $handle "  marimba_htll u_htll ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_lef $::env(TECH_LEF)
read_lef $views/marimba_htll.lef
read_liberty $raw_liberty
read_verilog $top
link_design marimba_htll_top

# CONDITIONS OF THE HUB
# Clocks and loads of the block's SDC, clocks propagated from the top ports, port
# delays at zero and the function SDC's global derates, which the hub puts on every
# cell and so on the model's arcs too.
foreach line [split [read_text $views/marimba_htll.sdc] "\n"] {
  if {[regexp {^(create_clock|set_load)\s} $line]} {
    eval $line
  }
}
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [views_ports input]
set_output_delay 0 -clock clk [views_ports output]

set derates 0
foreach line [split [read_text $::env(HTLL_FUNC_SDC)] "\n"] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -(cell_delay|net_delay)\s*$} $line -> side factor type]} {
    eval $line
    dict set derate $side $type $factor
    incr derates
  }
}
if {$derates != 4} {
  utl::error FLW 952 "views: expected four global derates in $::env(HTLL_FUNC_SDC), found $derates"
}

views_edge_arcs $work/model_$corner.txt

# SHIFTS
# Each table moves by the block's figure less the model's. A setup or hold value is not
# scaled by the hub's derate, but a clock-to-output arc is, so its shift is divided by
# the late cell derate.
set block [views_read_arcs $work/block_$corner.txt]
set model [views_read_arcs $work/model_$corner.txt]
set late [dict get $derate late cell_delay]
set shifts {}
dict for {key value} $block {
  if {![dict exists $model $key]} {
    utl::error FLW 953 "views: [join $key] has a block figure but none in the $corner model"
  }
  set shift [expr {$value - [dict get $model $key]}]
  if {[lindex $key 0] eq "output"} {
    set shift [expr {$shift / $late}]
  }
  dict set shifts $key $shift
}

# SHIFTED LIBERTY
# The model's tables are one value a line. Only the arcs of clk move.
set tables {
  setup_rising,rise_constraint {setup rise} setup_rising,fall_constraint {setup fall}
  hold_rising,rise_constraint {hold rise} hold_rising,fall_constraint {hold fall}
  rising_edge,cell_rise {output rise} rising_edge,cell_fall {output fall}
}
set text ""
set pin ""
set related ""
set type ""
set table ""
set moved {}
foreach line [split [string trimright [read_text $raw_liberty] "\n"] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"(\w+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] && $related eq "clk"
             && [dict exists $tables $type,$table]} {
    set key [list {*}[dict get $tables $type,$table] $pin]
    if {[dict exists $shifts $key]} {
      set shift [dict get $shifts $key]
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line "$head[join $values ,]$tail"
      dict set moved $key $shift
    } elseif {[string match phy_* $pin] || [string match hub_* $pin]} {
      utl::error FLW 954 "views: no $corner block figure for [join $key] of the model"
    }
  }
  append text $line "\n"
}
if {[dict size $moved] != [dict size $shifts]} {
  utl::error FLW 955 "views: [dict size $shifts] block figures but [dict size $moved] tables of the $corner model found"
}
set handle [open $views/marimba_htll_$corner.lib w]
puts -nonewline $handle $text
close $handle

# SUMMARY
foreach kind {setup hold output} {
  set largest 0.0
  set largest_key {none none none}
  set count 0
  dict for {key shift} $moved {
    if {[lindex $key 0] ne $kind} continue
    incr count
    if {abs($shift) > abs($largest)} {
      set largest $shift
      set largest_key $key
    }
  }
  puts [format "views: %s %s moved in %d tables, largest %+.2f ps at %s %s" \
    $corner $kind $count $largest [lindex $largest_key 2] [lindex $largest_key 1]]
}
