#!/bin/sh
# ============================================================================
# run_model.sh
# Runs the unit testbench of the 256x256 SRAM wrapper
# ============================================================================
set -u

cd "$(dirname "$0")/../.."
tests=m256/tests
source="${M6_SOURCE:-build/m256/source}"
out="${M6_TESTS:-build/m256/tests}/model"

[ -n "${SIMULATOR_COMMAND:-}" ] || { echo "model: SIMULATOR_COMMAND is not set"; exit 1; }
[ -f "$source/design.json" ] || { echo "model: no $source/design.json, run make m256-source"; exit 1; }
mode=normal
case "${1:-}" in
    "") ;;
    --broken) mode=broken ;;
    *) echo "model: usage: m256/tests/run_model.sh [--broken]"; exit 1 ;;
esac

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
mkdir -p "$out"
lp_base/trace/clock_gate_model.sh "$out/models/ICGx1_ASAP7_75t_L.v" || exit 1
model="$source/tb/macros/fakeram7_256x256.v"
folder="$out/$mode"
mkdir -p "$folder"

# The broken copy ORs the write data into the stored word, as the kit's own
# model does, and passes only if the testbench refuses it.
if [ $mode = broken ]; then
    { echo "// Written by m256/tests/run_model.sh from $model: the write ORs wd_in into the word."
      sed 's/^\( *memory\[addr_in\] <= \)wd_in;$/\1memory[addr_in] | wd_in;/' "$model"; } \
        > "$folder/fakeram7_256x256.v"
    if ! grep -q 'memory\[addr_in\] <= memory\[addr_in\] | wd_in;' "$folder/fakeram7_256x256.v"; then
        echo "model: the broken copy could not be made from $model"
        exit 1
    fi
    model="$folder/fakeram7_256x256.v"
fi

echo "// Written by m256/tests/run_model.sh" > "$folder/files.f"
for name in "$source/rtl/cic_sram_256x256.v" "$source/rtl/cic_clock_gate.v" "$model" \
    "$out/models/ICGx1_ASAP7_75t_L.v" "$tests/model_tb.sv"; do
    [ -f "$name" ] || { echo "model: missing $name"; exit 1; }
    echo "$name"
done >> "$folder/files.f" || exit 1

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$(date +%s)
# shellcheck disable=SC2086
timeout 120 $SIMULATOR_COMMAND -f "$folder/files.f" --top model_tb > "$folder/run.log" 2>&1 < /dev/null
status=$?
seconds=$(( $(date +%s) - start ))
closing=$(grep -E '^model: [0-9]+ passed, [0-9]+ failed$' "$folder/run.log")
passed=$(echo "$closing" | sed -n 's/^model: \([0-9]*\) passed, .*/\1/p')
failed=$(echo "$closing" | sed -n 's/^model: [0-9]* passed, \([0-9]*\) failed$/\1/p')

if [ $status -eq 124 ]; then
    result="time-out after 120 s"
elif [ "$(echo "$closing" | grep -c .)" != 1 ] || [ -z "$passed" ] || [ -z "$failed" ]; then
    result="no single closing line (simulator exit $status)"
elif [ "$failed" -eq 0 ] && [ $status -eq 0 ] && [ "$passed" -gt 0 ]; then
    result=pass
elif [ "$failed" -gt 0 ] && [ $status -ne 0 ]; then
    result=fail
else
    result="simulator exit $status with $failed failed"
fi

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if [ $mode = broken ]; then
    grep -m 3 '^ERROR model' "$folder/run.log"
    if [ "$result" = fail ] && grep -q '^ERROR model: write replaces:' "$folder/run.log"; then
        echo "model: broken copy refused, $failed of $((passed + failed)) checks failed, $seconds s"
        exit 0
    fi
    echo "model: broken copy not refused by the replace check ($result), see $folder/run.log"
    exit 1
fi

if [ "$result" = pass ]; then
    echo "model: wrapper and model pass, $seconds s"
    echo "$closing"
    exit 0
fi
grep -m 6 -E '^(ERROR|model)' "$folder/run.log"
echo "model: FAIL, $result, see $folder/run.log"
exit 1
