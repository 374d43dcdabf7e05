# PORT ARCS PER EDGE
# Measured as make views-check measures them, from the worst path of each port with
# clock uncertainty at zero, but once for each data edge so that the rise and fall
# tables of the model can be moved apart: setup = T - slack - arrival at the port,
# hold = arrival at the port - slack, clock-to-output = arrival at the output.
proc views_edge_arcs {path} {
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set_clock_uncertainty 0 $clock
  set handle [open $path w]

  foreach port [views_ports input] {
    set name [get_full_name $port]
    foreach {kind delay} {setup max hold min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set end_clock [get_property $end endpoint_clock]
        if {$end_clock eq "" || [get_full_name $end_clock] ne "clk"} continue
        set start_arrival [get_property [lindex [get_property $end points] 0] arrival]
        set slack [get_property $end slack]
        if {$kind eq "setup"} {
          set value [expr {$period - $slack - $start_arrival}]
        } else {
          set value [expr {$start_arrival - $slack}]
        }
        puts $handle [format "%s %s %s %.3f" $kind $edge $name $value]
      }
    }
  }

  foreach port [views_ports output] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      set start_clock [get_property $end startpoint_clock]
      if {$start_clock eq "" || [get_full_name $start_clock] ne "clk"} continue
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts $handle [format "output %s %s %.3f" $edge $name $arrival]
    }
  }
  close $handle
}

proc views_ports {direction} {
  set ports {}
  foreach pattern {phy_* hub_*} {
    lappend ports {*}[get_ports -quiet -filter "direction == $direction" $pattern]
  }
  return $ports
}

proc views_read_arcs {path} {
  set arcs {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(setup|hold|output) (rise|fall) (\S+) (-?\d+\.\d+)$} $line -> kind edge port value]} {
      utl::error FLW 950 "views: unparsed line '$line' in $path"
    }
    dict set arcs [list $kind $edge $port] $value
  }
  close $handle
  return $arcs
}
