# PORT NET NAMES
# The scan port buffers and the scan_mode port buffer of commit 126867f moved each
# input port onto a new net and left the port's own name on the buffered net, so
# the written netlist drove an input port. This stage swaps the two names back on a
# routed database; connectivity and wires are unchanged.
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq $name} continue
  set inner_net [$block findNet $name]
  if {$inner_net eq "NULL"} continue
  set port_name [$port_net getName]
  $inner_net rename "${name}_eco_swap"
  $port_net rename $name
  $inner_net rename $port_name
  incr swapped
}
puts "eco_port_nets: $swapped input port nets given their port's name"
write_db $::env(ECO_DB_OUT)
