#!/bin/sh
# ============================================================================
# cell_models.sh
# Run-time ASAP7 cell models for gate-level simulation
# ============================================================================
set -eu

out="${1:?usage: cell_models.sh OUTPUT_DIR}"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$out"
out="$(cd "$out" && pwd)"
rm -f "$out"/*.v "$out/models.f"

# Primitives
# Four of the kit files each define the same UDPs, so one set is taken out
# and the cell files are written without them.
sed -n '/^primitive/,/^endprimitive/p' "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/primitives.v"
grep -q '^primitive altos_dff ' "$out/primitives.v" || { echo "cell_models: no UDPs in $kit"; exit 1; }
echo "$out/primitives.v" > "$out/models.f"

# Cells by threshold
# The kit has RVT models only, and LVT and SLVT cells share their function,
# so each file is copied under the other two suffixes. Without the specify
# block the delayed_ copies of the inputs have no driver, so each is
# assigned from its port.
for file in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
            asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
    [ -f "$kit/$file.v" ] || { echo "cell_models: missing $kit/$file.v"; exit 1; }
    sed -e '/^primitive/,/^endprimitive/d' \
        -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
        "$kit/$file.v" \
    | awk '
        /^module / { delete inputs; delete used }
        /^[[:space:]]*input / {
            line = $0
            sub(/^[[:space:]]*input[[:space:]]+/, "", line)
            gsub(/[;[:space:]]/, "", line)
            count = split(line, names, ",")
            for (i = 1; i <= count; i++) inputs[names[i]] = 1
        }
        {
            line = $0
            while (match(line, /delayed_[A-Za-z0-9_]+/)) {
                used[substr(line, RSTART + 8, RLENGTH - 8)] = 1
                line = substr(line, RSTART + RLENGTH)
            }
        }
        /^endmodule/ {
            for (name in used) if (name in inputs) printf "\tassign delayed_%s = %s;\n", name, name
        }
        { print }' > "$out/$file.rvt"
    for vt in R L SL; do
        target="$out/${file}_$vt.v"
        sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$out/$file.rvt" > "$target"
        echo "$target" >> "$out/models.f"
    done
    rm -f "$out/$file.rvt"
done

grep -q '^module SDFHx1_ASAP7_75t_SL ' "$out/asap7sc7p5t_SEQ_RVT_TT_220101_SL.v" \
    || { echo "cell_models: renaming failed"; exit 1; }
if grep -l 'specify' "$out"/*.v; then echo "cell_models: timing left in the models"; exit 1; fi
