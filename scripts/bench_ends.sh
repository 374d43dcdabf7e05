#!/bin/bash
# Usage: scripts/bench_ends.sh [PACKET_ENDS ...], default 1 2 3 4; BENCH_NEAR=model puts the far-end model in the design's place
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
near=${BENCH_NEAR:-design}
settings=${*:-1 2 3 4}
jobs=${BENCH_ENDS_JOBS:-4}
out=$root/build/bench_ends/$near
mkdir -p "$out"

command -v verilator >/dev/null || { echo "BENCH ENDS FAIL verilator not found"; exit 1; }
command -v python3 >/dev/null || { echo "BENCH ENDS FAIL python3 not found"; exit 1; }

# SOURCES
if [ "$near" = model ]; then
  define=+define+NEAR_MODEL
  sources=$(cd "$root" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
else
  define=+define+BENCH_ENDS
  sources=$(cd "$root" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
  sources="$sources $(cd "$root" && ls models/*.v)"
fi
runs_main=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# RUN LISTS
# The main list, the later tests that sign-off runs as a bench of their own, the lone even packet
# and the beats cut at the credit limit at every setting, and at one end per word the size sweep
# and the bit errors around fill.
runs_later="+test=short_drop
+test=ring_short_reset
+test=hub_before_ready
+test=held_channels
+test=rx_overflow_pairs
+test=cut_data_credit
+test=toggling_readies
+test=phased_readies
+test=stop_fall_sweep"
for ends in $settings; do
  dir=$out/ends$ends
  rm -rf "$dir"
  mkdir -p "$dir"
  printf '%s\n' "$runs_main" "$runs_later" "+test=idle_even" "+test=beat_cut" > "$dir/runs.txt"
  if [ "$ends" = 1 ]; then
    for bytes in $(seq 16 4 64); do
      echo "+test=workload +packet_bytes=$bytes" >> "$dir/runs.txt"
    done
    echo "+test=fill_errors" >> "$dir/runs.txt"
  fi
done

# BUILDS
# Most of a build is one C++ file of the testbench's tests, which takes about 7 minutes to compile
# optimized and 2 minutes at -O0, so it is compiled at -O0 and the settings are built side by
# side, one compile job each.
build_one() {
  ends=$1
  dir=$out/ends$ends
  (cd "$root" && timeout 40m verilator --binary --timing --assert -j 1 --build-jobs 1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module marimba_htll_tb -GPACKET_ENDS="$ends" $define -Itb -Mdir "$dir/obj" $sources) \
    > "$dir/build.log" 2>&1
  echo $? > "$dir/build.status"
}

running=0
for ends in $settings; do
  build_one "$ends" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

for ends in $settings; do
  dir=$out/ends$ends
  if [ "$(cat "$dir/build.status" 2>/dev/null)" != 0 ]; then
    tail -20 "$dir/build.log"
    echo "BENCH ENDS FAIL build at PACKET_ENDS=$ends"
  fi
done

# RUNS
# Every run of every setting goes into one queue, taken by $jobs runs at a time.
queue=$out/queue.txt
: > "$queue"
for ends in $settings; do
  index=0
  while read -r args; do
    index=$((index + 1))
    echo "$ends $index $args" >> "$queue"
  done < "$out/ends$ends/runs.txt"
done

run_one() {
  ends=$1
  index=$2
  shift 2
  dir=$out/ends$ends
  log=$dir/run$index.log
  if [ "$(cat "$dir/build.status" 2>/dev/null)" = 0 ]; then
    timeout 15m "$dir/obj/Vmarimba_htll_tb" "$@" > "$log" 2>&1
    echo $? > "$dir/run$index.status"
  else
    echo "no build" > "$log"
    echo 1 > "$dir/run$index.status"
  fi
}

running=0
while read -r ends index args; do
  run_one "$ends" "$index" $args &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done < "$queue"
wait

# SUMMARY
summary=$out/summary.txt
printf '%-8s %-38s %-6s %-15s %s\n' ends run result line_rate_pct ack_latency > "$summary"
failed=0
while read -r ends index args; do
  dir=$out/ends$ends
  log=$dir/run$index.log
  result=FAIL
  if [ "$(cat "$dir/run$index.status" 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    result=PASS
  fi
  [ "$result" = PASS ] || failed=$((failed + 1))
  rate=$(sed -n 's/^FIGURE line_rate_pct //p' "$log")
  latency=$(sed -n 's/^FIGURE ack_latency_cycles //p' "$log")
  printf '%-8s %-38s %-6s %-15s %s\n' "$ends" "$args" "$result" "${rate:--}" "${latency:--}" >> "$summary"
  [ "$result" = PASS ] || grep -m 1 '^BENCH FAIL' "$log" || true
done < "$queue"

cat "$summary"
total=$(($(wc -l < "$summary") - 1))
if [ "$failed" -ne 0 ]; then
  echo "BENCH ENDS FAIL $failed of $total runs ($near at PACKET_ENDS $settings)"
  exit 1
fi
echo "BENCH ENDS PASS $total runs ($near at PACKET_ENDS $settings)"
