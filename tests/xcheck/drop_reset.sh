#!/bin/sh
# ============================================================================
# drop_reset.sh
# RTL copy with the reset of s_axi_bvalid removed
# ============================================================================
set -eu

out="${1:?usage: drop_reset.sh OUTPUT_DIR}"
root="$(cd "$(dirname "$0")/../.." && pwd)"
mkdir -p "$out/rtl"
out="$(cd "$out" && pwd)"

cp "$root"/rtl/*.v "$out/rtl/"
sed "s|^|$out/|" "$root/rtl/files.f" > "$out/rtl.f"

# The first clear of s_axi_bvalid after the AXI reset test is dropped.
awk '
    /if \(!axi_rst_n \|\| axi_reset\) begin/ { armed = 1 }
    armed && !done && /s_axi_bvalid <= 1.b0;/ { armed = 0; done = 1; next }
    { print }' "$root/rtl/cic_regs.v" > "$out/rtl/cic_regs.v"

removed="$(diff "$root/rtl/cic_regs.v" "$out/rtl/cic_regs.v" | grep -c '^<' || true)"
[ "$removed" -eq 1 ] || { echo "drop_reset: expected one line removed, found $removed"; exit 1; }
diff "$root/rtl/cic_regs.v" "$out/rtl/cic_regs.v" | sed -n 's/^< *//p' | sed 's/^/drop_reset: removed /'
