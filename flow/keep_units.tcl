# UNIT HIERARCHY
# Every instance u_* of the top keeps its own module, and everything below a unit is
# flattened into it as in the flat flow. The front end elaborates one module per
# instance, so a module is exactly one unit.
set units [tee -q -s result.string select -list-mod $::env(DESIGN_NAME)/c:u_* %M]
set kept 0
foreach module [split [string trim $units] "\n"] {
  if { $module eq $::env(DESIGN_NAME) } {
    continue
  }
  setattr -mod -set keep_hierarchy 1 $module
  incr kept
}
if { $kept == 0 } {
  error "keep_units: no instance u_* in $::env(DESIGN_NAME)"
}
tee -o $::env(REPORTS_DIR)/synth_units_kept.txt ls A:keep_hierarchy=1
