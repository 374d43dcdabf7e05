#!/usr/bin/env tclsh
lassign $argv case source_dir target_dir
if {$case eq "" || $source_dir eq "" || $target_dir eq ""} {
  puts stderr "usage: views_spoil.tcl lef_m8|lef_pins|lef_size|lib_timing|spef_missing SOURCE_VIEWS TARGET_VIEWS"
  exit 2
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# One pattern must match exactly once, so that a changed view format stops the case.
proc replace_once {text pattern replacement} {
  set count [regsub -all -- $pattern $text $replacement result]
  if {$count != 1} {
    puts stderr "views_spoil: pattern '$pattern' matched $count times"
    exit 1
  }
  return $result
}

# Adds a shift in ps to every table of one timing group of a pin, delays and transitions alike.
proc shift_group {text pin timing_type shift} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    puts stderr "views_spoil: no pin $pin"
    exit 1
  }
  set type_at [string first "timing_type : $timing_type;" $text $start]
  set next_pin [string first "pin(" $text [expr {$start + 1}]]
  if {$type_at < 0 || ($next_pin >= 0 && $type_at > $next_pin)} {
    puts stderr "views_spoil: no $timing_type group on $pin"
    exit 1
  }
  set group_end [string first "\n      \}" $text $type_at]
  set group [string range $text $type_at $group_end]
  set shifted ""
  set rest $group
  while {[regexp -indices {values\("([^"]*)"\)} $rest whole inner]} {
    set values [split [string range $rest {*}$inner] ,]
    set values [join [lmap value $values {format %.5f [expr {[string trim $value] + $shift}]}] ", "]
    append shifted [string range $rest 0 [expr {[lindex $inner 0] - 1}]] $values
    set rest [string range $rest [expr {[lindex $inner 1] + 1}] end]
  }
  append shifted $rest
  return [string replace $text $type_at $group_end $shifted]
}

file delete -force $target_dir
file mkdir $target_dir
foreach file [glob -directory $source_dir *] {
  file copy $file $target_dir
}
set lef $target_dir/marimba_htll.lef

switch $case {
  lef_m8 {
    # obstruction on M8
    set text [read_text $lef]
    set text [replace_once $text {\n  OBS\n} "\n  OBS\n    LAYER M8 ;\n     RECT  10 10 20 20 ;\n"]
    write_text $lef $text
  }
  lef_pins {
    # hub_stop_ack on M4, phy_rx_valid 1 um off the south edge
    set text [read_text $lef]
    set text [replace_once $text {(PIN hub_stop_ack\n(?:[^\n]*\n){3}\s*LAYER) M5 ;} {\1 M4 ;}]
    set text [replace_once $text {(PIN phy_rx_valid\n(?:[^\n]*\n){4}\s*RECT\s+\S+) 0 (\S+) 0.3 ;} {\1 1 \2 1.3 ;}]
    write_text $lef $text
  }
  lef_size {
    # abstract 0.108 um wider than the die
    set text [read_text $lef]
    set text [replace_once $text {SIZE 223.992 BY} {SIZE 224.1 BY}]
    write_text $lef $text
  }
  lib_timing {
    # setup, hold and clock-to-output of one port each per corner
    set path $target_dir/marimba_htll_slow.lib
    set text [read_text $path]
    set text [shift_group $text phy_rx_valid setup_rising 5.0]
    set text [shift_group $text phy_link_up hold_rising 5.0]
    set text [shift_group $text {phy_tx_data[5]} rising_edge 20.0]
    write_text $path $text
    set path $target_dir/marimba_htll_fast.lib
    set text [read_text $path]
    set text [shift_group $text hub_tx_posted_valid setup_rising 5.0]
    set text [shift_group $text hub_stop_req hold_rising 5.0]
    set text [shift_group $text {hub_rx_read_data[0]} rising_edge 20.0]
    write_text $path $text
  }
  spef_missing {
    # no fast SPEF
    file delete $target_dir/marimba_htll_fast.spef
  }
  default {
    puts stderr "views_spoil: no case $case"
    exit 2
  }
}
puts "views_spoil: wrote $case in $target_dir"
