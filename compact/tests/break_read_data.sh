#!/bin/sh
# ============================================================================
# break_read_data.sh
# Copy of the compact base's RTL with bit 5 of the read data changed
# ============================================================================
# Usage: compact/tests/break_read_data.sh SOURCE COPY
# Writes into COPY the RTL, the macro models and a design.json of SOURCE,
# with the top level's s_axi_rdata[5] inverted while s_axi_rvalid is low.
# The bench reads the data only with s_axi_rvalid high, so every run still
# passes it, and only the port trace comparison can see the change. The
# design.json of the copy lists its own RTL and SOURCE's bench files.
set -eu

cd "$(dirname "$0")/../.."
[ $# -eq 2 ] || { echo "read data copy: usage: compact/tests/break_read_data.sh SOURCE COPY"; exit 1; }
source="$1"
copy="$2"
[ -f "$source/design.json" ] || { echo "read data copy: no $source/design.json"; exit 1; }
[ -f "$source/rtl/charoite_cic.v" ] || { echo "read data copy: no $source/rtl/charoite_cic.v"; exit 1; }

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$source/rtl" "$source/tb" "$copy/"
sed "s#\"$source/rtl/#\"$copy/rtl/#" "$source/design.json" > "$copy/design.json"
listed=$(grep -c "\"$copy/rtl/" "$copy/design.json" || true)
sources=$(grep -c "\"$source/rtl/" "$source/design.json" || true)
if [ "$listed" -eq 0 ] || [ "$listed" != "$sources" ]; then
    echo "read data copy: $listed of $sources RTL files of $source/design.json pointed at $copy"
    exit 1
fi

# The slave's read data reaches the port through a wire that the copy changes.
top="$copy/rtl/charoite_cic.v"
sed -e 's/^\( *\.s_axi_rdata *(\)s_axi_rdata)/\1regs_rdata)/' \
    -e "s/^\( *\)assign scan_out = 16'd0;\$/&\\
\\1wire [31:0] regs_rdata;\\
\\1assign s_axi_rdata = regs_rdata ^ {26'd0, ~s_axi_rvalid, 5'd0};/" \
    "$source/rtl/charoite_cic.v" > "$top"
if [ "$(grep -c '(regs_rdata)' "$top")" != 1 ] || [ "$(grep -c '^ *assign s_axi_rdata = regs_rdata' "$top")" != 1 ]; then
    echo "read data copy: $source/rtl/charoite_cic.v could not be changed"
    exit 1
fi
echo "read data copy: s_axi_rdata[5] inverted while s_axi_rvalid is low in $top"
