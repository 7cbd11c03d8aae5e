#!/usr/bin/env bash
# Prototype place and route
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:?usage: flow/pnr.sh SEED [--record-only]}
record=${2:-}
out=${FLOW_OUT:-build/flow}
netlist=$out/capraia.json
[ -f "$netlist" ] || { echo "pnr: missing $netlist, run flow/synth.sh first" >&2; exit 1; }
python3 flow/clock_check.py

# Place and route, each clock at its LPF frequency
lpf_options=""
for lpf in constraints/*.lpf; do
  lpf_options="$lpf_options --lpf $lpf"
done
placer=${PNR_PLACER:-static}
router=${PNR_ROUTER:-router1}
echo "pnr: seed $seed, placer $placer, router $router, log in $out/pnr_seed$seed.log"
start=$SECONDS
rm -f "$out/report_seed$seed.json" "$out/routed_seed$seed.json" "$out/capraia_seed$seed.config" \
  "$out/capraia_seed$seed.sdf" "$out/hold_seed$seed.json"

# Keep going when timing fails, because nextpnr still writes its report and the checks below say why.
# Stop a run after PNR_TIMEOUT seconds, since the static placer can stall on RAM overlap for some seeds.
nextpnr_status=0
CAPRAIA_CROSSINGS=$out/crossings_seed$seed.json \
timeout "${PNR_TIMEOUT:-14400}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" $lpf_options \
  --placer "$placer" --router "$router" --threads "${PNR_THREADS:-1}" --seed "$seed" \
  --report "$out/report_seed$seed.json" --detailed-timing-report \
  --post-route flow/crossings_dump.py \
  --write "$out/routed_seed$seed.json" --textcfg "$out/capraia_seed$seed.config" --sdf "$out/capraia_seed$seed.sdf" \
  --log "$out/pnr_seed$seed.log" --quiet || nextpnr_status=$?
echo "pnr: seed $seed finished in $((SECONDS - start)) s with exit code $nextpnr_status"
[ "$nextpnr_status" -ne 124 ] || echo "pnr: FAIL seed $seed timed out after ${PNR_TIMEOUT:-14400} s" >&2
[ -f "$out/report_seed$seed.json" ] || { echo "pnr: FAIL nextpnr wrote no report" >&2; exit 1; }
status=$nextpnr_status

# Pack the bitstream
if [ -f "$out/capraia_seed$seed.config" ]; then
  ecppack --compress "$out/capraia_seed$seed.config" "$out/capraia_seed$seed.bit"
  echo "pnr: bitstream $out/capraia_seed$seed.bit"
else
  echo "pnr: FAIL no configuration to pack" >&2
  status=1
fi

# Draw the placement
if [ -f "$out/routed_seed$seed.json" ]; then
  python3 flow/placement.py "$out/routed_seed$seed.json" --out "$out/placement_seed$seed.png" \
    --legend "$out/placement_seed$seed.md"
fi

# Check hold, timing and crossings
python3 flow/hold_check.py "$out/capraia_seed$seed.sdf" --json "$out/hold_seed$seed.json" || status=$((status == 0 ? 1 : status))
python3 flow/report.py "$out/report_seed$seed.json" --log "$out/pnr_seed$seed.log" --hold "$out/hold_seed$seed.json" \
  --sources "$out/crossings_seed$seed.json" \
  --markdown "$out/timing_seed$seed.md" --title "Seed $seed" $record || status=$((status == 0 ? $? : status))
python3 flow/cdc_check.py "$out/crossings_seed$seed.json" --report "$out/report_seed$seed.json" \
  --markdown "$out/crossings_seed$seed.md" || status=$((status == 0 ? 1 : status))
[ "$record" = "--record-only" ] && exit 0
exit $status
