# PORT ARCS
# Both sides measure the same way, from the worst path of each port with clock
# uncertainty at zero: setup = T - slack - arrival at the port, hold = arrival at
# the port - slack, clock-to-output = arrival at the output. The arrival at the port
# takes out the input delay and the driving cell, which the model does not hold.
proc ::views_port_arcs {inputs outputs path} {
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set_clock_uncertainty 0 $clock
  set handle [open $path w]

  foreach port $inputs {
    set name [get_full_name $port]
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      if {![llength $ends]} {
        puts $handle "$kind $name none"
        continue
      }
      set end [lindex $ends 0]
      set end_clock [get_property $end endpoint_clock]
      if {$end_clock eq "" || [get_full_name $end_clock] ne "clk"} {
        puts $handle "$kind $name other_clock"
        continue
      }
      set start_arrival [get_property [lindex [get_property $end points] 0] arrival]
      set slack [get_property $end slack]
      if {$kind eq "setup"} {
        set value [expr {$period - $slack - $start_arrival}]
      } else {
        set value [expr {$start_arrival - $slack}]
      }
      puts $handle [format "%s %s %.3f" $kind $name $value]
    }
  }

  foreach port $outputs {
    set name [get_full_name $port]
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      puts $handle "output $name none"
      continue
    }
    set end [lindex $ends 0]
    set start_clock [get_property $end startpoint_clock]
    if {$start_clock eq "" || [get_full_name $start_clock] ne "clk"} {
      puts $handle "output $name other_clock"
      continue
    }
    set points [get_property $end points]
    puts $handle [format "output %s %.3f" $name [get_property [lindex $points end] arrival]]
  }
  close $handle
}

# PHY AND HUB PORTS
proc ::views_timed_ports {direction} {
  set ports {}
  foreach pattern {phy_* hub_*} {
    foreach port [get_ports -quiet -filter "direction == $direction" $pattern] {
      lappend ports $port
    }
  }
  return $ports
}
