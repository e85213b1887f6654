#!/usr/bin/env bash
# Netlist and parasitics of one level for the checks: the routed ones when the
# flow has written them, else exported from the placed database.
set -euo pipefail

level=$1
out_dir=$2
build=build/$level
mkdir -p "$out_dir"

if [[ -f $build/6_final.v && -f $build/6_final.spef ]]; then
    source_note="final: $build/6_final.v and $build/6_final.spef"
    stamp=$(stat -c '%Y %s' "$build/6_final.v" "$build/6_final.spef" | tr '\n' ' ')
elif [[ -f $build/3_place.odb ]]; then
    source_note="placed: $build/3_place.odb, parasitics estimated from placement"
    stamp=$(stat -c '%Y %s' "$build/3_place.odb")
else
    echo "$level: FAIL, neither $build/6_final.v with its SPEF nor $build/3_place.odb exists" >&2
    exit 1
fi

# Exported again only when the source has changed
if [[ -f $out_dir/$level.source && -f $out_dir/$level.v && -f $out_dir/$level.spef ]] \
    && [[ $(sed -n 2p "$out_dir/$level.source") == "$stamp" ]]; then
    echo "$level: $source_note (unchanged)"
    exit 0
fi

rm -f "$out_dir/$level.source"
if [[ $source_note == final:* ]]; then
    cp "$build/6_final.v" "$out_dir/$level.v"
    cp "$build/6_final.spef" "$out_dir/$level.spef"
else
    cp "$build/3_place.odb" "$out_dir/$level.odb"
    env EXPORT_DB="$out_dir/$level.odb" EXPORT_OUT="$out_dir/$level" \
        openroad -no_init -exit -threads 4 tools/checks/export.tcl > "$out_dir/$level.export.log" 2>&1 \
        || { echo "$level: FAIL, the export stopped; see $out_dir/$level.export.log" >&2; exit 1; }
    rm -f "$out_dir/$level.odb"
fi
printf '%s\n%s\n' "$source_note" "$stamp" > "$out_dir/$level.source"
echo "$level: $source_note"
