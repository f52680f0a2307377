#!/bin/sh
# Build and run the extractor unit test for both lane counts: run.sh BUILD_FOLDER
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$HERE/../../..
RTL=$ROOT/rtl
OUT=${1:-$ROOT/build/extract}
mkdir -p "$OUT" || exit 1
FAILED=""
for LANES in 8 4; do
  for MODE in stream stall; do
    RUN=$OUT/lanes$LANES.$MODE
    mkdir -p "$RUN"
    rm -f "$RUN/result.txt"
    echo "lanes $LANES, $MODE: stimulus"
    if ! python3 "$HERE/extract_check.py" "$RUN" $MODE > "$RUN/generate.log"; then
      FAILED="$FAILED lanes$LANES.$MODE"; continue
    fi
    echo "lanes $LANES, $MODE: build"
    if ! verilator --binary -j 2 -Wno-fatal -GLANES=$LANES --top-module tb_extract -Mdir "$RUN/obj" \
      "$ROOT/models/ICGx1_ASAP7_75t_L.sv" "$RTL/aln_clock_gate.sv" "$RTL/aln_extractor.sv" \
      "$RTL/aln_lane.sv" "$RTL/aln_subpixel.sv" "$RTL/aln_compactor.sv" "$HERE/tb_extract.sv" \
      > "$RUN/build.log" 2>&1; then
      echo "lanes $LANES, $MODE: build failed, see $RUN/build.log"
      FAILED="$FAILED lanes$LANES.$MODE"; continue
    fi
    echo "lanes $LANES, $MODE: simulate"
    if ! timeout 600 "$RUN/obj/Vtb_extract" +stimulus="$RUN/stimulus.hex" +result="$RUN/result.txt" \
      +beats=$(cat "$RUN/beats"); then
      echo "lanes $LANES, $MODE: simulation failed"
      FAILED="$FAILED lanes$LANES.$MODE"; continue
    fi
    echo "lanes $LANES, $MODE: compare"
    python3 "$HERE/extract_check.py" "$RUN" $MODE "$RUN/result.txt" > "$RUN/check.log" 2>&1
    STATUS=$?
    cat "$RUN/check.log"
    [ $STATUS -eq 0 ] || FAILED="$FAILED lanes$LANES.$MODE"
  done
done
if [ -n "$FAILED" ]; then
  echo "extractor unit test FAILED:$FAILED"
  exit 1
fi
echo "extractor unit test passed"
