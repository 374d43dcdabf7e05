#!/bin/sh
# Usage: scripts/netlist_cec.sh GOLD.v GATE.v, two synthesized netlists of marimba_htll
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/cec
rm -rf "$out"
mkdir -p "$out"

# Both netlists must hold the same flops, clock gates and macros by instance name, or the
# miter has no matching ports and yosys stops.
"$root/scripts/cell_models.sh" "$out/cells.v"
python3 "$root/scripts/netlist_cut.py" "$1" "$out/gold.v"
python3 "$root/scripts/netlist_cut.py" "$2" "$out/gate.v"

yosys -q -l "$out/miter.log" -p "read_verilog $out/cells.v; \
  read_verilog $out/gold.v; rename marimba_htll gold; \
  read_verilog $out/gate.v; rename marimba_htll gate; \
  flatten gold gate; miter -equiv -flatten gold gate miter; hierarchy -top miter; \
  techmap; opt_clean; aigmap; setundef -undriven -zero; setundef -zero; \
  write_aiger -zinit $out/miter.aig" > /dev/null 2>&1 || { tail -5 "$out/miter.log"; echo "CEC FAIL miter"; exit 1; }

yosys-abc -c "&r $out/miter.aig; &cec -m" > "$out/cec.log" 2>&1
if grep -q "Networks are equivalent" "$out/cec.log"; then
  echo "CEC pass $(grep -o 'Networks are equivalent.*' "$out/cec.log")"
else
  echo "CEC FAIL $(grep -m1 -o 'Networks are.*' "$out/cec.log" || tail -1 "$out/cec.log")"
  exit 1
fi
