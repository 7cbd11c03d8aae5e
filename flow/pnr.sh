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

# Place the units in the regions of the floorplan
floorplan=${CAPRAIA_FLOORPLAN:-constraints/floorplan.csv}
[ -f "$floorplan" ] || { echo "pnr: missing floorplan $floorplan" >&2; exit 1; }
export CAPRAIA_FLOORPLAN=$floorplan

# Every block RAM has a fixed site, so the static placer has no RAM overlap to stall on
placer=${PNR_PLACER:-static}
router=${PNR_ROUTER:-router1}
echo "pnr: seed $seed, placer $placer, router $router, floorplan $floorplan, log in $out/pnr_seed$seed.log"
start=$SECONDS

# PNR_CHECKS_ONLY=1 runs the checks below again on the outputs of an earlier run
nextpnr_status=0
if [ "${PNR_CHECKS_ONLY:-0}" != 1 ]; then
  rm -f "$out/report_seed$seed.json" "$out/routed_seed$seed.json" \
    "$out/capraia_seed$seed.config" "$out/capraia_seed$seed.sdf" "$out/hold_seed$seed.json" "$out/pins_seed$seed.json"

  # Place, then route the placed netlist in a second run, so that a routing
  # problem can be taken up again from the same placement (PNR_FROM_PLACED=1).
  # The placed netlist carries the router setting, which the second run
  # cannot override, and it loses the clock constraints, which
  # flow/clock_constraints.py puts back.
  # Stop each run after PNR_TIMEOUT seconds, since the static placer can stall on RAM overlap for some seeds.
  if [ "${PNR_FROM_PLACED:-0}" = 1 ] && [ -f "$out/placed_seed$seed.json" ]; then
    echo "pnr: seed $seed routes the placement in $out/placed_seed$seed.json"
  else
    rm -f "$out/placed_seed$seed.json"
    timeout "${PNR_TIMEOUT:-14400}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" $lpf_options \
      --pre-place flow/floorplan.py --placer "$placer" --router "$router" --seed "$seed" --no-route \
      --write "$out/placed_seed$seed.json" --log "$out/place_seed$seed.log" --quiet || nextpnr_status=$?
    echo "pnr: seed $seed placed in $((SECONDS - start)) s with exit code $nextpnr_status"
  fi

  # Keep going when timing fails, because nextpnr still writes its report and the checks below say why
  if [ "$nextpnr_status" -eq 0 ]; then
    CAPRAIA_CROSSINGS=$out/crossings_seed$seed.json \
    timeout "${PNR_TIMEOUT:-14400}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/placed_seed$seed.json" \
      $lpf_options --no-place --pre-route flow/clock_constraints.py --router "$router" \
      --threads "${PNR_THREADS:-1}" --seed "$seed" \
      --report "$out/report_seed$seed.json" --detailed-timing-report \
      --post-route flow/crossings_dump.py \
      --write "$out/routed_seed$seed.json" --textcfg "$out/capraia_seed$seed.config" --sdf "$out/capraia_seed$seed.sdf" \
      --log "$out/pnr_seed$seed.log" --quiet || nextpnr_status=$?
  fi
  echo "pnr: seed $seed finished in $((SECONDS - start)) s with exit code $nextpnr_status"
  [ "$nextpnr_status" -ne 124 ] || echo "pnr: FAIL seed $seed timed out after ${PNR_TIMEOUT:-14400} s" >&2
fi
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
python3 flow/io_registers.py "$out/routed_seed$seed.json" --ports '^sdram_' --json "$out/pins_seed$seed.json" \
  || status=$((status == 0 ? 1 : status))
python3 flow/report.py "$out/report_seed$seed.json" --log "$out/pnr_seed$seed.log" --hold "$out/hold_seed$seed.json" \
  --sources "$out/crossings_seed$seed.json" \
  --markdown "$out/timing_seed$seed.md" --title "Seed $seed" $record || status=$((status == 0 ? $? : status))
python3 flow/cdc_check.py "$out/crossings_seed$seed.json" --report "$out/report_seed$seed.json" \
  --markdown "$out/crossings_seed$seed.md" || status=$((status == 0 ? 1 : status))
python3 flow/capture_spread.py "$out/capraia_seed$seed.sdf" --crossings "$out/crossings_seed$seed.json" \
  --markdown "$out/spread_seed$seed.md" || status=$((status == 0 ? 1 : status))
[ "$record" = "--record-only" ] && exit 0
exit $status
