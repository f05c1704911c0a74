#!/bin/sh
# ============================================================================
# run_estimator.sh
# Builds and runs the estimator unit testbench
# ============================================================================
set -eu

cd "$(dirname "$0")/../.."
seed="${1:-1}"
work="build/estimator/unit"
mkdir -p "$work"

# Vectors from the reference model
rm -rf "$work/vectors"
python3 tests/unit/estimator_vectors.py "$work/vectors" --seed "$seed"

# Build and run
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module estimator_tb -f tests/unit/estimator.f \
    -Mdir "$work/obj" -o estimator_tb > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "estimator: build failed"
    exit 1
}
"$work/obj/estimator_tb" +vectors="$work/vectors" +seed="$seed"
