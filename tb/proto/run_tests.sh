#!/usr/bin/env bash
# Build and run the prototype unit testbenches with Verilator.
# Usage: tb/proto/run_tests.sh [test ...]   (default: all)
# PROTO_RTL and PROTO_BUILD point the run at another copy of rtl/proto.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PROTO_BUILD:-$root/build/proto/sim}
proto=${PROTO_RTL:-rtl/proto}
mkdir -p "$build"
cd "$root"

if ! command -v verilator >/dev/null; then
  echo "run_tests: verilator not found" >&2
  exit 1
fi

common=($proto/lint.vlt $proto/trace/lint.vlt tb/proto/lint.vlt rtl/engine/capraia_pkg.sv
        rtl/wrap/fpga/capraia_reset_sync.sv rtl/wrap/fpga/capraia_sync2.sv
        rtl/wrap/fpga/capraia_clock_divider.sv tb/models/ecp5_models.sv tb/models/ecp5_io_models.sv)

declare -A sources
sources[tb_speed_bridge]="$proto/capraia_speed_bridge.sv"
sources[tb_epoch_counter]="$proto/capraia_epoch_counter.sv $proto/capraia_pll_engine.sv"
sources[tb_host_bridge]="$proto/capraia_usb_io.sv $proto/capraia_host_bridge.sv tb/proto/stubs/capraia_engine.sv tb/models/ft232h_model.sv"
sources[tb_receiver_l1]="$proto/capraia_epoch_counter.sv $proto/capraia_pll_engine.sv $proto/capraia_receiver.sv $proto/capraia_speed_bridge.sv tb/models/fe_model.sv"
sources[tb_receiver_l2]="${sources[tb_receiver_l1]}"
sources[tb_receiver_eye_l1]="${sources[tb_receiver_l1]}"
sources[tb_receiver_eye_l2]="${sources[tb_receiver_l1]}"
top_files=$(python3 flow/sources.py --tool verilator rtl/proto/files.f | tr ' ' '\n' | grep -v -e capraia_pkg.sv -e wrap/ \
            | sed "s|^rtl/proto|$proto|" | tr '\n' ' ')
sources[tb_top_smoke]="$top_files tb/proto/stubs/capraia_engine.sv tb/models/fe_model.sv tb/models/ft232h_model.sv tb/models/sdram_model.sv"

declare -A top parameters
top[tb_speed_bridge]=tb_speed_bridge
top[tb_epoch_counter]=tb_epoch_counter
top[tb_host_bridge]=tb_host_bridge
top[tb_receiver_l1]=tb_receiver
top[tb_receiver_l2]=tb_receiver
top[tb_receiver_eye_l1]=tb_receiver
top[tb_receiver_eye_l2]=tb_receiver
top[tb_top_smoke]=tb_top_smoke
parameters[tb_receiver_l1]="-GBAND=0"
parameters[tb_receiver_l2]="-GBAND=1"
parameters[tb_receiver_eye_l1]="-GBAND=0 -GEYE_TESTS=1"
parameters[tb_receiver_eye_l2]="-GBAND=1 -GEYE_TESTS=1"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_speed_bridge tb_epoch_counter tb_host_bridge tb_receiver_l1 tb_receiver_l2 tb_receiver_eye_l1 tb_receiver_eye_l2
         tb_top_smoke)
fi

misses=tb/proto/known_misses.txt
if [ ! -f "$misses" ]; then
  echo "run_tests: missing $misses" >&2
  exit 1
fi

# Accept a listed test only while its run ends with exactly its listed failures
listed_miss() {
  local test=$1 log=$2 checks line
  checks=$(grep -v '^#' "$misses" | grep "^$test|" | cut -d'|' -f2)
  [ -n "$checks" ] || return 1
  grep -q "FAILED" "$log" || return 1
  while IFS= read -r line; do
    grep -qF -- "$line" "$log" || { echo "run_tests: $test did not fail with its listed check: $line"; return 1; }
  done <<< "$checks"
  while IFS= read -r line; do
    grep -qF -f <(echo "$checks") <<< "$line" || { echo "run_tests: $test failed a check that is not listed: $line"; return 1; }
  done < <(grep -E '(^|[[:space:]])FAIL[[:space:]]' "$log")
  return 0
}

failed=()
missed=()
for test in "${tests[@]}"; do
  if [ -z "${top[$test]:-}" ]; then
    echo "run_tests: unknown test $test" >&2
    failed+=("$test")
    continue
  fi
  echo "=== $test: building"
  directory=$build/$test
  rm -rf "$directory"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1fs -Wall -O2 \
       --Mdir "$directory" --top-module "${top[$test]}" ${parameters[$test]:-} \
       "${common[@]}" ${sources[$test]} "tb/proto/${top[$test]}.sv" \
       > "$directory.build.log" 2>&1; then
    echo "=== $test: BUILD FAILED (see $directory.build.log)"
    tail -20 "$directory.build.log"
    failed+=("$test")
    continue
  fi
  echo "=== $test: running"
  passed=1
  if ! timeout 1200 "$directory/V${top[$test]}" 2>&1 | tee "$directory.run.log"; then
    passed=0
  elif ! grep -q "PASSED" "$directory.run.log"; then
    passed=0
  fi
  if grep -v '^#' "$misses" | grep -q "^$test|"; then
    if [ $passed -eq 1 ]; then
      echo "=== $test: PASSED but is listed in $misses: remove it there and in README.md"
      failed+=("$test")
    elif listed_miss "$test" "$directory.run.log"; then
      echo "=== $test: failed as listed in $misses"
      missed+=("$test")
    else
      failed+=("$test")
    fi
  elif [ $passed -eq 0 ]; then
    failed+=("$test")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "run_tests: FAILED: ${failed[*]}"
  exit 1
fi
echo "run_tests: ${#tests[@]} run, $(( ${#tests[@]} - ${#missed[@]} )) passed, ${#missed[@]} known misses${missed[*]:+ (${missed[*]})}"
