#!/bin/sh
# ============================================================================
# run_control.sh
# Builds and runs the control bench of the top level
# ============================================================================
set -eu

cd "$(dirname "$0")/../.."
work="build/unit/control"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$work"

# The clock gate's model is made from the PDK's RVT model at run time: the
# LVT name, no specify block, no delayed nets, and the UDP latch written out
# for Verilator.
sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit" \
    | sed -e 's/ICGx1_ASAP7_75t_R /ICGx1_ASAP7_75t_L /' \
          -e '/specify/,/endspecify/d' \
          -e 's/delayed_//g' \
          -e 's/^\taltos_latch (int_fwire_IQ, notifier, int_fwire_clk, int_fwire_test);/\treg latch_q;\n\talways @(*) if (int_fwire_clk) latch_q = int_fwire_test;\n\tassign int_fwire_IQ = latch_q;/' \
    > "$work/ICGx1_ASAP7_75t_L.v"
grep -q 'always @(\*) if (int_fwire_clk)' "$work/ICGx1_ASAP7_75t_L.v" || {
    echo "control: no clock gate model from $kit"
    exit 1
}

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module control_tb -f tests/unit/control.f "$work/ICGx1_ASAP7_75t_L.v" \
    -Mdir "$work/obj" -o control_tb > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "control: build failed"
    exit 1
}

# The bench must pass, and fail on a corrupted expectation
"$work/obj/control_tb" > "$work/run.log" 2>&1 || true
grep -E '^(pair drained|BENCH)' "$work/run.log"
grep -q '^BENCH PASS$' "$work/run.log" || { echo "control: bench failed"; exit 1; }
"$work/obj/control_tb" +corrupt_output > "$work/corrupt.log" 2>&1 || true
grep -q '^BENCH FAIL' "$work/corrupt.log" || { echo "control: corrupted run not caught"; exit 1; }
echo "control: pass, corrupted run caught"
