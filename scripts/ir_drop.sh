#!/bin/sh
# Usage: scripts/ir_drop.sh [DATABASE.odb] [SRAM_POWER_SCALE]; reads the full-load dump that scripts/idle_power.sh left
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/results/asap7/marimba_htll/base/6_final.odb}
scale=${2:-1}
power=$root/build/checks/power
out=$root/build/checks/ir
threads=${CHECK_THREADS:-4}
rm -rf "$out"
mkdir -p "$out"

command -v openroad >/dev/null || { echo "IR FAIL openroad not found"; exit 1; }
for file in "$database" "$power/load.vcd" "$power/scope" "$power/database"; do
  [ -f "$file" ] || { echo "IR FAIL missing $file (run scripts/idle_power.sh on the same database first)"; exit 1; }
done
[ "$(md5sum < "$database" | cut -d' ' -f1)" = "$(cat "$power/database")" ] || {
  echo "IR FAIL the full-load dump in $power is from another database (run scripts/idle_power.sh on this one first)"; exit 1; }

status=0
cd "$root"
CHECK_DB=$database IR_VCD=$power/load.vcd IR_SCOPE=$(cat "$power/scope") IR_MACRO_SCALE=$scale IR_OUT=$out \
  PLATFORM_COPY=$root/build/platform/asap7 timeout 30m openroad -no_init -no_splash -threads "$threads" -exit \
  "$root/scripts/ir_drop.tcl" > "$out/ir.log" 2>&1 || status=$?
grep '^IR' "$out/ir.log" || true
grep -q '^IR \(pass\|FAIL\) VSS' "$out/ir.log" || { tail -5 "$out/ir.log"; echo "IR FAIL no result for both rails"; exit 1; }
exit "$status"
