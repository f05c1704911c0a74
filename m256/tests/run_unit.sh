#!/bin/sh
# ============================================================================
# run_unit.sh
# ECO 2's unit testbenches on the memory derivative's RTL
# ============================================================================
# Usage: m256/tests/run_unit.sh pair_done|set_path [--broken]
# The compact base's runner, with its folders moved from build/compact to
# build/m256 and nothing else changed. Its copy is written to build/m256,
# two folders below the project root as the runner expects, and run there.
set -eu

cd "$(dirname "$0")/../.."
original=compact/tests/run_unit.sh
copy=build/m256/run_unit.sh
[ -f "$original" ] || { echo "unit: no $original"; exit 1; }
mkdir -p build/m256

sed -e 's#build/compact#build/m256#g' \
    -e 's#make compact-source#make m256-source#g' \
    -e 's#compact/tests/run_unit.sh#m256/tests/run_unit.sh#g' \
    "$original" > "$copy"
chmod +x "$copy"

# Every path into build/compact must now lead into build/m256.
if [ "$(grep -c 'build/compact' "$original")" != "$(grep -c 'build/m256' "$copy")" ] \
    || grep -q 'build/compact' "$copy"; then
    echo "unit: the folders of $original were not all moved"
    exit 1
fi

exec "$copy" "$@"
