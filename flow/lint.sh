#!/usr/bin/env bash
# Verilator lint of the engine and the prototype
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FLOW_OUT:-build/flow}/lint
mkdir -p "$out"
status=0

# Run one lint pass and count its messages
lint() {
  local name=$1 top=$2 wrap=$3
  shift 3
  local sources
  sources=$(python3 flow/sources.py --tool verilator --wrap "$wrap" rtl/gen/capraia_tables_pkg.sv "$@")
  echo "lint: $name, top $top, $wrap wrapper bodies"
  verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1fs --top-module "$top" flow/lint_waivers.vlt $sources \
    > "$out/$name.log" 2>&1 || status=1
  local count
  count=$(grep -c '^%\(Warning\|Error\)' "$out/$name.log" || true)
  if [ "$count" -ne 0 ]; then
    grep -A3 '^%\(Warning\|Error\)' "$out/$name.log" | head -n 80
    status=1
  fi
  echo "lint: $name, $count messages"
}

lint engine_fpga capraia_engine fpga rtl/engine/files.f rtl/wrap/fpga/*.sv
lint engine_asic capraia_engine asic rtl/engine/files.f rtl/wrap/asic/*.sv
lint top_fpga capraia_top fpga rtl/engine/files.f rtl/proto/files.f rtl/wrap/fpga/*.sv tb/models/ecp5_models.sv tb/models/ecp5_io_models.sv

if [ $status -ne 0 ]; then
  echo "lint: FAILED, logs in $out"
  exit 1
fi
echo "lint: passed"
