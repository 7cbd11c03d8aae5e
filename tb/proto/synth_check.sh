#!/usr/bin/env bash
# Synthesize capraia_top for the LFE5U-85F and pack it with the committed
# pin plan. Usage: tb/proto/synth_check.sh [stub|engine]   (default: stub)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/proto/synth
mkdir -p "$out"
cd "$root"

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" >/dev/null || { echo "synth_check: $tool not found" >&2; exit 1; }
done

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
[ -f "$cells" ] || { echo "synth_check: $cells not found" >&2; exit 1; }

case "${1:-stub}" in
  stub)   engine=tb/proto/stubs/capraia_engine.sv ;;
  engine) engine="-f rtl/engine/files.f" ;;
  *)      echo "synth_check: unknown engine choice $1" >&2; exit 1 ;;
esac
echo "synth_check: engine from $engine"

echo "synth_check: checking the pin plan"
python3 scripts/pinplan.py --check

echo "synth_check: yosys"
# The engine file list brings its own package
sources=$(python3 flow/sources.py rtl/proto/files.f | tr ' ' '\n' | grep -v capraia_pkg.sv | tr '\n' ' ')
[ "${1:-stub}" = engine ] || sources="rtl/engine/capraia_pkg.sv $sources"
yosys -q -l "$out/yosys.log" -p "read_slang -v $cells $sources \
  rtl/wrap/fpga/capraia_clock_divider.sv rtl/wrap/fpga/capraia_clock_gate.sv \
  rtl/wrap/fpga/capraia_ram_1r1w.sv rtl/wrap/fpga/capraia_rom.sv $engine --top capraia_top; \
  synth_ecp5 -nowidelut -top capraia_top -json $out/capraia_top.json; stat"
grep -A30 "=== design hierarchy ===" "$out/yosys.log" | grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18|TRELLIS_DPR" || true

echo "synth_check: nextpnr pack"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/capraia_top.json" \
  --lpf constraints/capraia.lpf --pack-only --log "$out/nextpnr_pack.log" >/dev/null 2>&1 \
  || { grep -E "ERROR|Error" "$out/nextpnr_pack.log" >&2; echo "synth_check: pack FAILED" >&2; exit 1; }
placed=$(grep -c "constrained to Bel" "$out/nextpnr_pack.log" || true)
planned=$(grep -c "^LOCATE COMP" constraints/capraia.lpf)
echo "synth_check: $placed of $planned planned pins placed"
if [ "$placed" -ne "$planned" ] || grep -E "Warning: .*(unconstrained|not found|does not exist)" "$out/nextpnr_pack.log"; then
  echo "synth_check: a port has no pin in the pack" >&2
  exit 1
fi
grep -E "Info: +(TRELLIS_IO|IOLOGIC|SIOLOGIC|EHXPLLL|TRELLIS_COMB|TRELLIS_FF|DCCA):" "$out/nextpnr_pack.log" || true
echo "synth_check: PASSED"
