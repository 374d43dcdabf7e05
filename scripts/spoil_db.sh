#!/bin/sh
# Plants a test case of tests/cases/ in a routed database, in place, for the [[fault]]
# entries of signoff/marimba_htll.toml, which sign-off runs in a copy of the project.
# Usage: scripts/spoil_db.sh CASE.tcl [DATABASE.odb]
# The case edits the loaded database (ord::get_db_block); the result overwrites the input.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
case_file=${1:-}
database=${2:-$root/build/flow/results/asap7/marimba_htll/base/6_final.odb}
command -v openroad >/dev/null || { echo "SPOIL FAIL openroad not found"; exit 1; }
[ -f "$case_file" ] || { echo "SPOIL FAIL missing case '$case_file'"; exit 1; }
[ -f "$database" ] || { echo "SPOIL FAIL missing $database"; exit 1; }
platform=$root/build/platform/asap7/lib/NLDM
[ -d "$platform" ] || { echo "SPOIL FAIL no platform copy at $platform"; exit 1; }

# Slow corner libraries, for cases that trace timing paths
libraries=""
for group in SIMPLE AO OA INVBUF SEQ; do
  for flavour in LVT RVT SLVT; do
    found=$(ls "$platform"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* 2>/dev/null | sort | head -1)
    [ -n "$found" ] || { echo "SPOIL FAIL no $group $flavour slow Liberty in $platform"; exit 1; }
    libraries="$libraries $found"
  done
done
for macro in fakeram_256x64 fakeram7_256x32 fakeregfile_128x64; do
  libraries="$libraries $platform/$macro.lib"
done

script=$(mktemp)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
foreach library {$libraries} {
  read_liberty \$library
}
read_db {$database}
source {$case_file}
write_db {$database.spoiled}
TCL
timeout 20m openroad -no_init -no_splash -threads 1 -exit "$script"
mv "$database.spoiled" "$database"
echo "SPOIL wrote $database with $(basename "$case_file")"
