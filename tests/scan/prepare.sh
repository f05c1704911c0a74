#!/bin/sh
# ============================================================================
# prepare.sh
# Chain table and file list of the scan shift test
# ============================================================================
set -eu

netlist="${1:?usage: prepare.sh NETLIST CHAINS_TSV OUTPUT_DIR}"
chains="${2:?usage: prepare.sh NETLIST CHAINS_TSV OUTPUT_DIR}"
out="${3:?usage: prepare.sh NETLIST CHAINS_TSV OUTPUT_DIR}"
root="$(cd "$(dirname "$0")/../.." && pwd)"

# SRAM models: release 1.0's, unless SRAM_MODELS names a release's own
sram_models="${SRAM_MODELS:-$root/tb/macros/fakeram_256x128.v $root/tb/macros/fakeram7_64x256.v}"

for file in "$netlist" "$chains"; do
    [ -f "$file" ] || { echo "scan: missing $file"; exit 1; }
done
mkdir -p "$out"

# Chain table
# Lengths come from the stitch stage's list. Positions must run from 0
# without a gap, 15 chains on core_clk and the last on axi_clk.
awk -F'\t' '
    NR == 1 { next }
    {
        chain = $1
        if (!(chain in count)) { count[chain] = 0; clock[chain] = $2 }
        if ($3 != count[chain] || $2 != clock[chain]) { bad = bad " " chain; next }
        count[chain]++
    }
    END {
        for (chain = 0; chain < 16; chain++) {
            if (!(chain in count)) { print "scan: chain " chain " missing" > "/dev/stderr"; exit 1 }
            wanted = chain == 15 ? "axi_clk" : "core_clk"
            if (clock[chain] != wanted) { print "scan: chain " chain " on " clock[chain] > "/dev/stderr"; exit 1 }
            print chain, clock[chain], count[chain]
        }
        if (bad != "") { print "scan: positions out of order in chains" bad > "/dev/stderr"; exit 1 }
        if (length(count) != 16) { print "scan: " length(count) " chains listed" > "/dev/stderr"; exit 1 }
    }' "$chains" > "$out/chains.txt"

# Sources
"$root/scripts/cell_models.sh" "$out/cells"
{
    cat "$out/cells/models.f"
    for model in $sram_models; do echo "$model"; done
    echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
    echo "$root/tests/scan/scan_tb.sv"
} > "$out/files.f"
