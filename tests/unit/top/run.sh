#!/bin/sh
# Build and run the register-port and edge-loader unit tests: run.sh BUILD_FOLDER
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$HERE/../../..
OUT=${1:-$ROOT/build/top/unit}
mkdir -p "$OUT"

echo "register port: build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_regs -Mdir "$OUT/regs" \
  "$ROOT/rtl/aln_sync.sv" "$ROOT/rtl/aln_clock_gate.sv" "$ROOT/rtl/aln_cfg_port.sv" "$ROOT/rtl/aln_regs.sv" \
  "$ROOT/models/ICGx1_ASAP7_75t_L.sv" "$HERE/tb_regs.sv" > "$OUT/regs.log" 2>&1
echo "register port: simulate"
"$OUT/regs/Vtb_regs" | tee "$OUT/regs.out" | grep -v '^- '
tail -n 8 "$OUT/regs.out" | grep -q '^PASS$'

echo "edge loader: build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_loader -Mdir "$OUT/loader" \
  "$ROOT/rtl/aln_clock_gate.sv" "$ROOT/rtl/aln_edge_loader.sv" "$ROOT/models/ICGx1_ASAP7_75t_L.sv" \
  "$ROOT/models/fakeram7_256x256.sv" "$HERE/tb_loader.sv" > "$OUT/loader.log" 2>&1
echo "edge loader: simulate"
"$OUT/loader/Vtb_loader" | tee "$OUT/loader.out" | grep -v '^- '
tail -n 8 "$OUT/loader.out" | grep -q '^PASS$'

echo "unit tests passed"
