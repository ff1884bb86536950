#!/bin/bash
# usage: simulate_part.sh PART [PLANTED_CHANGE]
set -u -o pipefail

part=$1
change=${2:-}
check=equiv-parts-sim
vectors=${EQUIV_VECTORS:-10000000}
seed=${EQUIV_SEED:-1}
out=build/equiv-sim/$part${change:+-$change}
. tests/equiv/part_setup.sh

# EXTRACT
start=$(date +%s.%N)
(cd "$out" && yosys -q -l yosys.log -p "script $repo/tests/equiv/$part.ys; script $repo/tests/equiv/write_parts.ys") \
    > "$out/yosys.out" 2>&1 || fail "yosys stopped, see $out/yosys.log"

# BUILD
if [ $part = scalar ]; then define=-DPART_SCALAR; else define=; fi
timeout 600 verilator --cc --exe --build -j 4 -Wno-fatal --top-module ${part}_pair -Mdir "$out/obj" \
    -CFLAGS "-O2 $define -DPAIR_HEADER='\"V${part}_pair.h\"' -DPAIR_CLASS=V${part}_pair" \
    "$out/parts_old.v" "$out/parts_new.v" tests/equiv/${part}_pair.sv tests/equiv/parts_tb.cpp \
    > "$out/verilator.log" 2>&1 || fail "verilator stopped, see $out/verilator.log"

# SIMULATE
timeout 1800 "$out/obj/V${part}_pair" "$vectors" "$seed" > "$out/sim.log" 2>&1
result=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
time=$(printf '%.1f s' "$seconds")
summary=$(grep '^cycles' "$out/sim.log")

if [ $result -eq 0 ] && [ -n "$summary" ] && grep -q 'differences 0$' "$out/sim.log"; then
  echo "CHECK equiv-parts-sim: PASS $name, no difference to release $release, $summary, seed $seed, $time"
  exit 0
fi
echo "CHECK equiv-parts-sim: FAIL $name, ${summary:-simulation ended with code $result}, $time"
grep -m3 '^difference' "$out/sim.log"
exit 1
