#!/usr/bin/env bash
# Show that each prototype check fails on a broken copy of its subject.
# Every mutant must make its test fail; a mutant that passes is an error.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MUTANT_BUILD:-$root/build/proto/mutants}
cd "$root"

failures=0

# Run one test on a copy of rtl/proto with one text replaced
mutant() {
  local name=$1 test=$2 file=$3 from=$4 to=$5
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp -r rtl/proto "$copy/rtl/proto"
  if ! python3 - "$copy/rtl/proto/$file" "$from" "$to" <<'PYTHON'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"mutant text found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
PYTHON
  then
    echo "=== mutant $name: could not be made"
    failures=$((failures + 1))
    return
  fi
  echo "=== mutant $name: $test must fail"
  if PROTO_RTL="$copy/rtl/proto" PROTO_BUILD="$copy/sim" tb/proto/run_tests.sh "$test" \
       > "$copy/run.log" 2>&1; then
    echo "=== mutant $name: NOT CAUGHT"
    failures=$((failures + 1))
  elif grep -q "BUILD FAILED" "$copy/run.log"; then
    echo "=== mutant $name: did not build (see $copy/run.log)"
    failures=$((failures + 1))
  else
    echo "=== mutant $name: caught"
    grep -m3 "FAIL" "$copy/run.log" | sed 's/^/    /'
  fi
}

mutant unit_reset tb_speed_bridge capraia_speed_bridge.sv \
  "assign unit_reset_n = fe_reset_n & engine_reset_n;" "assign unit_reset_n = fe_reset_n;"
mutant epoch_length tb_epoch_counter capraia_epoch_counter.sv \
  "localparam int EPOCH_LENGTH = 10000;" "localparam int EPOCH_LENGTH = 10001;"
mutant round_trip tb_host_bridge capraia_host_bridge.sv \
  "localparam int ROUND_TRIP = 3;" "localparam int ROUND_TRIP = 2;"
mutant slip_check tb_receiver_l1 capraia_receiver.sv \
  "if (epoch_seen && (cycles_since_epoch" "if (1'b0 && (cycles_since_epoch"
mutant timeout_length tb_host_bridge capraia_host_bridge.sv \
  "idle_cycles == 17'(REQUEST_TIMEOUT - 1)" "idle_cycles == 17'(REQUEST_TIMEOUT - 2)"
mutant timeout_command tb_host_bridge capraia_host_bridge.sv \
  "parse_state == PARSE_COMMAND ? 8'h00 : command" "command"
mutant dump_aborted tb_host_bridge capraia_host_bridge.sv \
  "dump_status <= STATUS_ABORTED;" "dump_status <= STATUS_OK;"
mutant dump_request_again tb_host_bridge capraia_host_bridge.sv \
  "else if (dump_request_ready)" "else if (1'b0)"
mutant sdram_clock_phase tb_top_smoke capraia_top.sv \
  ".D0   (1'b1)," ".D0   (1'b0),"

# Pin plan: a stale constraint file and a port without a pin
for case in stale unplaced; do
  copy=$out/pinplan_$case
  rm -rf "$copy"
  mkdir -p "$copy/rtl/proto"
  cp -r scripts constraints doc "$copy/"
  cp rtl/proto/capraia_top.sv rtl/proto/capraia_receiver.sv "$copy/rtl/proto/"
  if [ $case = stale ]; then
    sed -i '0,/SITE "C28"/s//SITE "D28"/' "$copy/constraints/capraia.lpf"
  else
    sed -i 's/^  output logic        trigger_out,/  output logic        trigger_out,\n  output logic        spare_out,/' \
      "$copy/rtl/proto/capraia_top.sv"
  fi
  echo "=== mutant pinplan_$case: pinplan --check must fail"
  if python3 "$copy/scripts/pinplan.py" --check > "$copy/run.log" 2>&1; then
    echo "=== mutant pinplan_$case: NOT CAUGHT"
    failures=$((failures + 1))
  else
    echo "=== mutant pinplan_$case: caught"
    grep "pinplan:" "$copy/run.log" | tail -2 | sed 's/^/    /'
  fi
done

if [ $failures -ne 0 ]; then
  echo "run_mutants: $failures mutant(s) not caught"
  exit 1
fi
echo "run_mutants: every mutant caught"
