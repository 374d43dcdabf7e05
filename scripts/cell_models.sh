#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=$root/build/platform/asap7/lib/NLDM
out=$1  # Verilog models of the standard cells

command -v yosys > /dev/null || { echo "CELLS FAIL yosys not found"; exit 1; }
[ -d "$lib_dir" ] || { echo "CELLS FAIL no platform copy at $lib_dir (make platform)"; exit 1; }

# YOSYS SCRIPT
# The models carry function only, so the typical corner stands for every flavour. Yosys
# skips the integrated clock gates, and their model is in models/.
script=$out.ys
: > "$script"
for group in SIMPLE AO OA INVBUF SEQ; do
  for flavour in LVT RVT SLVT; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | sort | head -1)
    if [ -z "$lib" ]; then
      echo "CELLS FAIL no $group $flavour typical Liberty in $lib_dir"
      exit 1
    fi
    echo "read_liberty -ignore_miss_func $lib" >> "$script"
  done
done
echo "write_verilog -noattr $out" >> "$script"

# MODELS
if ! yosys -q -l "$out.log" "$script" > /dev/null 2>&1; then
  tail -5 "$out.log"
  echo "CELLS FAIL yosys"
  exit 1
fi
count=$(grep -c '^module' "$out")
[ "$count" -gt 500 ] || { echo "CELLS FAIL only $count cell models in $out"; exit 1; }
