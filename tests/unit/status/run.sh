#!/usr/bin/env bash
# STATUS edge testbench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
src=${SRC:-$root}
out=${OUT:-$root/build/unit_status}
runs=${RUNS:-"1:0.3 2:4.2 3:7.9"}
jobs=${JOBS:-4}
mode=${1:-tests}
bench=status_edges_tb
mkdir -p "$out"

passed=0
failed=0

# file list of the design bench, with this bench in place of its own
file_list() {
  local source=$1
  grep -v 'pec_engine_tb\.sv$' "$source/tb/bench.f" | sed "s|^|$source/|"
  echo "$here/$bench.sv"
}

# build the bench from a file list
build() {
  local list=$1 dir=$2 threads=$3
  echo "building $bench in $dir"
  verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-ZERODLY \
    -Mdir "$dir" -o "$bench" -f "$list" --top-module "$bench" \
    < /dev/null > "$dir.build.log" 2>&1 \
    || { echo "build failed, see $dir.build.log"; return 1; }
}

# run one seed and reg_clk phase with every flop starting random
run() {
  local dir=$1 seed=$2 phase=$3 log=$4
  "$dir/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 +reg_phase_ns="$phase" \
    < /dev/null > "$log" 2>&1 \
    && grep -q "^STATUS EDGES PASS" "$log"
}

tests() {
  local dir="$out/bench"
  file_list "$src" > "$dir.f"
  if ! build "$dir.f" "$dir" "$jobs"; then
    failed=$((failed + 1))
    return
  fi

  for pair in $runs; do
    local seed=${pair%%:*} phase=${pair#*:}
    local log="$out/seed$seed.log"
    echo "running seed $seed, reg_clk phase $phase ns"
    if run "$dir" "$seed" "$phase" "$log"; then
      passed=$((passed + 1))
      grep -E "^status_edges: (case .*: pass|register|bank freed)" "$log" || true
    else
      failed=$((failed + 1))
      grep -E "ERROR|FAIL|Error|Assertion" "$log" | head -20 || true
      echo "seed $seed failed, see $log"
    fi
  done
}

# Copy the sources, put one fault in and run the first seed. The cases
# that fail must be exactly the listed ones.
try_fault() {
  local name=$1 expected=$2 file=$3
  local dir="$out/faults/$name"
  local base=$src
  rm -rf "$dir"
  mkdir -p "$dir/tb"

  cp -r "$base/rtl" "$dir/"
  cp -r "$base/tb/models" "$base/tb/bench.f" "$dir/tb/"

  if ! awk -F'\t' -v name="$name" '$1 == name { print $3 "\t" $4 "\t" $5 }' "$here/faults.txt" \
      | python3 -c '
import sys
folder = sys.argv[1]
for line in sys.stdin:
    file, old, new = line.rstrip("\n").split("\t")
    old, new = old.replace("\\n", "\n"), new.replace("\\n", "\n")
    path = f"{folder}/rtl/{file}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{old!r} found {text.count(old)} times in {file}")
    open(path, "w").write(text.replace(old, new))
' "$dir" 2> "$dir/apply.log"; then
    echo "error: $(cat "$dir/apply.log")" > "$dir/result"
    return
  fi

  file_list "$dir" > "$dir/bench.f"
  if ! build "$dir/bench.f" "$dir/bench" 1 > /dev/null; then
    echo "error: build failed, see $dir/bench.build.log" > "$dir/result"
    return
  fi
  local first=${runs%% *}
  run "$dir/bench" "${first%%:*}" "${first#*:}" "$dir/seed.log" || true
  local seen
  seen=$(sed -n -E 's/^status_edges: case ([0-9]+) .*: FAIL.*/\1/p' "$dir/seed.log" | paste -sd, -)
  if [ -z "$seen" ] && grep -q "^STATUS EDGES PASS" "$dir/seed.log"; then
    echo "missed" > "$dir/result"
  elif [ -z "$seen" ]; then
    echo "error: the run ended before a case failed" > "$dir/result"
  elif [ "$seen" = "$expected" ]; then
    echo "caught by case $seen" > "$dir/result"
  else
    echo "error: cases $seen failed, expected $expected" > "$dir/result"
  fi
}

# Every fault must fail its listed cases and no other. Builds take most of
# the time, so up to JOBS run at once on one thread each.
faults() {
  local names=()
  while IFS=$'\t' read -r name expected file _; do
    case "$name" in ''|'#'*) continue ;; esac
    case " ${names[*]} " in *" $name "*) continue ;; esac
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    echo "building and running fault $name"
    try_fault "$name" "$expected" "$file" &
  done < "$here/faults.txt"
  wait

  for name in "${names[@]}"; do
    local result
    result=$(cat "$out/faults/$name/result" 2>/dev/null || echo "error: no result")
    case "$result" in
      caught*)
        passed=$((passed + 1))
        echo "fault $name $result"
        grep -E "ERROR" "$out/faults/$name/seed.log" | head -3 | sed 's/^/  /' || true
        ;;
      *)
        failed=$((failed + 1))
        echo "fault $name $result, see $out/faults/$name/seed.log"
        ;;
    esac
  done
}

case "$mode" in
  tests) tests ;;
  faults) faults ;;
  *) echo "usage: $0 [tests|faults]"; exit 2 ;;
esac

echo "unit status edges $mode: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
