#!/bin/sh
# ============================================================================
# run.sh
# Clock gate tests of the low-power base
# ============================================================================
# Usage: lp_base/tests/run.sh [SOURCE] [OUT_DIR]
# Every bad copy of the RTL must fail with its own message, or the run fails.
set -u

cd "$(dirname "$0")/../.."
source="${1:-build/lp/source}"
out="${2:-build/lp-trace/tests}"
here=lp_base/tests
failures=0
passes=0

[ -n "${SIMULATOR_COMMAND:-}" ] || { echo "tests: SIMULATOR_COMMAND is not set"; exit 1; }
[ -f "$source/design.json" ] || { echo "tests: no $source/design.json"; exit 1; }
rm -rf "$out/models" "$out/sram" "$out"/sram_* "$out/top" "$out"/resampler_*
mkdir -p "$out"
model="$out/models/ICGx1_ASAP7_75t_L.v"
lp_base/trace/clock_gate_model.sh "$model" || exit 1

# The simulation of $1/files.f with the plusargs that follow, into $1/run.log.
# It passes on exit 0 with a closing line that counts no failure.
simulate() {
    folder="$1"
    shift
    start=$(date +%s%N)
    $SIMULATOR_COMMAND -f "$folder/files.f" "$@" > "$folder/run.log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    closing=$(grep -E '^[a-z_]+: [0-9]+ passed, [0-9]+ failed$' "$folder/run.log" | tail -1)
    [ $status -eq 0 ] && [ -n "$closing" ] && [ "${closing##*, }" = "0 failed" ] \
        && [ "$(tail -1 "$folder/run.log")" = "$closing" ]
}

record() {
    if [ "$1" = pass ]; then
        passes=$((passes + 1))
    else
        failures=$((failures + 1))
    fi
    echo "tests: $1, $2"
}

# A copy of one RTL file with one substitution inside the named instance
mutate() {
    original="$1"
    copy="$2"
    instance="$3"
    from="$4"
    to="$5"
    mkdir -p "$(dirname "$copy")"
    sed "/ $instance (/,/);/ s/$from/$to/" "$original" > "$copy"
    if cmp -s "$original" "$copy"; then
        echo "tests: no change made to $instance in $copy"
        return 1
    fi
}

# A bad copy must fail and print its expected error.
expect_failure() {
    folder="$1"
    pattern="$2"
    shift 2
    if simulate "$folder" "$@"; then
        record fail "$folder passed"
    elif grep -q -E "$pattern" "$folder/run.log"; then
        record pass "$folder refused: $(grep -m 1 -E "$pattern" "$folder/run.log")"
    else
        record fail "$folder failed without '$pattern', see $folder/run.log"
    fi
}

# ----------------------------------------------------------------------------
# SRAM wrapper
# ----------------------------------------------------------------------------
wrapper="$source/rtl/cic_sram_256x128.v"

sram_files() {
    mkdir -p "$1"
    printf '%s\n' "$source/rtl/cic_clock_gate.v" "$2" tb/macros/fakeram_256x128.v "$model" \
        "$here/sram_gate_tb.sv" > "$1/files.f"
}

sram_files "$out/sram" "$wrapper"
if simulate "$out/sram"; then
    record pass "sram_gate, $milliseconds ms: $(tail -1 "$out/sram/run.log")"
else
    record fail "sram_gate, see $out/sram/run.log"
fi
grep -E '^sram_gate: [0-9]+ macro edges' "$out/sram/run.log"

# Macro gate stuck open, stuck closed, blind to scan_en; read gate stuck open
for bad in open closed scan read; do
    copy="$out/sram_$bad/cic_sram_256x128.v"
    case $bad in
        open)   mutate "$wrapper" "$copy" u_gate_macro '(macro_enable)' "(1'b1)" ;;
        closed) mutate "$wrapper" "$copy" u_gate_macro '(macro_enable)' "(1'b0)" ;;
        scan)   mutate "$wrapper" "$copy" u_gate_macro '(scan_en)' "(1'b0)" ;;
        read)   mutate "$wrapper" "$copy" u_gate_read '(read_pending)' "(1'b1)" ;;
    esac || { record fail "sram_$bad not made"; continue; }
    sram_files "$out/sram_$bad" "$copy"
    case $bad in
        open)   expect_failure "$out/sram_$bad" 'macro clock: 1 edges, 0 expected' ;;
        closed) expect_failure "$out/sram_$bad" 'read of edge [0-9]+ gave' ;;
        scan)   expect_failure "$out/sram_$bad" 'macro clock: 0 edges, 1 expected' ;;
        read)   expect_failure "$out/sram_$bad" 'read data changed without a read' ;;
    esac
done

# ----------------------------------------------------------------------------
# Gates in the top level
# ----------------------------------------------------------------------------
# The bench's own file list, with a replaced file where a copy is given
top_files() {
    mkdir -p "$1"
    python3 - "$source" "$model" "$here/gate_check.sv" "${2:-}" > "$1/files.f" <<'EOF'
import json, os, sys
source, model, checks, replaced = sys.argv[1:]
design = json.load(open(os.path.join(source, "design.json")))
files = design["files"]
if replaced:
    files = [replaced if os.path.basename(name) == os.path.basename(replaced) else name for name in files]
files += [os.path.join(source, "tb", "macros", name + ".v") for name in design["macros"]]
files += [model] + design["bench"]["files"] + [checks]
print("\n".join(files))
EOF
}

top_files "$out/top"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$source/design.json" > "$out/top/runs.txt"
[ -s "$out/top/runs.txt" ] || record fail "no bench runs in $source/design.json"
while read -r run; do
    name=$(echo "$run" | sed 's/+test=//; s/ +/_/g; s/=/-/g')
    mkdir -p "$out/top/$name"
    cp "$out/top/files.f" "$out/top/$name/files.f"
    # shellcheck disable=SC2086
    if simulate "$out/top/$name" $run +period_ns=1 && grep -q '^BENCH PASS$' "$out/top/$name/run.log"; then
        record pass "gate_check $name, $milliseconds ms: $(tail -1 "$out/top/$name/run.log")"
        grep -E '^gate_check: [0-9a-z]+ (gate|macro)' "$out/top/$name/run.log"
    else
        record fail "gate_check $name, see $out/top/$name/run.log"
    fi
done < "$out/top/runs.txt"

# Datapath gate always open, and closed in reset
resampler="$source/rtl/cic_resampler.v"
for bad in open reset; do
    copy="$out/resampler_$bad/cic_resampler.v"
    case $bad in
        open)  mutate "$resampler" "$copy" u_gate_datapath '(busy | reset)' "(1'b1)" ;;
        reset) mutate "$resampler" "$copy" u_gate_datapath '(busy | reset)' '(busy)' ;;
    esac || { record fail "resampler_$bad not made"; continue; }
    top_files "$out/resampler_$bad" "$copy"
    case $bad in
        open)  expect_failure "$out/resampler_$bad" 'u_datapath_gate_check: 1 gated edges with enable 0' \
                   +test=midsymbol_reset +period_ns=1 ;;
        reset) expect_failure "$out/resampler_$bad" 'u_datapath_gate_check: 0 gated edges with enable 1, reset 1' \
                   +test=midsymbol_reset +period_ns=1 ;;
    esac
done

echo "tests: $passes passed, $failures failed"
[ $failures -eq 0 ]
