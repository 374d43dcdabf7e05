read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# DISPLAY
# Cells are drawn as outlines only, with no layer shapes, so grid and wires stay hidden.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# CELLS BY UNIT
# A unit is the first level of an instance name. Synthesis numbers the cells that ABC
# maps (_12345_) without their unit, and the flow adds buffers outside any unit, so such a
# cell takes the unit of the nearest named cell or SRAM that it drives. This is an estimate
# at unit boundaries, where logic that one unit computes for the next is drawn in the next.
set unit_of {}
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set dot [string first . $name]
  if { $dot > 0 && [string match u_* $name] } {
    dict set unit_of $name [string range $name 0 [expr { $dot - 1 }]]
    lappend frontier $inst
  }
}
if { [dict size $unit_of] == 0 } {
  error "layout_picture: no cell of a unit u_* in $::env(PICTURE_DB)"
}

while { [llength $frontier] > 0 } {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if { ![$source isOutputSignal] || [dict exists $unit_of [$driver getName]] } {
          continue
        }
        if { [[$driver getMaster] getType] ne "CORE" } {
          continue
        }
        dict set unit_of [$driver getName] $unit
        lappend next $driver
      }
    }
  }
  set frontier $next
}

set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $unit_of $name] && ![[$inst getMaster] isBlock] } {
    dict lappend members [dict get $unit_of $name] $name
  }
}
set units {}
dict for {unit names} $members {
  lappend units [list $unit [llength $names]]
}
set units [lsort -index 1 -integer -decreasing $units]

# Colours of OpenROAD's highlight groups 0 to 8, for the legend
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff #ffa500}
set legend {}
set group 0
foreach entry $units {
  lassign $entry unit count
  if { $group == [llength $colours] } {
    lappend legend [list "other units, not coloured" #a0a0a0]
    break
  }
  foreach name [dict get $members $unit] {
    gui::highlight_inst $name $group
  }
  lappend legend [list $unit [lindex $colours $group]]
  incr group
}

# MACROS
# Each SRAM is labelled with the name of its wrapper instance (u_retry_data_0 and so on).
# The names are wider than the SRAMs, so the labels of neighbouring columns alternate
# between a sixth of the height above the centre and a sixth below it.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
}
if { [llength $macros] == 0 } {
  error "layout_picture: no macro in $::env(PICTURE_DB)"
}
set columns [lsort -integer -unique [lmap entry $macros { lindex $entry 1 }]]
foreach entry $macros {
  lassign $entry inst x
  set parts [split [$inst getName] .]
  set label [lindex $parts end-1]
  if { [llength $parts] < 2 } {
    set label [$inst getName]
  }
  set box [$inst getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set shift [expr { [$box getDY] / 6 }]
  if { [lsearch -exact $columns $x] % 2 == 0 } {
    set shift [expr { -$shift }]
  }
  gui::add_label [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y + $shift }]] $label center white 7
}

# LEGEND
# The legend stands in a band east of the die.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set line [expr { $height / 14.0 }]
set y [expr { $height - $line }]
foreach entry $legend {
  lassign $entry text colour
  gui::add_label [expr { $width + 4 }] $y $text "left center" $colour 9
  set y [expr { $y - $line }]
}
gui::add_label [expr { $width + 4 }] $y "SRAMs named in white" "left center" white 9

# A small margin west of the die keeps the labels of the west column whole.
set band [expr { $width * 0.35 }]
save_image -area [list -8 0 [expr { $width + $band }] $height] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
