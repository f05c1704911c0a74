#!/bin/sh
# ============================================================================
# run_unit.sh
# ECO 2's unit testbenches on the compact base's RTL
# ============================================================================
# Usage: compact/tests/run_unit.sh pair_done|set_path [--broken]
# Runs eco/eco2_pair_done/unit/run_NAME.sh with its sources and its output
# folders moved from build/eco2 to build/compact. The script reads its
# source folder and output folders from fixed lines, so a copy of it is
# written into build/compact/unit_scripts with those lines changed and
# nothing else, and the copy is run with the given option. The copy sits
# three folders below the project root, as the script expects, and runs the
# same locked testbench files from eco/eco2_pair_done/unit.
set -eu

cd "$(dirname "$0")/../.."
unit=eco/eco2_pair_done/unit
scripts=build/compact/unit_scripts

case "${1:-}" in
    pair_done|set_path) name="$1" ;;
    *) echo "unit: usage: compact/tests/run_unit.sh pair_done|set_path [--broken]"; exit 1 ;;
esac
case "${2:-}" in
    ""|--broken) ;;
    *) echo "unit: unknown argument $2"; exit 1 ;;
esac
[ -f build/compact/source/design.json ] || { echo "unit: no build/compact/source/design.json, run make compact-source"; exit 1; }

# ----------------------------------------------------------------------------
# Copy of the script
# ----------------------------------------------------------------------------
original="$unit/run_$name.sh"
copy="$scripts/run_$name.sh"
[ -f "$original" ] || { echo "unit: no $original"; exit 1; }
mkdir -p "$scripts"
sed -e 's#^source=build/eco2/source$#source=build/compact/source#' \
    -e 's#^\( *out=\)build/eco2/\([a-z_]*\)$#\1build/compact/\2#' \
    -e 's#^\( *out="${2:-\)build/eco2/\([a-z_]*}"\)$#\1build/compact/\2#' \
    -e 's#run make eco2-source#run make compact-source#' \
    "$original" > "$copy"
chmod +x "$copy"

# The source line and at least one output line must have changed, and no
# path into build/eco2 may remain.
if [ "$(grep -c '^source=build/compact/source$' "$copy")" != 1 ] \
    || ! grep -q '^ *out="*\(${2:-\)*build/compact/' "$copy"; then
    echo "unit: the source or output lines of $original were not found"
    exit 1
fi
if grep -n 'build/eco2' "$copy"; then
    echo "unit: paths into build/eco2 remain in $copy"
    exit 1
fi
diff "$original" "$copy" | grep -E '^> *(source|out)=' | sed "s#^> *#unit: $name runs with #"

# The copy changes to the project root from its own folder and calls itself
# by the same relative path.
exec "$copy" ${2:+"$2"}
