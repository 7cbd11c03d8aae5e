#!/usr/bin/env bash
# Out-of-context timing of one unit
set -euo pipefail
cd "$(dirname "$0")/.."

top=${1:?usage: flow/ooc.sh TOP FREQ_MHZ [SEED]}
freq=${2:?usage: flow/ooc.sh TOP FREQ_MHZ [SEED]}
seed=${3:-1}
name=${top%_top}
out=${FLOW_OUT:-build/flow}/ooc
mkdir -p "$out"

# Synthesize the unit alone
primitives="$(yosys-config --datdir)/lattice/cells_bb_ecp5.v"
gen_dir=${CAPRAIA_GEN_DIR:-$PWD/rtl/gen}
sources=$(python3 flow/sources.py rtl/gen/capraia_tables_pkg.sv rtl/engine/files.f rtl/wrap/fpga/*.sv)
echo "ooc: synthesizing $top"
yosys -q -l "$out/synth_$name.log" -p "
  read_slang -D CAPRAIA_GEN_DIR=\"$gen_dir\" -v $primitives --empty-blackboxes $sources --top $top
  synth_ecp5 -nowidelut -top $top -json $out/$name.json
  tee -q -o $out/stat_$name.json stat -json" || {
  grep -E -A3 'error:|ERROR' "$out/synth_$name.log" | head -n 30 >&2
  echo "ooc: FAILED synthesis, log in $out/synth_$name.log" >&2
  exit 1
}
python3 flow/utilization.py "$out/stat_$name.json" --top "$top"

# Place and route without I/O buffers or pins
echo "ooc: $top at $freq MHz, seed $seed"
rm -f "$out/report_$name.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$name.json" --out-of-context \
  --freq "$freq" --placer static --seed "$seed" --report "$out/report_$name.json" \
  --log "$out/pnr_$name.log" --quiet || true
grep -E "Max frequency for clock" "$out/pnr_$name.log" | tail -n 4
python3 - "$out/report_$name.json" "$freq" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
target = float(sys.argv[2])
if not report.get("fmax"):
    sys.exit("ooc: FAIL no clock in the report")
worst = min(entry["achieved"] for entry in report["fmax"].values())
print(f"ooc: worst Fmax {worst:.2f} MHz against {target:.2f} MHz ({'met' if worst >= target else 'MISSED'})")
sys.exit(0 if worst >= target else 1)
PY
