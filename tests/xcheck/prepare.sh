#!/bin/sh
# ============================================================================
# prepare.sh
# File list of the four-state reset test
# ============================================================================
set -eu

usage="usage: prepare.sh NETLIST|FILE_LIST.f OUTPUT_DIR"
design="${1:?$usage}"
out="${2:?$usage}"
root="$(cd "$(dirname "$0")/../.." && pwd)"

# SRAM models: release 1.0's, unless SRAM_MODELS names a release's own
sram_models="${SRAM_MODELS:-$root/tb/macros/fakeram_256x128.v $root/tb/macros/fakeram7_64x256.v}"

[ -f "$design" ] || { echo "xcheck: missing $design"; exit 1; }
mkdir -p "$out"

# The RTL needs the kit's clock gate, and a netlist every cell, so both
# runs take the same run-time cell models.
"$root/scripts/cell_models.sh" "$out/cells"

# Sources
# A file list (.f) names RTL files relative to the repository root. Any
# other file is taken as a netlist.
{
    cat "$out/cells/models.f"
    for model in $sram_models; do echo "$model"; done
    case "$design" in
        *.f)
            grep -v '^[[:space:]]*\(#\|//\|$\)' "$design" | while read -r file; do
                case "$file" in
                    /*) echo "$file" ;;
                    *)  echo "$root/$file" ;;
                esac
            done
            ;;
        *)
            echo "$(cd "$(dirname "$design")" && pwd)/$(basename "$design")"
            ;;
    esac
    echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$out/files.f"

while read -r file; do
    [ -f "$file" ] || { echo "xcheck: missing $file"; exit 1; }
done < "$out/files.f"
