#!/bin/bash
# Usage: tests/control/run.sh [CASE...]; the name rescue runs tb_rescue.sv, the bench of the rescue rules.
# ENGINE_RTL and CASES may name another engine and case folder, LANES another lane count, BUILD another build folder.
set -euo pipefail
cd "$(dirname "$0")/../.."

lanes=${LANES:-3}
build=${BUILD:-build/model/control${ENGINE_RTL:+_other_engine}_lanes$lanes}
cases=${CASES:-tests/cases}
mkdir -p "$build"

sources=()
for file in rtl/*.sv; do
    case "$(basename "$file")" in
        pimc.sv) continue ;;
        pimc_engine*|pimc_lane*|pimc_scalar*|pimc_recip*|pimc_sequencer*|pimc_regressor*)
            [ -n "${ENGINE_RTL:-}" ] && continue ;;
    esac
    sources+=("$file")
done
sources+=(rtl/models/*.sv)
if [ -n "${ENGINE_RTL:-}" ]; then
    sources+=($ENGINE_RTL)
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_control -GLANES="$lanes" \
    -Mdir "$build/obj" -o tb_control tests/control/tb_control.sv "${sources[@]}" > "$build/compile.log" 2>&1 \
    || { tail -30 "$build/compile.log"; exit 1; }

if [ $# -eq 0 ]; then
    set -- rescue workload back_to_back rollback repeat power_window muted stopped overrun delay_limits ring exact_basis \
        negative_shift
fi

failed=0
passed=0
for name in "$@"; do
    log="$build/$name.log"
    if [ "$name" = rescue ]; then
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_rescue \
            -Mdir "$build/rescue_obj" -o tb_rescue tests/control/tb_rescue.sv rtl/pimc_regfile.sv \
            rtl/pimc_sample_ctrl.sv rtl/pimc_rescue.sv > "$build/rescue_compile.log" 2>&1 \
            || { tail -30 "$build/rescue_compile.log"; exit 1; }
        if "$build/rescue_obj/tb_rescue" > "$log" 2>&1 && grep -q "^RESCUE PASS" "$log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
        grep -E "^RESCUE|^MISMATCH" "$log" | head -6
        continue
    fi
    if "$build/obj/tb_control" +case="$cases/$name" +seed=1 > "$log" 2>&1 && grep -q "^CONTROL PASS" "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    grep -E "^CONTROL|^MISMATCH|longest" "$log" | head -6
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
