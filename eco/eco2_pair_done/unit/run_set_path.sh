#!/bin/sh
# ============================================================================
# run_set_path.sh
# Runs the set path assertions over every bench run
# ============================================================================
# Usage: eco/eco2_pair_done/unit/run_set_path.sh
#        eco/eco2_pair_done/unit/run_set_path.sh --broken
# The second form runs the bench runs in order on a copy of the RTL whose
# bin 611 decode ignores out_bin[5], stops at the first run that the checker
# refuses, and passes only if there is one.
set -u

cd "$(dirname "$0")/../../.."
unit=eco/eco2_pair_done/unit
source=build/eco2/source
out=build/eco2/set_path

[ -n "${SIMULATOR_COMMAND:-}" ] || { echo "set_path: SIMULATOR_COMMAND is not set"; exit 1; }
[ -f "$source/design.json" ] || { echo "set_path: no $source/design.json, run make eco2-source"; exit 1; }
mode=normal
case "${1:-}" in
    "") ;;
    --broken) mode=broken ;;
    *) echo "set_path: unknown argument $1"; exit 1 ;;
esac

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
mkdir -p "$out"
lp_base/trace/clock_gate_model.sh "$out/models/ICGx1_ASAP7_75t_L.v" || exit 1
python3 "$unit/cancelled_tails.py" "$source" "$out/tails.txt" > "$out/tails.log" 2>&1 \
    || { cat "$out/tails.log"; echo "set_path: no tail file"; exit 1; }

# The bench's file list, with one RTL file replaced where a copy is given
file_list() {
    python3 - "$source/design.json" "$out/models/ICGx1_ASAP7_75t_L.v" "$unit/set_path_check.sv" "${2:-}" \
        > "$1" <<'EOF' || return 1
import json, os, sys
design_path, model, checker, replaced = sys.argv[1:]
design = json.load(open(design_path))
files = design["files"]
if replaced:
    matches = [name for name in files if os.path.basename(name) == os.path.basename(replaced)]
    if len(matches) != 1:
        sys.exit("no single file to replace with " + replaced)
    files = [replaced if name in matches else name for name in files]
source = os.path.dirname(design_path)
files += [os.path.join(source, "tb", "macros", name + ".v") for name in design["macros"]]
files += [model] + design["bench"]["files"] + [checker]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing " + " ".join(missing))
print("\n".join(files))
EOF
}

python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$source/design.json" \
    > "$out/top.txt" && top=$(cat "$out/top.txt")
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$source/design.json" > "$out/runs.txt"
[ -n "${top:-}" ] && [ -s "$out/runs.txt" ] || { echo "set_path: no bench top or runs in $source/design.json"; exit 1; }

# Three times the budget of one run, which the simulator keeps well inside
python3 -c 'import json, sys; print(3 * int(json.load(open(sys.argv[1]))["bench"]["seconds"]))' \
    "$source/design.json" > "$out/limit.txt" && limit=$(cat "$out/limit.txt")
[ -n "${limit:-}" ] || { echo "set_path: no run time budget in $source/design.json"; exit 1; }

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Passes on exit 0 through $finish with BENCH PASS and the checker's PASS.
# Sets run_result, run_counts and seconds.
run_bench() {
    folder="$1"
    files="$2"
    shift 2
    mkdir -p "$folder"
    rm -f "$folder/status.txt"
    start=$(date +%s)
    # shellcheck disable=SC2086
    timeout "$limit" $SIMULATOR_COMMAND -f "$files" --top "$top" "$@" +period_ns=1 \
        +set_path_tails="$out/tails.txt" --status "$folder/status.txt" --status-ended \
        > "$folder/run.log" 2>&1 < /dev/null
    status=$?
    seconds=$(( $(date +%s) - start ))
    ended=$(sed -n 2p "$folder/status.txt" 2>/dev/null)
    run_counts=$(grep -E '^set_path_check: [0-9]+ (transfers|sets)' "$folder/run.log" | sed 's/^set_path_check: //' \
        | paste -s -d ';' - | sed 's/;/, /g')
    if [ $status -eq 124 ]; then
        run_result="time-out after $limit s"
    elif [ $status -ne 0 ]; then
        run_result="simulator exit $status"
    elif [ "${ended%% *}" != finish ]; then
        run_result="ended by '${ended:-nothing}', not \$finish"
    elif [ "$(grep -c '^BENCH PASS$' "$folder/run.log")" != 1 ]; then
        run_result="no BENCH PASS"
    elif [ "$(grep -c '^set_path_check: PASS$' "$folder/run.log")" != 1 ] || [ -z "$run_counts" ]; then
        run_result="no checker PASS"
    else
        run_result=pass
    fi
}

run_name() {
    echo "$1" | sed 's/+test=//; s/ +/_/g; s/=/-/g'
}

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
if [ $mode = broken ]; then
    broken="$out/broken"
    mkdir -p "$broken"
    sed 's/^\( *wire last_bin *= *\)out_bin\[5\] & \(out_bin\[1\] & out_bin\[0\];\)$/\1\2/' \
        "$source/rtl/cic_stream_out.v" > "$broken/cic_stream_out.v"
    if cmp -s "$source/rtl/cic_stream_out.v" "$broken/cic_stream_out.v"; then
        echo "set_path: the broken copy could not be made from $source/rtl/cic_stream_out.v"
        exit 1
    fi
    file_list "$broken/files.f" "$broken/cic_stream_out.v" || { echo "set_path: no file list"; exit 1; }
    while read -r run; do
        name=$(run_name "$run")
        # shellcheck disable=SC2086
        run_bench "$broken/$name" "$broken/files.f" $run
        failures=$(grep -c '^ERROR set_path_check' "$broken/$name/run.log")
        if [ "$run_result" != pass ] && [ "$failures" -gt 0 ]; then
            grep -m 3 '^ERROR set_path_check' "$broken/$name/run.log"
            echo "set_path: the bench's own result: $(grep -m 1 '^BENCH' "$broken/$name/run.log")"
            echo "set_path: broken copy refused by $name ($run_result), $seconds s"
            exit 0
        fi
        echo "set_path: broken copy not refused by $name ($run_result, $failures checker failures), $seconds s"
    done < "$out/runs.txt"
    echo "set_path: the broken copy passed the checker"
    exit 1
fi

# ----------------------------------------------------------------------------
# Every bench run
# ----------------------------------------------------------------------------
file_list "$out/files.f" || { echo "set_path: no file list"; exit 1; }
passed=0
failed=0
total_start=$(date +%s)
while read -r run; do
    name=$(run_name "$run")
    # shellcheck disable=SC2086
    run_bench "$out/$name" "$out/files.f" $run
    if [ "$run_result" = pass ]; then
        passed=$((passed + 1))
        echo "set_path: $name pass, $run_counts, $seconds s"
    else
        failed=$((failed + 1))
        grep -m 4 -E '^(ERROR|BENCH FAIL)' "$out/$name/run.log"
        echo "set_path: $name FAIL, $run_result, see $out/$name/run.log, $seconds s"
    fi
done < "$out/runs.txt"
echo "set_path: total $(( $(date +%s) - total_start )) s"
echo "set_path: $passed passed, $failed failed"
[ $failed -eq 0 ]
