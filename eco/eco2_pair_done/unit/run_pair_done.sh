#!/bin/sh
# ============================================================================
# run_pair_done.sh
# Builds and runs the pair-done flag unit testbench
# ============================================================================
# Usage: eco/eco2_pair_done/unit/run_pair_done.sh [REGS_FILE [OUT_DIR]]
#        eco/eco2_pair_done/unit/run_pair_done.sh --broken
# The second form runs the first on a copy of the register slave in which a
# clearing write wins over a set in the same cycle, and passes only if that
# run fails.
set -eu

cd "$(dirname "$0")/../../.."
unit=eco/eco2_pair_done/unit
source=build/eco2/source

# Broken copy
if [ "${1:-}" = "--broken" ]; then
    out=build/eco2/unit_broken
    mkdir -p "$out"
    sed 's/^\( *\)if (pair_sent)$/\1if (pair_sent \& ~(status_write \& request_value[5]))/' \
        "$source/rtl/cic_regs.v" > "$out/cic_regs.v"
    if cmp -s "$source/rtl/cic_regs.v" "$out/cic_regs.v"; then
        echo "pair_done: the broken copy could not be made from $source/rtl/cic_regs.v"
        exit 1
    fi
    if "$0" "$out/cic_regs.v" "$out" > "$out/script.log" 2>&1; then
        cat "$out/script.log"
        echo "pair_done: the broken copy passed"
        exit 1
    fi
    grep -E '^(BENCH|pair_done:)' "$out/script.log"
    echo "pair_done: broken copy refused"
    exit 0
fi

regs="${1:-$source/rtl/cic_regs.v}"
out="${2:-build/eco2/unit}"
[ -n "${SIMULATOR_COMMAND:-}" ] || { echo "pair_done: SIMULATOR_COMMAND is not set"; exit 1; }
[ -f "$regs" ] || { echo "pair_done: no $regs"; exit 1; }
[ -f "$source/tests/unit/status_tb.sv" ] || { echo "pair_done: no $source/tests/unit/status_tb.sv"; exit 1; }
mkdir -p "$out/status" "$out/pair_done"

# Bits 3 and 4 keep a set at the clearing write's own edge, as release 1.1's
# bench shows from the slave's write decode. The pair-done bench then holds
# bit 5 to them.
printf '%s\n' "$regs" "$source/tests/unit/status_tb.sv" > "$out/status/files.f"
printf '%s\n' "$regs" "$unit/pair_done_tb.sv" > "$out/pair_done/files.f"
failed=""
for bench in status pair_done; do
    passed=1
    $SIMULATOR_COMMAND -f "$out/$bench/files.f" --top "${bench}_tb" > "$out/$bench/run.log" 2>&1 || passed=0
    grep -E '^(STATUS write|clip and|set and|BENCH)' "$out/$bench/run.log" || true
    [ "$(grep -c '^BENCH PASS$' "$out/$bench/run.log")" = 1 ] || passed=0
    [ $passed = 1 ] || failed="$failed $bench"
done
if [ -n "$failed" ]; then
    echo "pair_done: failed on $regs:$failed, see $out"
    exit 1
fi
echo "pair_done: pass"
