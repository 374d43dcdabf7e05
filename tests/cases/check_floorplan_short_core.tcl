# The copies must fail make check-floorplan CHECK_DB=$BAD_DB CHECK_SYNTH_DB=$BAD_SYNTH_DB twice:
# the core loses its top row, and the netlist gains area beyond 51% of the core
read_db $::env(RESULTS)/3_3_place_gp.odb
set block [ord::get_db_block]
set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMax] > [[$top_row getBBox] yMax]} {
    set top_row $row
  }
}
set core [$block getCoreArea]
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] [[$top_row getBBox] yMin]
odb::dbRow_destroy $top_row
$block setCoreArea $short
file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
puts "short_core: wrote $::env(BAD_DB) without its top row"

set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(RESULTS)/1_synth.odb
set synth_block [[$synth getChip] getBlock]
set master [$synth findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 900} {incr index} {
  odb::dbInst_create $synth_block $master short_core_fill_$index
}
odb::write_db $synth $::env(BAD_SYNTH_DB)
puts "short_core: wrote $::env(BAD_SYNTH_DB) with 900 more BUFx24 cells"
