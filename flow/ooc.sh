#!/usr/bin/env bash
# Out-of-context timing of one unit
set -euo pipefail
cd "$(dirname "$0")/.."

top=${1:?usage: flow/ooc.sh TOP|receiver_l1|receiver_l2 FREQ_MHZ [SEED]}
freq=${2:?usage: flow/ooc.sh TOP|receiver_l1|receiver_l2 FREQ_MHZ [SEED]}
seed=${3:-1}
name=${top%_top}
out=${FLOW_OUT:-build/flow}/ooc
mkdir -p "$out"
primitives="$(yosys-config --datdir)/lattice/cells_bb_ecp5.v"
gen_dir=${CAPRAIA_GEN_DIR:-$PWD/rtl/gen}

# A receiver target is the receiver and its speed bridge as the top level
# joins them, with FREQ on the forwarded clock and 72 MHz on clk_engine.
# DELAYF and IDDRX1F only pack into a placed PIO, so the data pins get
# input buffers on the pins of the pin plan.
if [[ $top == receiver_l[12] ]]; then
  band=$((${top: -1} - 1))
  top=capraia_link_ooc
  cat > "$out/capraia_link_ooc.sv" <<'SV'
// Receiver and speed bridge out of context

module capraia_link_ooc #(
  parameter int BAND = 0
) (
  input  logic        clk_fe,
  input  logic        fe_reset_n,
  input  logic [3:0]  data_pins,
  output logic        training_request,
  input  logic        epoch_level,
  input  logic        epoch_early_level,
  input  logic        group_marker,
  input  logic        reference_toggle,
  input  logic [15:0] reference_epoch_number,
  input  logic        clk_engine,
  input  logic        engine_reset_n,
  input  logic        band_running,
  input  logic        retrain_request,
  output logic        out_valid,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic        out_epoch,
  output logic [15:0] out_epoch_number,
  output logic        link_trained,
  output logic        link_clock_lost,
  output logic        link_overflow,
  output logic        link_slip,
  output logic        link_margin_low,
  output logic        link_capture_changed,
  output logic [31:0] link_status
);

  logic        sample_valid;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic        sample_epoch;
  logic [15:0] epoch_number;
  logic        trained;
  logic        slip;
  logic        margin_low;
  logic        capture_changed;
  logic        capture_falling;
  logic        capture_early;
  logic [7:0]  margin;
  logic [5:0]  epoch_cycle;
  logic [6:0]  tap_pair0;
  logic        retrain;

  capraia_receiver #(.BAND(BAND)) u_receiver (
    .reset_n (fe_reset_n),
    .*
  );

  capraia_speed_bridge u_bridge (
    .sample_epoch_number (epoch_number),
    .*
  );

endmodule
SV
  cat > "$out/clocks_$name.sdc" <<SDC
create_clock -period $(python3 -c "print(f'{1000 / $freq:.3f}')") -name clk_fe [get_ports clk_fe]
create_clock -period 13.889 -name clk_engine [get_ports clk_engine]
SDC
  sites=$(grep -oP "LOCATE COMP \"fe_${name#receiver_}_data\[\d\]\" SITE \"\K[A-Z0-9]+" constraints/capraia.lpf || true)
  if [ "$(wc -w <<< "$sites")" -ne 4 ]; then
    echo "ooc: FAIL data pins of $name missing from constraints/capraia.lpf" >&2
    exit 1
  fi
  cat > "$out/pins_$name.py" <<PY
sites = "$(echo $sites)".split()
for cell_name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO":
        bit = int(cell.ports["B"].net.name.split("[")[1].rstrip("]"))
        cell.setAttr("LOC", sites[bit])
        cell.setAttr("IO_TYPE", "LVDS")
PY
  sources="rtl/wrap/fpga/capraia_sync2.sv rtl/wrap/fpga/capraia_reset_sync.sv"
  sources+=" rtl/proto/capraia_receiver.sv rtl/proto/capraia_speed_bridge.sv $out/capraia_link_ooc.sv"
  read_options="-G BAND=$band"
  pads="hierarchy -top $top
  iopadmap -bits -inpad IB O:I $top/w:data_pins"
  targets="clk_fe=$freq clk_engine=72"
  pnr_options=(--sdc "$out/clocks_$name.sdc" --pre-pack "$out/pins_$name.py")
else
  # Engine units take FREQ on their one clock
  sources=$(python3 flow/sources.py rtl/gen/capraia_tables_pkg.sv rtl/engine/files.f rtl/wrap/fpga/*.sv)
  read_options=""
  pads=""
  targets="any=$freq"
  pnr_options=(--freq "$freq")
fi

# Synthesize the unit alone
echo "ooc: synthesizing $name"
yosys -q -l "$out/synth_$name.log" -p "
  read_slang -D CAPRAIA_GEN_DIR=\"$gen_dir\" $read_options -v $primitives -v flow/ecp5_io_cells.v --empty-blackboxes $sources --top $top
  $pads
  synth_ecp5 -nowidelut -top $top -json $out/$name.json
  tee -q -o $out/stat_$name.json stat -json" || {
  grep -E -A3 'error:|ERROR' "$out/synth_$name.log" | head -n 30 >&2
  echo "ooc: FAILED synthesis, log in $out/synth_$name.log" >&2
  exit 1
}
python3 flow/utilization.py "$out/stat_$name.json" --top "$top"

# Place and route out of context
echo "ooc: placing $name, seed $seed, targets $targets MHz"
rm -f "$out/report_$name.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$name.json" --out-of-context \
  "${pnr_options[@]}" --placer "${OOC_PLACER:-static}" --seed "$seed" --report "$out/report_$name.json" \
  --log "$out/pnr_$name.log" --quiet || true
grep -E "Max frequency for clock" "$out/pnr_$name.log" | tail -n 4 || true
python3 - "$out/report_$name.json" $targets <<'PY'
import json, sys
try:
    fmax = json.load(open(sys.argv[1]))["fmax"]
except (OSError, KeyError, ValueError):
    sys.exit("ooc: FAIL no timing report")
if not fmax:
    sys.exit("ooc: FAIL no clock in the report")
status = 0
for target in sys.argv[2:]:
    clock, frequency = target.split("=")
    frequency = float(frequency)
    if clock == "any":
        clock = min(fmax, key=lambda name: fmax[name]["achieved"])
    if clock not in fmax:
        print(f"ooc: FAIL {clock} not in the report")
        status = 1
        continue
    achieved = fmax[clock]["achieved"]
    verdict = "met" if achieved >= frequency else "MISSED"
    print(f"ooc: {clock} {achieved:.2f} MHz against {frequency:.2f} MHz ({verdict})")
    status |= achieved < frequency
sys.exit(status)
PY
