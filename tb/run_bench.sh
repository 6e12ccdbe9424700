#!/usr/bin/env bash
# Top-level testbench runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench
cd "$root"

runs=(
  "+test=workload"
  "+test=sizes"
  "+test=counts"
  "+test=edges_class"
  "+test=clustered"
  "+test=straddled"
  "+test=class_edge"
  "+test=stalls +stalls=1 +seed=3"
  "+test=reset_core"
  "+test=reset_reg"
  "+test=reset_both"
  "+test=hold"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build once. GATE_WATCH has the clock-gate model count unit clock pulses while the engine is idle.
mkdir -p "$build/logs"
echo "building the testbench in build/bench/obj"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-ZERODLY -DGATE_WATCH --top-module pec_engine_tb --Mdir "$build/obj" -o pec_engine_tb \
    -f tb/bench.f > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "the testbench did not build, see build/bench/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# run each with the clock period last
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<< "$run")
  log=$build/logs/$name.log
  start=$(date +%s%N)
  timeout 600 "$build/obj/pec_engine_tb" $run ${BENCH_ARGS:-} +period_ns=1.0 > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf '%d.%02d' $((milliseconds / 1000)) $((milliseconds % 1000 / 10)))
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^ *$' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd ' ' -)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-30s %7s s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -e '^ERROR' -e '%Error' "$log" | cut -c 1-160)
    printf 'FAIL  %-30s %7s s  %s\n' "$name" "$seconds" "${reason:-exit $status, see build/bench/logs/$name.log}"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
