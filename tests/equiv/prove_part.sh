#!/bin/bash
# usage: prove_part.sh PART [PLANTED_CHANGE]
set -u -o pipefail

part=$1
change=${2:-}
check=equiv-parts
limit=${EQUIV_TIMEOUT:-600}
out=build/equiv/$part${change:+-$change}
. tests/equiv/part_setup.sh

# EXTRACT AND MITER
start=$(date +%s.%N)
(cd "$out" && yosys -q -l yosys.log -p "script $repo/tests/equiv/$part.ys; script $repo/tests/equiv/miter.ys") > "$out/yosys.out" 2>&1 \
    || fail "yosys stopped, see $out/yosys.log"

# PROOF
sed "s/^timeout .*/timeout $limit/" tests/equiv/parts.sby > "$out/parts.sby"
(cd "$out" && sby -f parts.sby) > "$out/sby.log" 2>&1
seconds=$(echo "$(date +%s.%N) - $start" | bc)
status=$(head -1 "$out/parts/status" 2>/dev/null | awk '{print $1}')
time=$(printf '%.1f s' "$seconds")

if [ "$status" = PASS ] && grep -q 'DONE (PASS, rc=0)' "$out/sby.log"; then
  echo "CHECK equiv-parts: PASS $name, equal to release $release, k-induction depth 4, z3, $time"
  exit 0
fi
echo "CHECK equiv-parts: FAIL $name, proof ended ${status:-without a status}, $time"
grep -m3 'Assert failed\|BMC failed\|failed\|Traceback\|ERROR' "$out/sby.log"
exit 1
