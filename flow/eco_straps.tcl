# VSS STRAPS
# The static drop of VSS peaks in the east half between the receive SRAM pairs, about
# 62 um from the south edge, where the current travels furthest through the grid from
# the edge pins (runs/park_layout.rst). Two more M7 VSS straps go into the gaps of the
# regular grid nearest the peak, each with a via to every M6 VSS strap and a pin at both
# ends like the other straps. Signal wires in their way are routed again by the marker
# stage that follows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_final.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set vss [$block findNet VSS]
set swire [lindex [$vss getSWires] 0]

# Supply straps of both nets on M7, the VSS straps on M6 and the M6-M7 via of VSS
set straps {}
set rails {}
set via NULL
foreach net [list [$block findNet VDD] $vss] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$net eq $vss && $block_via ne "NULL" && [[$block_via getTopLayer] getName] eq "M7"} {
          set via $block_via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7"} {
        lappend straps [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "M6" && $net eq $vss} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$via eq "NULL" || ![llength $straps] || ![llength $rails]} {
  utl::error FLW 970 "eco straps: the VSS grid has no M7 strap, M6 strap or M6-M7 via"
}
set straps [lsort -integer -index 0 $straps]
set width [expr {[lindex $straps 0 1] - [lindex $straps 0 0]}]
set south_end [tcl::mathfunc::min {*}[lmap rail $rails {lindex $rail 3}]]
set north_end [tcl::mathfunc::max {*}[lmap rail $rails {lindex $rail 1}]]
set bterm [$block findBTerm VSS]

foreach target {138.08 144.08} {
  set x [expr {round($target * $dbu)}]
  set gap {}
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    if {[lindex $left 1] <= $x && $x <= [lindex $right 0]} {
      set gap [list [lindex $left 1] [lindex $right 0]]
    }
  }
  if {![llength $gap] || [lindex $gap 1] - [lindex $gap 0] < 3 * $width} {
    utl::error FLW 971 "eco straps: no free gap of the M7 grid at $target um"
  }
  set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
  set x1 [expr {$centre - $width / 2}]
  set x2 [expr {$x1 + $width}]
  odb::dbSBox_create $swire $m7 $x1 [$die yMin] $x2 [$die yMax] STRIPE

  set vias 0
  foreach rail $rails {
    lassign $rail rail_x1 rail_y1 rail_x2 rail_y2
    if {$rail_x1 <= $x1 && $x2 <= $rail_x2} {
      odb::dbSBox_create $swire $via $centre [expr {($rail_y1 + $rail_y2) / 2}] STRIPE
      incr vias
    }
  }

  foreach shape [list [list $x1 [$die yMin] $x2 $south_end] [list $x1 $north_end $x2 [$die yMax]]] {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m7 {*}$shape
    $pin setPlacementStatus FIRM
  }
  utl::info FLW 972 [format "eco straps: VSS strap on M7 at x %.3f um with %d vias to M6" \
    [expr {double($centre) / $dbu}] $vias]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
