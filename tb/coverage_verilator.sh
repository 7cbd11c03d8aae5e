#!/usr/bin/env bash
# Verilator with line coverage
set -euo pipefail

real=${COVERAGE_VERILATOR:?COVERAGE_VERILATOR must name the real verilator}
dat=${COVERAGE_DAT:?COVERAGE_DAT must name the folder for coverage files}
jobs=${COVERAGE_JOBS:-1}
if [ "$(realpath "$real")" = "$(realpath "$0")" ]; then
  echo "coverage: COVERAGE_VERILATOR names this wrapper, not verilator" >&2
  exit 1
fi

# Pass lint runs straight through
building=no
for argument in "$@"; do
  case $argument in
    --binary|--build) building=yes ;;
  esac
done
if [ "$building" = no ]; then
  exec "$real" "$@"
fi

# Find the output folder and executable, and hold the compile to its share of the cores
arguments=()
mdir=obj_dir
executable=
top=
while [ $# -gt 0 ]; do
  case $1 in
    -Mdir|--Mdir) mdir=$2; arguments+=("$1" "$2"); shift 2 ;;
    -o) executable=$2; arguments+=("$1" "$2"); shift 2 ;;
    --top-module|--top) top=$2; arguments+=("$1" "$2"); shift 2 ;;
    -j|--build-jobs) arguments+=("$1" "$jobs"); shift 2 ;;
    *) arguments+=("$1"); shift ;;
  esac
done
if [ -z "$executable" ]; then
  [ -n "$top" ] || { echo "coverage: no -o and no --top-module, so the executable is unknown" >&2; exit 1; }
  executable=V$top
fi
case $executable in
  /*) binary=$executable ;;
  *) binary=$mdir/$executable ;;
esac

echo "coverage: building $binary with line coverage"
"$real" --coverage-line "${arguments[@]}"

# Run the model through a script that gives every run its own coverage file, since
# every run would otherwise write coverage.dat in its working folder
tag=$(realpath --relative-to="$(dirname "$dat")" "$binary" | tr '/' '_')
mv "$binary" "$binary.model"
cat > "$binary" <<EOF
#!/bin/sh
exec "$(realpath "$binary.model")" "\$@" "+verilator+coverage+file+$(realpath "$dat")/$tag.\$\$.\$(date +%s%N).dat"
EOF
chmod +x "$binary"
