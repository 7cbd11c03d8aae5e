#!/usr/bin/env bash
# Out-of-context synthesis, place and route of the trace unit
# Usage: tb/trace/trace_ooc.sh [SEED ...]   (default: seed 1)
set -euo pipefail
cd "$(dirname "$0")/../.."

seeds=("${@:-1}")
out=${TRACE_OOC_OUT:-build/trace/ooc}
mkdir -p "$out"
for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" >/dev/null || { echo "trace-ooc: FAIL, $tool not found" >&2; exit 1; }
done

# Synthesize. nextpnr packs I/O cell registers only into placed pins, so
# the SDRAM pin registers stay in the fabric here and the top-level run
# checks them (flow/io_registers.py).
echo "trace-ooc: synthesizing capraia_trace"
sources=$(tr '\n' ' ' < rtl/proto/trace/files.f)
yosys -q -l "$out/synth.log" -p "
  read_slang -v flow/ecp5_io_cells.v $sources --top capraia_trace
  setattr -unset syn_useioff
  synth_ecp5 -nowidelut -top capraia_trace -json $out/capraia_trace.json
  tee -q -o $out/stat.json stat -json" || {
  grep -E -A3 'error:|ERROR' "$out/synth.log" | head -n 30 >&2
  echo "trace-ooc: FAIL, synthesis, log in $out/synth.log" >&2
  exit 1
}

# Place and route without pins, each clock a third above its frequency
status=0
for seed in "${seeds[@]}"; do
  echo "trace-ooc: place and route, seed $seed"
  mkdir -p "$out/seed$seed"
  rm -f "$out/seed$seed/report.json"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/capraia_trace.json" --out-of-context \
    --placer static --sdc tb/trace/trace_clocks.sdc --seed "$seed" --report "$out/seed$seed/report.json" \
    --log "$out/seed$seed/pnr.log" --quiet || true
  grep -E "Max frequency for clock" "$out/seed$seed/pnr.log" | tail -n 3 || true
  python3 - "$out/stat.json" "$out/seed$seed/report.json" "$seed" <<'PY' || status=1
import json, sys

# Count LUTs as LUT4 plus two per CCU2C, against the unit's budget
cells = json.load(open(sys.argv[1]))["design"]["num_cells_by_type"]
luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
ebr = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
print(f"trace-ooc: {cells.get('LUT4', 0)} LUT4, {cells.get('CCU2C', 0)} CCU2C, {luts} LUTs of 4000, "
      f"{cells.get('TRELLIS_FF', 0)} FF, {cells.get('TRELLIS_DPR16X4', 0)} DPR16X4, {ebr} EBR of 6")
status = 0
if luts > 4000 or ebr > 6:
    print("trace-ooc: FAIL, over the unit budget")
    status = 1

targets = {"clk_engine": 72.0, "clk_sdram": 133.33, "clk_usb": 80.0}
try:
    fmax = json.load(open(sys.argv[2]))["fmax"]
except (OSError, KeyError, ValueError):
    sys.exit(f"trace-ooc: FAIL, no timing report for seed {sys.argv[3]}")
for clock, target in targets.items():
    if clock not in fmax:
        print(f"trace-ooc: FAIL, {clock} not in the timing report")
        status = 1
        continue
    achieved = fmax[clock]["achieved"]
    verdict = "met" if achieved >= target else "MISSED"
    print(f"trace-ooc: seed {sys.argv[3]}, {clock} {achieved:.2f} MHz against {target:.2f} MHz, {verdict}")
    if achieved < target:
        status = 1
sys.exit(status)
PY
done

if [ $status -ne 0 ]; then
  echo "trace-ooc: FAILED"
  exit 1
fi
echo "trace-ooc: every seed met its targets"
