# The first flop of chain 5 gets its scan enable from a tie-low cell, so it captures
# its functional input in shift. The chain still traces, and only the flush shows it.
# The port may reach the flop through buffers.
set block [ord::get_db_block]
set first ""
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set stage 0} {$stage < 8 && $first eq ""} {incr stage} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq ""} break
  set net $next
}
if {$first eq ""} {
  error "no flop on scan_in\[5\]"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_case_enable_tie]
set low [odb::dbNet_create $block bad_case_enable_low]
[$tie findITerm L] connect $low
[$first findITerm SE] disconnect
[$first findITerm SE] connect $low
puts "bad case: [$first getName] has SE tied low"
