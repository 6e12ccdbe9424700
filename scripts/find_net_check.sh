#!/usr/bin/env bash
# Net finder check

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/layout/3_place/pec_engine.v}
finder=$root/scripts/find_net.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# header_waiting over its registers, and a function it must not match
waiting='u_intake.head_valid & ~u_intake.head[41] & u_intake.head[40] & ~u_intake.in_tile & ~(~u_sequencer.in_flight[1] & ~u_reg_file.hold)'
wrong='u_intake.head_valid & ~u_intake.head[41] & u_intake.head[40] & u_intake.in_tile'

finish() {
  echo "find_net check: $1"
  [ "$1" = passed ]
  exit
}

if [ ! -f "$netlist" ]; then
  echo "find_net check: netlist $netlist is missing"
  finish failed
fi

# search for header_waiting
echo "find_net check: searching $netlist for header_waiting"
timeout 900 python3 "$finder" "$netlist" "$waiting" | tee "$work/find.log"
status=${PIPESTATUS[0]}
net=$(awk '$NF == "PROVED" {print $1; exit}' "$work/find.log")
if [ "$status" -ne 0 ] || [ -z "$net" ]; then
  echo "find_net check: no proved net for header_waiting (exit status $status)"
  finish failed
fi
echo "find_net check: $net is a proved net for header_waiting"

# reject a wrong function on that net
echo "find_net check: checking $net against a wrong function"
timeout 900 python3 "$finder" "$netlist" "$wrong" --net "$net" | tee "$work/wrong.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 1 ] || ! grep -qF "$net: different from the target" "$work/wrong.log"; then
  echo "find_net check: the wrong function was not rejected on $net (exit status $status)"
  finish failed
fi
echo "find_net check: $net was rejected for the wrong function"

finish passed
