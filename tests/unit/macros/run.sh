#!/usr/bin/env bash
# SRAM macro wrapper unit tests
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit_macros}
seeds=${SEEDS:-"1 2 3"}
jobs=${JOBS:-2}
builds=${BUILDS:-5}
mode=${1:-tests}
mkdir -p "$out"

passed=0
failed=0

# lint each wrapper with its gate and macro model, waiving the models
lint() {
  local wrapper=$1 model=$2
  local log="$out/lint_$wrapper.log"
  echo "linting $wrapper"
  if verilator --lint-only -Wall "$out/models.vlt" \
      "$root/tb/models/icg_cell.sv" "$root/tb/models/$model.sv" \
      "$root/rtl/clock_gate.sv" "$root/rtl/$wrapper.sv" --top-module "$wrapper" > "$log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -E "^%" "$log" | head -10
  fi
}

# build the bench from a file list
build() {
  local list=$1 dir=$2
  echo "building $(basename "$dir")"
  verilator --binary --timing --assert -j "$jobs" --timescale 1ps/1ps -Wno-fatal \
    -Mdir "$dir" -o macros_tb -f "$list" --top-module macros_tb \
    < /dev/null > "$dir.build.log" 2>&1 \
    || { echo "build failed, see $dir.build.log"; return 1; }
}

# run one seed with every flop starting random
run() {
  local dir=$1 seed=$2 log=$3
  "$dir/macros_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 < /dev/null > "$log" 2>&1 \
    && grep -q "^macros_tb: PASS" "$log"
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
  done < "$here/macros_tb.f"
}

tests() {
  printf '`verilator_config\nlint_off -file "%s/tb/models/*"\n' "$root" > "$out/models.vlt"
  lint sram_2048x39 fakeram7_2048x39
  lint sram_2p_128x64 fakeregfile_128x64
  lint sram_2p_64x64 fakeregfile_64x64

  local dir="$out/bench"
  file_list > "$dir.f"
  if ! build "$dir.f" "$dir"; then
    failed=$((failed + 1))
    return
  fi

  for seed in $seeds; do
    local log="$out/seed$seed.log"
    echo "running seed $seed"
    if run "$dir" "$seed" "$log"; then
      passed=$((passed + 1))
      grep -E "^(phase|  |macros_tb:)" "$log" || true
    else
      failed=$((failed + 1))
      grep -E "FAIL|Error|Assertion" "$log" | head -10 || true
      echo "seed $seed failed, see $log"
    fi
  done
}

# put one fault in, then build and run seed 1
try_fault() {
  local name=$1 file=$2 old=$3 new=$4
  local dir="$out/faults/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! python3 - "$root/rtl/$file" "$dir/$file" "$old" "$new" 2> "$dir/apply.log" <<'EOF'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{old!r} found {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new))
EOF
  then
    echo "error: $(cat "$dir/apply.log")" > "$dir/result"
    return
  fi

  file_list "$root/rtl/$file" "$dir/$file" > "$dir/macros_tb.f"
  if ! build "$dir/macros_tb.f" "$dir/bench" > /dev/null; then
    echo "error: build failed, see $dir/bench.build.log" > "$dir/result"
  elif run "$dir/bench" 1 "$dir/seed1.log"; then
    echo "missed" > "$dir/result"
  else
    {
      echo "caught: $(grep -m1 -E "FAIL|Error|Assertion" "$dir/seed1.log")"
      grep -m1 "^macros_tb: FAIL" "$dir/seed1.log" | sed 's/^macros_tb: FAIL, /  /' || true
    } > "$dir/result"
  fi
}

# Every fault must make the bench fail. Builds take most of the time, so
# several run at once.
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
      caught:*)
        passed=$((passed + 1))
        echo "fault $name $result"
        ;;
      missed)
        failed=$((failed + 1))
        echo "fault $name was not caught, see $out/faults/$name/seed1.log"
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

echo "unit macros $mode: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
