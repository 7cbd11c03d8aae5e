#!/usr/bin/env bash
# Prototype pack check
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FLOW_OUT:-build/flow}
netlist=$out/capraia.json
[ -f "$netlist" ] || { echo "pack: missing $netlist, run flow/synth.sh first" >&2; exit 1; }

# Check the clock constraints
python3 flow/clock_check.py

# Pack into the device with every port constrained
lpf_options=""
for lpf in constraints/*.lpf; do
  lpf_options="$lpf_options --lpf $lpf"
done
echo "pack: nextpnr-ecp5 --pack-only on LFE5U-85F-8BG756"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" $lpf_options \
  --pack-only --log "$out/pack.log" --quiet
sed -n '/Device utilisation/,/^Info: *$/p' "$out/pack.log" | grep -vE ': +0/' || true
echo "pack: passed"
