#!/bin/sh
# ============================================================================
# run_grants.sh
# Ring grant refusals of every bench run, releases 1.5 and 1.6
# ============================================================================
# Usage: m256/tests/run_grants.sh OLD_SOURCE NEW_SOURCE OUT
# Counts, in every bench run of each copy, the ring requests refused by the
# bank arbitration and the tone RAM's gap before the first resampler read.
# It measures and checks nothing; it fails only when a run cannot be made.
set -u

cd "$(dirname "$0")/../.."
[ $# -eq 3 ] || { echo "grants: usage: m256/tests/run_grants.sh OLD_SOURCE NEW_SOURCE OUT"; exit 1; }
[ -n "${SIMULATOR_COMMAND:-}" ] || { echo "grants: SIMULATOR_COMMAND is not set"; exit 1; }
out="$3"
mkdir -p "$out"
lp_base/trace/clock_gate_model.sh "$out/ICGx1_ASAP7_75t_L.v" || exit 1

status=0
for release in old new; do
    source=$1
    [ $release = new ] && source=$2
    [ -f "$source/design.json" ] || { echo "grants: no $source/design.json"; exit 1; }
    python3 - "$source/design.json" "$out/ICGx1_ASAP7_75t_L.v" m256/tests/grant_count.sv \
        > "$out/$release.f" <<'PYTHON' || exit 1
import json, os, sys
design_path, model, counter = sys.argv[1:]
design = json.load(open(design_path))
source = os.path.dirname(design_path)
files = design["files"] + [os.path.join(source, "tb", "macros", name + ".v") for name in design["macros"]]
files += [model] + design["bench"]["files"] + [counter]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing " + " ".join(missing))
print("\n".join(files))
PYTHON
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
        "$source/design.json" > "$out/runs.txt"
    while read -r plusargs; do
        name=$(echo "$plusargs" | sed 's/+test=//; s/ +/_/g; s/=/-/g')
        # shellcheck disable=SC2086
        timeout 600 $SIMULATOR_COMMAND -f "$out/$release.f" --top charoite_cic_tb $plusargs +period_ns=1 \
            > "$out/${release}_$name.log" 2>&1 < /dev/null
        if [ $? -ne 0 ] || ! grep -q '^BENCH PASS$' "$out/${release}_$name.log" \
            || [ "$(grep -c '^grant_count: ' "$out/${release}_$name.log")" != 5 ]; then
            echo "grants: $release $name did not run to its counts"
            status=1
            continue
        fi
        echo "grants: $release $name: $(grep '^grant_count: ' "$out/${release}_$name.log" | sed 's/^grant_count: //' \
            | paste -s -d ';' - | sed 's/;/; /g')"
    done < "$out/runs.txt"
done
exit $status
