# Sourced by prove_part.sh and simulate_part.sh with part, change, check and out set.
repo=$(pwd)
release=${EQUIV_RELEASE:-f1f3a61}
name=$part${change:+-$change}

fail() {
  echo "CHECK $check: FAIL $name, $1"
  exit 1
}

case $part in
  lane)   file=pimc_lane.sv ;;
  scalar) file=pimc_scalar.sv ;;
  *) fail "unknown part" ;;
esac
module=${file%.sv}

# PLANTED CHANGES
# ma_sum needs only 26 bits, because both addends are 25-bit values, so sum26 is no fault and must pass.
case $part-$change in
  *-) edit="" ;;
  lane-swap) edit='s/re_term3   <= a2_sum \* b2_im;/re_term3   <= a2_sum * b2_re;/' ;;
  lane-narrow) edit='s/logic signed \[18:0\] b2_sum; /logic signed [17:0] b2_sum; /' ;;
  scalar-narrow) edit='s/logic signed \[26:0\] ma_diff; /logic signed [25:0] ma_diff; /' ;;
  scalar-split) edit="s/common_low   <= mb_sum \* signed'({1'b0, ma_re\[12:0\]});/common_low   <= mb_sum * signed'(ma_re[12:0]);/" ;;
  scalar-sum26) edit='s/logic signed \[26:0\] ma_sum; /logic signed [25:0] ma_sum; /' ;;
  *) fail "unknown change" ;;
esac

rm -rf "$out"
mkdir -p "$out"
ln -s "$repo/rtl" "$out/rtl"
git show "$release:rtl/$file" | sed "s/^module $module\b/module ${module}_r10/" > "$out/old.sv" \
    || fail "release $release has no rtl/$file"
grep -q "^module ${module}_r10" "$out/old.sv" || fail "release module not renamed"
cp "rtl/$file" "$out/new.sv" || fail "no rtl/$file"

# A change that does not apply would check the unchanged part, so it stops the run.
if [ -n "$edit" ]; then
  sed -i "$edit" "$out/new.sv"
  cmp -s "$out/new.sv" "rtl/$file" && fail "planted change $change did not apply"
fi
