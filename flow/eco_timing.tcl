# Runs a report and returns its text.
proc ::htll_report {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Endpoints under the hold margin in the loaded mode, as {pin_name hold_slack} in ps.
proc ::htll_hold_endpoints {margin} {
  set endpoints {}
  set text [::htll_report report_checks -path_delay min -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $margin -format end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name required arrival slack]} {
      lappend endpoints [list $name $slack]
    }
  }
  return $endpoints
}

proc ::htll_read_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
