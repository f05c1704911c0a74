#!/bin/sh
# ============================================================================
# clock_gate_model.sh
# Run-time model of the kit's clock gate cell
# ============================================================================
# Usage: lp_base/trace/clock_gate_model.sh OUT_FILE
set -eu

out="$1"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$(dirname "$out")"

# The kit has the RVT cell only. The copy takes the LVT name, drops the
# specify block and the delayed nets, and replaces the UDP latch with a
# level-sensitive always block that every simulator reads.
sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit" \
    | sed -e 's/ICGx1_ASAP7_75t_R /ICGx1_ASAP7_75t_L /' \
          -e '/specify/,/endspecify/d' \
          -e 's/delayed_//g' \
          -e 's/^\taltos_latch (int_fwire_IQ, notifier, int_fwire_clk, int_fwire_test);/\treg latch_q;\n\talways @(*) if (int_fwire_clk) latch_q = int_fwire_test;\n\tassign int_fwire_IQ = latch_q;/' \
    > "$out"

grep -q 'always @(\*) if (int_fwire_clk)' "$out" || {
    echo "clock gate: no model made from $kit"
    exit 1
}
