#!/usr/bin/env bash
# Usage: pnr.sh SYNTH_DIR OUT_DIR SEED REGIONS(0|1) LPF TOP [router1|router2|router2-alt] [TIME_LIMIT]
set -u
syn=$1 out=$2 seed=$3 regions=$4 lpf=$5 top=$6 router=${7:-router1} limit=${8:-0}

router_args="--router $router"
[ "$router" = router2-alt ] && router_args="--router router2 --router2-alt-weights"

if [ "$regions" = 1 ]; then
  export HMD_UNITS="$syn/units.txt" HMD_REGIONS_OUT="$out/regions.json" HMD_PLACEMENT_OUT="$out/placed.json"
  hooks="--pre-place flow/regions.py --pre-route flow/regions.py"
fi

# Outputs of an earlier run are removed, so a run that stops leaves none to be judged in its place.
rm -f "$out/report.json" "$out/routed.json" "$out/placed.json" "$out/regions.json" "$out/$top.config" "$out/pnr.log"

# A limit of 0 runs nextpnr without one.
timeout --kill-after=60 "$limit" \
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$syn/$top.json" --lpf "$lpf" --placer static \
  $router_args --seed "$seed" ${hooks:-} --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --textcfg "$out/$top.config" -l "$out/pnr.log" -q
rc=$?
[ "$rc" = 124 ] || [ "$rc" = 137 ] && echo "pnr: nextpnr stopped at the time limit of $limit" >&2
exit "$rc"
