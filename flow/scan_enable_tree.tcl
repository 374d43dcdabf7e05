set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE TREE
# scan_en reaches every scan flop. repair_design buffers a net of that size as a
# chain about twenty buffers deep, and the flow times scan_en at the full clock
# because it leaves the port free for hold repair, so the chain alone missed by
# 1.4 ns. The net is split here into a tree by location before repair_design runs.
set fanout 24
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

# Splits {x y iterm} items in halves across the longer side until each part has at most size items.
proc ::htll_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::htll_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [::htll_split [lrange $sorted $half end] $size]]
}

set root [$block findNet scan_en]
if {$root eq "NULL"} {
  utl::error FLW 970 "scan_enable_tree: no net scan_en"
}
set level 0
while {1} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set box [$iterm getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $loads] <= $fanout} break
  set clusters [::htll_split $loads $fanout]
  set index 0
  foreach cluster $clusters {
    # A Verilog module cannot hold an instance and a net of one name
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    set x 0
    set y 0
    foreach item $cluster {
      lassign $item item_x item_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 971 "scan_enable_tree: level $level, [llength $loads] loads under $index buffers"
  incr level
  if {$level > 4} {
    utl::error FLW 972 "scan_enable_tree: still [llength $loads] loads after $level levels"
  }
}
global_connect

# The scan_mode net is buffered in the same hook (flow/scan_mode_repeaters.tcl gives the reason).
source [file join [file dirname [info script]] scan_mode_repeaters.tcl]
