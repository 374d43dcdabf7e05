#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/results/asap7/marimba_htll/base/6_final.odb}
edit=${2:-}  # a script from tests/cases/ that spoils the database first
out=$root/build/checks/power
rm -rf "$out"
mkdir -p "$out"

# The drop check reads the dumps of this run only for a database with this digest. It is
# taken before the inputs are checked, so a missing database leaves the digest of nothing.
md5sum < "$database" | cut -d' ' -f1 > "$out/database"

stop() {
  echo "POWER FAIL $1"
  exit 1
}

# INPUTS
for tool in openroad yosys verilator; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done
[ -f "$database" ] || stop "missing $database"
[ -z "$edit" ] || [ -f "$edit" ] || stop "missing $edit"

# NETLIST
if ! NETLIST_DB=$database NETLIST_EDIT=$edit NETLIST_OUT=$out/netlist.v \
  timeout 10m openroad -no_init -no_splash -threads 1 -exit "$root/scripts/write_netlist.tcl" \
  > "$out/netlist.log" 2>&1; then
  tail -5 "$out/netlist.log"
  stop "netlist"
fi
"$root/scripts/cell_models.sh" "$out/cells.v"

# BENCH ON THE NETLIST
bench_files=$(python3 -c "
import json
design = json.load(open('$root/design.json'))
print(' '.join('$root/' + name for name in design['bench']['files']))")
threads=${CHECK_THREADS:-4}
cpus=0-$((threads - 1))

# The netlist's evaluation is one very large function, which gcc did not compile within
# 40 minutes at Verilator's default optimization. Unoptimized, the build takes about
# 13 minutes on 2 threads and the workload run a few seconds.
if ! taskset -c "$cpus" timeout 40m verilator --binary --timing --trace --trace-underscore \
  -j "$threads" --build-jobs "$threads" --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_dump_tb -Mdir "$out/obj" -I"$root/tb" \
  $bench_files "$root/tests/power_dump_tb.sv" "$out/netlist.v" "$out/cells.v" "$root"/models/*.v \
  > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  stop "verilator build"
fi

# WORKLOAD RUN
# The bench is used unchanged and drives the database's own netlist, so every name in the
# dumps is a net or pin that report_power knows. The run is deterministic, and each dump
# run below repeats it up to the end of its window.
failures=0
timeout 30m "$out/obj/Vpower_dump_tb" +test=workload +period_ns=0.909 > "$out/workload.log" 2>&1 || true
if grep -q "^BENCH PASS$" "$out/workload.log" && ! grep -q "^CHECK FAILED" "$out/workload.log"; then
  echo "POWER pass workload run passes on the netlist"
else
  checks=$(grep -c '^CHECK FAILED' "$out/workload.log" || true)
  first=$(grep -m1 '^CHECK FAILED\|BENCH FAIL\|rror' "$out/workload.log" || tail -1 "$out/workload.log")
  echo "POWER FAIL workload run on the netlist: $checks failed checks, first: $first"
  failures=$((failures + 1))
fi

# Windows
figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$out/workload.log" | tail -1
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  [ -n "$value" ] || stop "window FIGUREs missing from the workload run"
done
echo "POWER windows: full load $load_start to $load_end ns, parked $idle_start to $idle_end ns"

# DUMPS
# A VCD code can stand for several nets, and each of them gets the code's toggle count.
toggle_counts='
  $1 == "$scope" { depth++; name[depth] = $3; next }
  $1 == "$upscope" { depth--; next }
  $1 == "$var" {
    if (name[depth] == "dut" && $3 == 1)
      vars[$4] = vars[$4] " " $5
    next
  }
  $1 == "$enddefinitions" { body = 1; next }
  body && /^[01]/ { count[substr($0, 2)]++ }
  END {
    for (code in vars) {
      n = split(vars[code], names, " ")
      for (i = 1; i <= n; i++)
        print names[i], count[code] + 0
    }
  }'

dump_window() {
  window=$1
  from=$2
  to=$3
  timeout 30m "$out/obj/Vpower_dump_tb" +test=workload +period_ns=0.909 \
    +dump_from_ns="$from" +dump_to_ns="$to" +dump_file="$out/$window.vcd" \
    > "$out/dump_$window.log" 2>&1 || true
  if ! grep -q "^POWER dump" "$out/dump_$window.log" || ! [ -s "$out/$window.vcd" ]; then
    tail -5 "$out/dump_$window.log"
    stop "no $window dump"
  fi

  # Toggles of the one-bit nets of the design
  awk "$toggle_counts" "$out/$window.vcd" > "$out/$window.toggles"
  [ -s "$out/$window.toggles" ] || stop "no toggle counts from the $window dump"

  python3 -c "print(round(($to - $from) * 1000))" > "$out/$window.window_ps"
}

dump_window load "$load_start" "$load_end"
dump_window idle "$idle_start" "$idle_end"

# POWER AT THE TYPICAL CORNER
# read_vcd wants the scope path of the design instance
find_scope='
  $1 == "$scope" {
    stack[++depth] = $3
    if ($3 == "dut") {
      path = stack[1]
      for (i = 2; i <= depth; i++)
        path = path "/" stack[i]
      print path
      exit
    }
  }
  $1 == "$upscope" { depth-- }
  $1 == "$enddefinitions" { exit }'
scope=$(awk "$find_scope" "$out/load.vcd")
[ -n "$scope" ] || stop "no dut scope in $out/load.vcd"
echo "$scope" > "$out/scope"

for window in load idle; do
  status=0
  POWER_DB=$database POWER_EDIT=$edit POWER_VCD=$out/$window.vcd POWER_SCOPE=$scope \
    POWER_TOGGLES=$out/$window.toggles POWER_WINDOW_PS=$(cat "$out/$window.window_ps") \
    PLATFORM_COPY=$root/build/platform/asap7 \
    timeout 30m taskset -c "$cpus" openroad -no_init -no_splash -threads "$threads" -exit \
    "$root/scripts/idle_power.tcl" > "$out/power_$window.log" 2>&1 || status=$?
  grep '^POWER' "$out/power_$window.log" | sed "s/^POWER /POWER $window: /"
  if ! grep -q '^POWER cells_mw ' "$out/power_$window.log"; then
    tail -5 "$out/power_$window.log"
    stop "no power figure for $window"
  fi
  [ "$status" -eq 0 ] || failures=$((failures + 1))
done

# IDLE SHARE
load_mw=$(sed -n 's/^POWER cells_mw \([0-9.e+-]*\)$/\1/p' "$out/power_load.log")
idle_mw=$(sed -n 's/^POWER cells_mw \([0-9.e+-]*\)$/\1/p' "$out/power_idle.log")
result=$(python3 -c "
load, idle = float('$load_mw'), float('$idle_mw')
if load <= 0:
    print('FAIL full-load standard-cell power is zero')
    raise SystemExit
share = 100 * idle / load
verdict = 'pass' if share <= 15 else 'FAIL'
print(verdict + f' idle standard-cell power {idle:.3f} mW is {share:.1f}% of {load:.3f} mW at full load, limit 15%')")
echo "POWER $result"
case $result in
  FAIL*) failures=$((failures + 1)) ;;
esac
[ "$failures" -eq 0 ]
