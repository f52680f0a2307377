#!/bin/sh
# Build the testbench once, in the simulator's compiled mode, so that its
# runs can be repeated at other clock periods without a new build.
# Usage: bench_build.sh OUT TOP FILE...; the runnable bench is OUT/bench.
set -u
out=$1
top=$2
shift 2
rm -rf "$out"
mkdir -p "$out"
if ! poppy verilate --binary --timing -Wno-fatal --top "$top" -Mdir "$out/obj" "$@" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  exit 1
fi
if [ ! -x "$out/obj/V$top" ]; then
  echo "bench_build: no $out/obj/V$top after the build"
  exit 1
fi
ln -s "obj/V$top" "$out/bench"
