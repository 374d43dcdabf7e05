# CORE OUTLINE
# Utilization is reported for the synthesized netlist before scan insertion, macros included.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set site_width 0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL" && $site ne ""} {
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    break
  }
}
if {$site_width == 0} {
  utl::error FLW 901 "floorplan_size: site $::env(PLACE_SITE) not found"
}

# The core was frozen with the RTL at 48% of its synthesized area, so later RTL changes keep the outline
lassign $::env(HTLL_CORE_SIZE) core_width core_height
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  utl::error FLW 902 "floorplan_size: core $core_width x $core_height um is not on the site grid"
}

set margin $::env(HTLL_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan_size: synthesized area %.1f um2, core %.3f x %.3f um (%.2f%%), die %s" \
  $synth_area $core_width $core_height [expr {100.0 * $synth_area / ($core_width * $core_height)}] $::env(DIE_AREA)]
