# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Track shares count both rails and the wide-metal spacing on each side of a strap:
# M5 0.504 um at 4.32 um blocks 28 of 90 tracks (31%), M6 0.544 um at 7.56 um
# blocks 22.5 of 118 (19%), M7 0.544 um at 6.0 um blocks 22.5 of 94 (24%).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A 4.32 um pitch in place of 5.4 um took a tenth off the drop in the floorplan estimate.
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 1.656 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 3.236 -pitch 7.56 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.456 -pitch 6.0 -offset 0.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays put cuts 34 nm apart against the 45 nm rule, so the pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRIDS
# The core M5 straps pass over every SRAM, whose supply pins are M4 rails across its width.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
