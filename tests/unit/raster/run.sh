#!/usr/bin/env bash
# Rasterizer and row buffer unit tests

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${OUT:-$root/build/unit_raster}
logs=$build/logs
mkdir -p "$logs"
cd "$root"

passed=0
failed=0

# Lint both units, allowing only unused-signal warnings. The row buffer's macro
# wrapper gates its clocks, so the clock gate and its cell model join the list,
# and the cell model itself is not linted (lint_models.vlt).
echo "raster: lint"
if verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module rasterizer \
     rtl/pec_pkg.sv rtl/rasterizer.sv > "$logs/lint_rasterizer.log" 2>&1 \
   && verilator --lint-only -Wall --top-module row_buffer "$here/lint_models.vlt" \
     rtl/row_buffer.sv rtl/sram_2p_64x64.sv rtl/clock_gate.sv tb/models/icg_cell.sv \
     tb/models/fakeregfile_64x64.sv > "$logs/lint_row_buffer.log" 2>&1; then
  echo "raster: lint passed"
  passed=$((passed + 1))
else
  echo "raster: lint FAILED, see $logs"
  failed=$((failed + 1))
fi

# build the testbench with random initial values, two compile jobs
echo "raster: building the testbench"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_raster \
       -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
       --Mdir "$build/obj" -o tb_raster -F tests/unit/raster/raster.f > "$logs/build.log" 2>&1; then
  echo "raster: build FAILED, see $logs/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

bench=$build/obj/tb_raster

# runs that must pass
runs=(
  "edges_1:+scenario=edges +seed=1"
  "edges_2:+scenario=edges +seed=2 +read=95 +latency=9 +stall=40"
  "random_1:+scenario=random +seed=1"
  "random_2:+scenario=random +seed=2"
  "random_3:+scenario=random +seed=3"
  "random_4:+scenario=random +seed=4 +read=95 +latency=9 +stall=40"
  "random_5:+scenario=random +seed=5 +read=20 +latency=1 +stall=0"
  "wrap_1:+scenario=wrap +seed=1 +tiles=400"
  "rate_1:+scenario=rate +seed=1"
)

for run in "${runs[@]}"; do
  name=${run%%:*}
  args=${run#*:}
  echo "raster: run $name ($args)"
  # shellcheck disable=SC2086
  if "$bench" +verilator+rand+reset+2 +verilator+seed+7 $args > "$logs/$name.log" 2>&1 \
     && grep -q "tb_raster: PASS" "$logs/$name.log"; then
    if [[ $name == rate_* ]]; then
      grep "shots a cycle" "$logs/$name.log" | grep "pass 1" | sed 's/^tb_raster: /raster:   /'
    fi
    echo "raster: run $name passed"
    passed=$((passed + 1))
  else
    grep -m 3 -E "Error|FAIL" "$logs/$name.log" | sed 's/^/raster:   /'
    echo "raster: run $name FAILED, see $logs/$name.log"
    failed=$((failed + 1))
  fi
done

# runs with a fault put in, each of which must be caught
faults=(data done interlock active window)

for fault in "${faults[@]}"; do
  name=fault_$fault
  echo "raster: run $name, which must fail"
  if "$bench" +scenario=random +seed=3 +fault="$fault" > "$logs/$name.log" 2>&1; then
    echo "raster: run $name was not caught, see $logs/$name.log"
    failed=$((failed + 1))
  else
    grep -m 1 -E "Error" "$logs/$name.log" | sed 's/^/raster:   caught: /'
    echo "raster: run $name caught as expected"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
