#!/usr/bin/env bash
# Usage: pnr.sh SYNTH_DIR OUT_DIR SEED REGIONS(0|1) LPF TOP
set -u
syn=$1 out=$2 seed=$3 regions=$4 lpf=$5 top=$6
nextpnr="nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $syn/$top.json --lpf $lpf --placer static --seed $seed"

# FIRST PLACEMENT, NO BOXES
if [ "$regions" = 1 ]; then
  $nextpnr --pre-place flow/regions.py --no-route --write "$out/placed.json" -l "$out/place.log" -q || exit 1
  python3 scripts/unit_boxes.py "$syn/$top.json" "$out/placed.json" "$syn/units.txt" "$out/regions.json" || exit 1
  export HMD_BOXES="$out/regions.json"
  hooks="--pre-place flow/regions.py --pre-route flow/regions.py"
fi

# PLACE AND ROUTE
$nextpnr ${hooks:-} --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --textcfg "$out/$top.config" -l "$out/pnr.log" -q
