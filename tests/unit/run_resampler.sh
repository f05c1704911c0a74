#!/bin/sh
# ============================================================================
# run_resampler.sh
# Builds and runs the resampler unit testbench
# ============================================================================
# Usage: tests/unit/run_resampler.sh [LANES] [SEED]
# A second run on vectors with one changed sum must fail, or the check fails.
set -eu

cd "$(dirname "$0")/../.."
lanes="${1:-4}"
seed="${2:-1}"
work="build/resampler/unit_$lanes"
mkdir -p "$work"

# Vectors from the reference model, random and from the pairs of a case
rm -rf "$work/vectors" "$work/corrupt" "$work/dump" "$work/pairs"
python3 tests/unit/resampler_vectors.py "$work/vectors" --seed "$seed"
python3 tests/unit/resampler_vectors.py "$work/corrupt" --seed "$seed" --random 0 --corrupt
python3 model/cic_model.py tests/cases/short --dump "$work/dump" > "$work/dump.log"
python3 tests/unit/resampler_vectors.py "$work/pairs" --pairs "$work/dump"

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module resampler_tb -GLANES="$lanes" -f tests/unit/resampler.f \
    -Mdir "$work/obj" -o resampler_tb > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "resampler: build failed"
    exit 1
}

# Runs, then the run that must fail
"$work/obj/resampler_tb" +vectors="$work/vectors" +verilator+seed+"$seed"
"$work/obj/resampler_tb" +vectors="$work/pairs" +verilator+seed+"$seed"
if "$work/obj/resampler_tb" +vectors="$work/corrupt" +verilator+seed+"$seed" > "$work/corrupt.log" 2>&1; then
    echo "resampler: a changed sum went unnoticed"
    exit 1
fi
grep -q "FAILED" "$work/corrupt.log" || {
    tail -5 "$work/corrupt.log"
    echo "resampler: the changed-sum run failed without a mismatch"
    exit 1
}
echo "resampler: changed sum detected"
