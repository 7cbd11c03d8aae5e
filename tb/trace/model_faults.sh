#!/usr/bin/env bash
# SDRAM model checks against planted timings
#
# Usage: tb/trace/model_faults.sh BINARY LOG_DIRECTORY [BUILD_COMMAND]
#
# Each run plants one timing in the SDRAM model that the controller's
# figures do not meet, and must fail with that check's message.

set -u
binary=$1
logs=$2
mkdir -p "$logs"

# Plant, model argument and the message it must raise
plants=(
  "tRCD|+sdram_t_rcd=25|tRCD, "
  "tRP|+sdram_t_rp=25|tRP"
  "tRAS|+sdram_t_ras=60|tRAS, "
  "tRAS-max|+sdram_t_ras_max=1000|tRAS max"
  "tRC|+sdram_t_rc=100|tRC"
  "tRRD|+sdram_t_rrd=100|tRRD"
  "tWR|+sdram_t_wr=25|tWR"
  "tRFC|+sdram_t_rfc=80|tRFC"
  "refresh|+sdram_t_refi=5000|refresh late"
  "power-up|+sdram_power_up=300000|into the power-up wait"
)

missed=0
for plant in "${plants[@]}"; do
  IFS='|' read -r name argument message <<< "$plant"
  log="$logs/$name.log"
  echo "model faults: $name, $argument"
  if timeout 600 "$binary" +scenario=short "$argument" > "$log" 2>&1; then
    echo "model faults: $name MISSED, the run passed (log $log)"
    missed=$((missed + 1))
  elif grep -q "sdram_model: .*$message" "$log"; then
    echo "model faults: $name caught: $(grep -m1 "sdram_model: .*$message" "$log" | sed 's/^ *//')"
  else
    echo "model faults: $name MISSED, the run failed without the message '$message' (log $log)"
    missed=$((missed + 1))
  fi
done

echo "model faults: $missed of ${#plants[@]} plants missed"
[ "$missed" -eq 0 ] || exit 1

# With a build command, also plant faults in copies of the controller that
# no model timing can stand in for, and build the testbench with each copy
if [ $# -lt 3 ]; then
  exit 0
fi
build_command=$3
controller=rtl/proto/trace/capraia_trace_sdram.sv

# Plant, the controller text it replaces, its replacement and the message it must raise, split by #
controller_plants=(
  "init-order#command <= COMMAND_PRECHARGE;\n            command_address <= 13'h0400;#command <= COMMAND_NOP;\n            command_address <= 13'h0400;#sdram_model: .*before the PRECHARGE ALL of initialization"
  "tMRD#state <= STATE_WAIT;\n          wait_count <= 4'(T_MRD - 2);#state <= STATE_IDLE;\n          refresh_owed <= 4'd1;#sdram_model: tMRD"
  "cas-latency-mode#3'(CAS_LATENCY), 4'b0000#3'd1, 4'b0000#sdram_model: unsupported CAS latency 1"
  "cas-latency-capture#READ_LATENCY = CAS_LATENCY + 1;#READ_LATENCY = CAS_LATENCY;#FAIL .*dump equals SDRAM contents"
  "contention#pin_float <= !command_drive;#pin_float <= !(command_drive || read_pipe != '0);#sdram_model: DQ contention"
)

missed=0
for plant in "${controller_plants[@]}"; do
  IFS='#' read -r name old new message <<< "$plant"
  directory="$logs/$name"
  mkdir -p "$directory"
  OLD="$old" NEW="$new" python3 - "$controller" "$directory/capraia_trace_sdram.sv" <<'PLANT'
import os, sys
text = open(sys.argv[1]).read()
old = os.environ["OLD"].replace("\\n", "\n")
new = os.environ["NEW"].replace("\\n", "\n")
if text.count(old) != 1:
    sys.exit("model faults: the planted line is not in the controller once")
open(sys.argv[2], "w").write(text.replace(old, new))
PLANT
  [ $? -eq 0 ] || { missed=$((missed + 1)); continue; }
  sed "s|^$controller\$|$directory/capraia_trace_sdram.sv|" rtl/proto/trace/files.f > "$directory/files.f"
  echo "model faults: building with the $name controller"
  if ! $build_command -f "$directory/files.f" --Mdir "$directory/obj" > "$directory/build.log" 2>&1; then
    echo "model faults: $name MISSED, the build failed (log $directory/build.log)"
    missed=$((missed + 1))
    continue
  fi
  if timeout 600 "$directory/obj/Vtb_trace" +scenario=short > "$directory/run.log" 2>&1; then
    echo "model faults: $name MISSED, the run passed (log $directory/run.log)"
    missed=$((missed + 1))
  elif grep -q "$message" "$directory/run.log"; then
    echo "model faults: $name caught: $(grep -m1 "$message" "$directory/run.log" | sed 's/^ *//')"
  else
    echo "model faults: $name MISSED, the run failed without '$message' (log $directory/run.log)"
    missed=$((missed + 1))
  fi
done

echo "model faults: $missed of ${#controller_plants[@]} controller plants missed"
[ "$missed" -eq 0 ]
