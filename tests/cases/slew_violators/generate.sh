#!/usr/bin/env bash
# Writes start/, same/, extra/ and no_electrical/ from signoff runs on the routed gcd60 fixture (make fixture-gcd60).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
routed=$(realpath "${1:-$root/build/fixtures/gcd60/results/asap7/gcd60/base}")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# scratch project around the routed gcd
cp -r "$here/project/." "$scratch/"
ln -s "$routed" "$scratch/routed"
ln -s "$FLOW_HOME/designs/src/gcd" "$scratch/rtl"

# signoff exits 1 on a failed check, which these runs are meant to have
judge() {
    local folder=$1 variant=$2 limits=$3 checks=$4
    (cd "$scratch" && signoff run signoff/gcd.toml -D variant="$variant" -D limits="$limits" --only "$checks" -j 4 \
        --out "$scratch/out/$folder") > "$scratch/$folder.log" 2>&1 || true
    test -f "$scratch/out/$folder/report.json" || { cat "$scratch/$folder.log"; exit 1; }
    python3 "$root/flow/scene_tns.py" "$scratch/out/$folder" > /dev/null

    rm -rf "${here:?}/$folder"
    mkdir -p "$here/$folder"
    cp "$scratch/out/$folder/report.json" "$scratch/out/$folder/scene_tns.json" "$here/$folder/"
    (cd "$scratch/out/$folder" && find timing -name max_slew.rpt -exec cp --parents {} "$here/$folder/" \;)
}

judge start start start slack,electrical
judge same tool start slack,electrical
judge extra tool extra slack,electrical
judge no_electrical tool start slack

# the gcd fixture has no ir check, so drop.json is a stand-in with a 30% cut
echo '{"worst_combined_mv": 10.0, "cells_above_limit": 0}' > "$here/start/drop.json"
for folder in same extra no_electrical; do
    echo '{"worst_combined_mv": 7.0, "cells_above_limit": 0}' > "$here/$folder/drop.json"
done
