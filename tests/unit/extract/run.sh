#!/bin/sh
# Build and run the extractor unit test for both lane counts: run.sh BUILD_FOLDER
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
RTL=$HERE/../../../rtl
OUT=${1:-$HERE/../../../build/extract}
mkdir -p "$OUT"
for LANES in 8 4; do
  for MODE in stream stall; do
    RUN=$OUT/lanes$LANES.$MODE
    mkdir -p "$RUN"
    echo "lanes $LANES, $MODE: stimulus"
    python3 "$HERE/extract_check.py" "$RUN" $MODE > "$RUN/generate.log"
    echo "lanes $LANES, $MODE: build"
    verilator --binary -j 2 -Wno-fatal -GLANES=$LANES --top-module tb_extract -Mdir "$RUN/obj" \
      "$OUT/aln_clock_gate.sv" "$RTL/aln_extractor.sv" "$RTL/aln_lane.sv" "$RTL/aln_subpixel.sv" \
      "$RTL/aln_compactor.sv" "$HERE/tb_extract.sv" > "$RUN/build.log" 2>&1
    echo "lanes $LANES, $MODE: simulate"
    "$RUN/obj/Vtb_extract" +stimulus="$RUN/stimulus.hex" +result="$RUN/result.txt" +beats=$(cat "$RUN/beats")
    echo "lanes $LANES, $MODE: compare"
    python3 "$HERE/extract_check.py" "$RUN" $MODE "$RUN/result.txt"
  done
done
