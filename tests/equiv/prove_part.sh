#!/bin/bash
# usage: prove_part.sh PART [PLANTED_CHANGE]
set -u -o pipefail

part=$1
change=${2:-}
repo=$(pwd)
release=${EQUIV_RELEASE:-f1f3a61}
limit=${EQUIV_TIMEOUT:-600}
name=$part${change:+-$change}
out=build/equiv/$name

case $part in
  lane)   file=pimc_lane.sv ;;
  scalar) file=pimc_scalar.sv ;;
  *) echo "CHECK equiv-parts: FAIL $name, unknown part"; exit 1 ;;
esac
module=${file%.sv}

# PLANTED CHANGES
case $part-$change in
  *-) edit="" ;;
  lane-swap) edit='s/re_term3   <= a2_sum \* b2_im;/re_term3   <= a2_sum * b2_re;/' ;;
  lane-narrow) edit='s/logic signed \[18:0\] b2_sum; /logic signed [17:0] b2_sum; /' ;;
  scalar-narrow) edit='s/logic signed \[26:0\] ma_sum; /logic signed [25:0] ma_sum; /' ;;
  *) echo "CHECK equiv-parts: FAIL $name, unknown change"; exit 1 ;;
esac

fail() {
  echo "CHECK equiv-parts: FAIL $name, $1"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
ln -s "$repo/rtl" "$out/rtl"
git show "$release:rtl/$file" | sed "s/^module $module\b/module ${module}_r10/" > "$out/old.sv" \
    || fail "release $release has no rtl/$file"
grep -q "^module ${module}_r10" "$out/old.sv" || fail "release module not renamed"
cp "rtl/$file" "$out/new.sv" || fail "no rtl/$file"

# A change that does not apply would prove the unchanged part, so it stops the run.
if [ -n "$edit" ]; then
  sed -i "$edit" "$out/new.sv"
  cmp -s "$out/new.sv" "rtl/$file" && fail "planted change $change did not apply"
fi

# EXTRACT AND MITER
start=$(date +%s.%N)
(cd "$out" && yosys -q -l yosys.log -s "$repo/tests/equiv/$part.ys") > "$out/yosys.out" 2>&1 \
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
