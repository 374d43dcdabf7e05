set root [pwd]
set platform $::env(PLATFORM_COPY)
set database $::env(CHECK_DB)
set activity $::env(IR_VCD)
set supply 0.7
set limit_mv 21.0

foreach path [list $database $activity] {
  if {![file exists $path]} {
    puts "IR FAIL missing $path"
    exit 1
  }
}

# TYPICAL CORNER
# The SRAM Liberty views are left out, so the macros carry no Liberty power and
# draw exactly the specification's figures set below.
foreach group {SIMPLE AO OA INVBUF SEQ} {
  foreach flavour {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {![llength $found]} {
      puts "IR FAIL no $group $flavour typical Liberty in $platform"
      exit 1
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
read_db $database
source [file join [file dirname [info script]] netlist_names.tcl]
set block [ord::get_db_block]

# CLOCKS AND PARASITICS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set spef [file rootname $database].spef
if {![file exists $spef]} {
  puts "IR FAIL no extracted parasitics beside [file tail $database]"
  exit 1
}
read_spef $spef

# ACTIVITY OF THE FULL-LOAD WINDOW
read_vcd -scope $::env(IR_SCOPE) $activity

# SRAM POWER
set macro_watts {fakeram_256x64 6.0e-3 fakeram7_256x32 3.0e-3 fakeregfile_128x64 5.0e-3}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![dict exists $macro_watts [$master getName]]} {
    puts "IR FAIL no power figure for macro [$master getName]"
    exit 1
  }
  set watts [expr {[dict get $macro_watts [$master getName]] * $::env(IR_MACRO_SCALE)}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_total [expr {$macro_total + $watts}]
}
report_power > $::env(IR_OUT)/power.txt
set handle [open $::env(IR_OUT)/power.txt]
set text [read $handle]
close $handle
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> cells_watts] || ![string is double -strict $cells_watts]} {
  puts "IR FAIL no total in report_power"
  exit 1
}
puts [format "IR power: standard cells %.1f mW from the full-load dump, SRAMs %.1f mW" [expr {$cells_watts * 1e3}] [expr {$macro_total * 1e3}]]

# DROP PER RAIL
# The sources are the block's supply pins, as the hub feeds them.
set failed 0
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set voltage_file $::env(IR_OUT)/$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file
  set worst 0.0
  set worst_at ""
  set points 0
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    lassign $fields name terminal layer x y volts
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      puts "IR FAIL cannot read '$line' in $voltage_file"
      exit 1
    }
    incr points
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$name ($x, $y)"
    }
  }
  close $handle
  if {$points == 0} {
    puts "IR FAIL no voltages in $voltage_file"
    exit 1
  }
  set drop_mv [expr {$worst * 1e3}]
  set verdict [expr {$drop_mv <= $limit_mv ? "pass" : "FAIL"}]
  if {$drop_mv > $limit_mv} {
    set failed 1
  }
  puts [format "IR %s %s worst drop %.2f mV (%.2f%% of %.2f V), limit %.1f mV, at %s" \
    $verdict $net_name $drop_mv [expr {100.0 * $worst / $supply}] $supply $limit_mv $worst_at]
}
exit $failed
