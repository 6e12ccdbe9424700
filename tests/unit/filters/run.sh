#!/usr/bin/env bash
# Row and column filter unit tests
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit_filters}
seeds=${SEEDS:-"1 2 3"}
jobs=${JOBS:-2}
mode=${1:-tests}
mkdir -p "$out"

passed=0
failed=0

# Lint both units alone; only unused-signal and $past-cost notes are accepted. The line
# buffer wrapper gates its macro's clocks, so the clock gate and its cell model join the
# list; the models themselves are not linted (lint_models.vlt).
lint() {
  local unit=$1 taps=$2
  local log="$out/lint_${unit}_$taps.log"
  echo "linting $unit at $taps taps"
  if verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TICKCOUNT -GTAPS="$taps" \
      "$here/lint_models.vlt" "$root/rtl/pec_pkg.sv" "$root/tb/models/icg_cell.sv" \
      "$root/rtl/clock_gate.sv" "$root/rtl/sram_2p_128x64.sv" "$root/tb/models/fakeregfile_128x64.sv" \
      "$root/rtl/$unit.sv" --top-module "$unit" > "$log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -E "^%" "$log" | head -10
  fi
}

# build the bench from a file list
build() {
  local list=$1 taps=$2 dir=$3
  echo "building $(basename "$dir")"
  verilator --binary --timing --assert -j "$jobs" --timescale 1ps/1ps -Wno-fatal \
    -GTAPS="$taps" -Mdir "$dir" -o filters_tb -f "$list" --top-module filters_tb \
    < /dev/null > "$dir.build.log" 2>&1 \
    || { echo "build failed, see $dir.build.log"; return 1; }
}

# run one test, flops starting random; status 0 when it passed
run() {
  local dir=$1 test=$2 seed=$3 log=$4
  "$dir/filters_tb" +test="$test" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    < /dev/null > "$log" 2>&1
}

# the list with absolute paths, one file swapped for another
file_list() {
  local swap_from=${1:-} swap_to=${2:-}
  while read -r line; do
    local path
    path=$(cd "$here" && realpath -m "$line")
    if [ -n "$swap_from" ] && [ "$path" = "$swap_from" ]; then
      path=$swap_to
    fi
    echo "$path"
  done < "$here/filters_tb.f"
}

tests() {
  for taps in 9 11; do
    lint row_filter "$taps"
    lint column_filter "$taps"

    local dir="$out/taps$taps"
    file_list > "$dir.f"
    if ! build "$dir.f" "$taps" "$dir"; then
      failed=$((failed + 1))
      continue
    fi

    for test in sizes stream stalls wrap; do
      local test_seeds=$seeds
      if [ "$test" = wrap ] || [ "$test" = stream ]; then
        test_seeds=1
      fi
      for seed in $test_seeds; do
        local log="$out/taps${taps}_${test}_seed$seed.log"
        echo "running $test at $taps taps, seed $seed"
        if run "$dir" "$test" "$seed" "$log"; then
          passed=$((passed + 1))
          grep -E "^(pass |latency|rows started|exposure samples|filters:)" "$log" || true
        else
          failed=$((failed + 1))
          grep -E "FAIL|Error|Assertion" "$log" | head -10 || true
          echo "$test at $taps taps, seed $seed failed, see $log"
        fi
      done
    done
  done
}

# Each fault below must make the bench fail. The last two change only an assertion,
# so that the assertion alone has to catch them.
faults() {
  local table="$here/faults.txt"
  while IFS=$'\t' read -r name file old new; do
    case "$name" in ''|'#'*) continue ;; esac
    local dir="$out/faults/$name"
    mkdir -p "$dir"
    if ! python3 - "$root/rtl/$file" "$dir/$file" "$old" "$new" <<'EOF'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{old!r} found {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new))
EOF
    then
      failed=$((failed + 1))
      continue
    fi

    file_list "$root/rtl/$file" "$dir/$file" > "$dir/filters_tb.f"
    if ! build "$dir/filters_tb.f" 11 "$dir/bench"; then
      failed=$((failed + 1))
      continue
    fi

    echo "running fault $name"
    if run "$dir/bench" sizes 1 "$dir/sizes.log" && run "$dir/bench" stalls 1 "$dir/stalls.log"; then
      failed=$((failed + 1))
      echo "fault $name was not caught"
    else
      passed=$((passed + 1))
      echo "fault $name caught: $(cat "$dir"/sizes.log "$dir"/stalls.log 2>/dev/null | grep -m1 -E "FAIL|Assertion|failed")"
    fi
  done < "$table"
}

case "$mode" in
  tests) tests ;;
  faults) faults ;;
  *) echo "usage: $0 [tests|faults]"; exit 2 ;;
esac

echo "unit filters $mode: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
