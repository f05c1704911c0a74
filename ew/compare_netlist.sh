#!/bin/sh
# ============================================================================
# compare_netlist.sh
# Synthesized netlist against release 1.6's
# ============================================================================
# Usage: ew/compare_netlist.sh RELEASED DERIVED [--break]
# --break compares a copy of DERIVED with its first inverter resized,
# which must be refused.
set -eu

released=$1
derived=$2
for file in "$released" "$derived"; do
    [ -s "$file" ] || { echo "FAIL netlist: no $file"; exit 1; }
done

if [ "${3:-}" = "--break" ]; then
    copy=$(dirname "$derived")/broken_netlist.v
    sed '0,/INVx1_ASAP7_75t_/s//INVx2_ASAP7_75t_/' "$derived" > "$copy"
    cmp -s "$copy" "$derived" && { echo "FAIL netlist: no inverter to change in $derived"; exit 2; }
    derived=$copy
fi

want=$(sha256sum < "$released" | cut -d' ' -f1)
have=$(sha256sum < "$derived" | cut -d' ' -f1)
if [ "$want" = "$have" ]; then
    echo "PASS netlist: $derived equals $released (SHA-256 $have)"
    exit 0
fi
echo "FAIL netlist: $derived (SHA-256 $have) differs from $released ($want)"
diff "$released" "$derived" | head -4
exit 1
