#!/bin/sh
# ============================================================================
# run_unit.sh
# ECO 2's unit testbenches on the east-west derivative's RTL
# ============================================================================
# Usage: ew/tests/run_unit.sh pair_done|set_path [--broken]
# The memory derivative's runner, with its folders moved from build/m256 to
# the derivative's (build/ew, or UNIT_FOLDER for a later release that runs
# these rules with its own source target in UNIT_SOURCE_TARGET) and nothing
# else changed. Its copy is written to that folder and run there, and writes
# the compact base's runner beside itself in turn.
set -eu

cd "$(dirname "$0")/../.."
folder="${UNIT_FOLDER:-build/ew}"
target="${UNIT_SOURCE_TARGET:-ew-source}"
original=m256/tests/run_unit.sh
copy=$folder/run_unit_m256.sh
[ -f "$original" ] || { echo "unit: no $original"; exit 1; }
mkdir -p "$folder"

sed -e "s#build/m256#$folder#g" \
    -e "s#make m256-source#make $target#g" \
    -e 's#m256/tests/run_unit.sh#ew/tests/run_unit.sh#g' \
    "$original" > "$copy"
chmod +x "$copy"

if [ "$(grep -c 'build/m256' "$original")" != "$(grep -c "$folder" "$copy")" ] \
    || grep -q 'build/m256' "$copy"; then
    echo "unit: the folders of $original were not all moved"
    exit 1
fi

exec "$copy" "$@"
