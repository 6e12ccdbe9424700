#!/usr/bin/env bash
# Register crossing unit tests
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit_crossings}
seeds=${SEEDS:-"1 2 3"}
grades=${GRADES:-"1000 909"}
accesses=${ACCESSES:-3000}
jobs=${JOBS:-2}
builds=${BUILDS:-3}
mode=${1:-tests}
mkdir -p "$out"

passed=0
failed=0

# build the bench from a file list, with reg_clk edges half a picosecond off the clk grid
build() {
  local list=$1 dir=$2
  echo "building $(basename "$dir")"
  verilator --binary --timing --assert -j "$jobs" \
    --timescale 1ps/100fs -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
    -Wno-INITIALDLY -Wno-ZERODLY \
    -Mdir "$dir" -o tb_crossings -f "$list" --top-module tb_crossings \
    < /dev/null > "$dir.build.log" 2>&1 \
    || { echo "build failed, see $dir.build.log"; return 1; }
}

# run one grade and seed with every flop starting random
run() {
  local dir=$1 grade=$2 seed=$3 log=$4
  "$dir/tb_crossings" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" \
    +clk_period="$grade" +accesses="$accesses" < /dev/null > "$log" 2>&1 \
    && grep -q "^crossings: PASS" "$log"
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
  done < "$here/tb_crossings.f"
}

tests() {
  local dir="$out/bench"
  file_list > "$dir.f"
  if ! build "$dir.f" "$dir"; then
    failed=$((failed + 1))
    return
  fi

  for grade in $grades; do
    for seed in $seeds; do
      local log="$out/clk${grade}.seed$seed.log"
      echo "running clk $grade ps seed $seed"
      if run "$dir" "$grade" "$seed" "$log"; then
        passed=$((passed + 1))
        grep -E "^(phase|access|figure|crossings:)" "$log" || true
      else
        failed=$((failed + 1))
        grep -E "FAIL|Error|Assertion" "$log" | head -10 || true
        echo "clk $grade ps seed $seed failed, see $log"
      fi
    done
  done
}

# put one fault in, then build and run seed 1 at each grade
try_fault() {
  local name=$1 file=$2 old=$3 new=$4
  local dir="$out/faults/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! python3 - "$root/rtl/$file" "$dir/$file" "$old" "$new" 2> "$dir/apply.log" <<'PY'
import sys
source, target, old, new = (argument.replace("\\n", "\n") for argument in sys.argv[1:])
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{old!r} found {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new))
PY
  then
    echo "error: $(cat "$dir/apply.log")" > "$dir/result"
    return
  fi

  file_list "$root/rtl/$file" "$dir/$file" > "$dir/tb_crossings.f"
  if ! build "$dir/tb_crossings.f" "$dir/bench" > /dev/null; then
    echo "error: build failed, see $dir/bench.build.log" > "$dir/result"
    return
  fi
  local caught=() missed=()
  for grade in $grades; do
    if run "$dir/bench" "$grade" 1 "$dir/clk$grade.log"; then
      missed+=("$grade")
    else
      caught+=("$grade: $(grep -m1 -E "^FAIL|Error" "$dir/clk$grade.log")")
    fi
  done
  if [ "${#missed[@]}" -gt 0 ]; then
    echo "missed at clk ${missed[*]} ps" > "$dir/result"
  else
    {
      echo "caught at every grade"
      printf '  clk %s\n' "${caught[@]}"
    } > "$dir/result"
  fi
}

# Every fault must make the bench fail at every grade. Builds take most of the time, so several run at once.
faults() {
  local names=()
  while IFS=$'\t' read -r name file old new; do
    case "$name" in ''|'#'*) continue ;; esac
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$builds" ]; do
      wait -n || true
    done
    echo "building and running fault $name"
    try_fault "$name" "$file" "$old" "$new" &
  done < "$here/faults.txt"
  wait

  for name in "${names[@]}"; do
    local result
    result=$(cat "$out/faults/$name/result" 2>/dev/null || echo "error: no result")
    case "$result" in
      caught*)
        passed=$((passed + 1))
        echo "fault $name $result"
        ;;
      missed*)
        failed=$((failed + 1))
        echo "fault $name was not caught ($result), see $out/faults/$name"
        ;;
      *)
        failed=$((failed + 1))
        echo "fault $name $result"
        ;;
    esac
  done
}

case "$mode" in
  tests) tests ;;
  faults) faults ;;
  *) echo "usage: $0 [tests|faults]"; exit 2 ;;
esac

echo "unit crossings $mode: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
