#!/usr/bin/env bash
# Build and run the frame bank pipeline bench (xbar, bank_ctrl, frame_bank)
set -euo pipefail
cd "$(dirname "$0")/../.."

kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
out=build/tb/bank
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --timescale 1ns/1ps -j 4 --x-initial unique --x-assign unique --top-module bank_tb --Mdir "$out" -o bank_tb \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  rtl/xbar.sv rtl/bank_ctrl.sv rtl/frame_bank.sv tests/bank/bank_tb.sv > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  echo "build failed"
  exit 1
}

"$out/bank_tb" ${RUN_FLAGS:-} > "$out/run.log" 2>&1 || true
grep -v "^- " "$out/run.log" | tail -20
verdict=$(grep "^BENCH" "$out/run.log" | tail -1 || true)
[ "$verdict" = "BENCH PASS" ]
