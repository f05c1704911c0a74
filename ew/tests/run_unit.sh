#!/bin/sh
# ============================================================================
# run_unit.sh
# ECO 2's unit testbenches on the east-west derivative's RTL
# ============================================================================
# Usage: ew/tests/run_unit.sh pair_done|set_path [--broken]
# The memory derivative's runner, with its folders moved from build/m256 to
# build/ew and nothing else changed. Its copy is written to build/ew and
# run there, and writes the compact base's runner beside itself in turn.
set -eu

cd "$(dirname "$0")/../.."
original=m256/tests/run_unit.sh
copy=build/ew/run_unit_m256.sh
[ -f "$original" ] || { echo "unit: no $original"; exit 1; }
mkdir -p build/ew

sed -e 's#build/m256#build/ew#g' \
    -e 's#make m256-source#make ew-source#g' \
    -e 's#m256/tests/run_unit.sh#ew/tests/run_unit.sh#g' \
    "$original" > "$copy"
chmod +x "$copy"

if [ "$(grep -c 'build/m256' "$original")" != "$(grep -c 'build/ew' "$copy")" ] \
    || grep -q 'build/m256' "$copy"; then
    echo "unit: the folders of $original were not all moved"
    exit 1
fi

exec "$copy" "$@"
