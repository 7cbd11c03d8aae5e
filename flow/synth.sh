#!/usr/bin/env bash
# Prototype synthesis
set -euo pipefail
cd "$(dirname "$0")/.."

# Keep the hierarchy only for per-unit statistics, because nextpnr gets the flattened netlist
hierarchy=no
if [ "${1:-}" = "--hierarchy" ]; then
  hierarchy=yes
  shift
fi
top=${1:-capraia_top}
name=${top%_top}
out=${FLOW_OUT:-build/flow}
mkdir -p "$out"

# Show why yosys stopped
failed() {
  grep -E -A3 'error:|ERROR' "$1" | head -n 30 >&2
  echo "synth: FAILED, log in $1" >&2
  exit 1
}

# Collect the sources
primitives="$(yosys-config --datdir)/lattice/cells_bb_ecp5.v"
gen_dir=${CAPRAIA_GEN_DIR:-$PWD/rtl/gen}
sources=$(python3 flow/sources.py rtl/gen/capraia_tables_pkg.sv rtl/engine/files.f rtl/proto/files.f rtl/wrap/fpga/*.sv)
read_design="read_slang -D CAPRAIA_GEN_DIR=\"$gen_dir\" -v $primitives -v flow/ecp5_io_cells.v --empty-blackboxes $sources --top $top"

if [ "$hierarchy" = yes ]; then
  echo "synth: $top, hierarchical pass for per-unit statistics"
  yosys -q -l "$out/synth_hierarchy_$name.log" -p "
    $read_design --best-effort-hierarchy
    synth_ecp5 -nowidelut -noflatten -top $top
    tee -q -o $out/stat_hierarchy_$name.json stat -json -top $top" || failed "$out/synth_hierarchy_$name.log"
  python3 flow/utilization.py --hierarchy "$out/stat_hierarchy_$name.json" --top "$top" --expand u_engine \
    | tee "$out/utilization_hierarchy_$name.txt"
  exit 0
fi

echo "synth: $top, flattened netlist for nextpnr"
yosys -q -l "$out/synth_$name.log" -p "
  $read_design
  synth_ecp5 -nowidelut -top $top -json $out/$name.json
  tee -q -o $out/stat_$name.json stat -json" || failed "$out/synth_$name.log"
python3 flow/utilization.py "$out/stat_$name.json" --top "$top" | tee "$out/utilization_$name.txt"
