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
script=$(mktemp)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
read_db {$database}
source {$case_file}
write_db {$database.spoiled}
TCL
timeout 20m openroad -no_init -no_splash -threads 1 -exit "$script"
mv "$database.spoiled" "$database"
echo "SPOIL wrote $database with $(basename "$case_file")"
