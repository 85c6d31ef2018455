#!/usr/bin/env bash
# Four-state reset simulation of psc_chip in Icarus: tests/reset/run.sh [bad]
# Exit status 0 is a pass, 1 a failed check and 2 a run that could not finish.
set -uo pipefail
cd "$(dirname "$0")/../.."

case "${1:-}" in
  "") out=build/reset ;;
  bad) out=build/reset_bad ;;
  *) echo "usage: tests/reset/run.sh [bad]"; exit 2 ;;
esac

abort() {
  echo "RESET could not run: $*"
  exit 2
}

# tools and models
for tool in iverilog vvp perl timeout; do
  command -v "$tool" > /dev/null || abort "$tool not found"
done

# Icarus 12 leaves the delayed timing-check nets of the clock gate cell undriven.
version=$(iverilog -V 2>&1 | head -1)
[[ "$version" =~ "version 1"[3-9] ]] || abort "needs Icarus 13, found $version"

[ -n "${PDK_ROOT:-}" ] || abort "PDK_ROOT is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || abort "missing $model"
done
ls rtl/*.sv > /dev/null 2>&1 || abort "no RTL in rtl/"

rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"

# Icarus rewrites of the copy. Icarus 13 has no packed array parameters and
# no whole unpacked array assignment, so the threshold reset value becomes a
# flat vector of the same 120 bits and need_word is copied element by element.
# It cannot elaborate the concurrent assertions either, so they are removed.
sed -i 's/localparam logic \[15:1\]\[7:0\] THRESH_RESET/localparam logic [119:0] THRESH_RESET/' \
  "$out/rtl/csr.sv" "$out/rtl/vid_in.sv"
sed -i 's/^\(\s*\)need_word <= advanced_word;/\1for (int k = 0; k < SLOTS; k++) need_word[k] <= advanced_word[k];/' \
  "$out/rtl/sample_window.sv"
perl -0pi -e 's/^[ \t]*assert property\b.*?;[ \t]*\n//gms' "$out"/rtl/*.sv
! grep -q "assert property" "$out"/rtl/*.sv || abort "an assertion was left in the Icarus copy"

# The bad case takes the reset off the disp_clk divider flop in scanout.
if [ "$out" = build/reset_bad ]; then
  sed -i 's/^\(\s*\)phase <= 1.b0;/\1\/\/ no reset/' "$out/rtl/scanout.sv"
  [ "$(diff rtl/scanout.sv "$out/rtl/scanout.sv" | grep -c '^>')" -eq 1 ] || abort "bad case edit did not apply"
fi

diff -r rtl "$out/rtl" > "$out/rtl.diff"
echo "RESET      Icarus copy differs from rtl/ in $(grep -c '^<' "$out/rtl.diff") lines, see $out/rtl.diff"

# build and run
timeout 300 iverilog -g2012 -DFUNCTIONAL -s reset_tb -o "$out/reset_tb.vvp" \
  "${models[@]}" "$out"/rtl/*.sv tests/reset/reset_tb.sv > "$out/build.log" 2>&1 || {
  grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_" "$out/build.log" | tail -30
  abort "Icarus build failed"
}

start=$(date +%s)
timeout 180 vvp -n "$out/reset_tb.vvp" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && abort "simulation timed out after $seconds s"

grep "^RESET\|^reset:" "$out/sim.log"
echo "RESET      simulation took $seconds s, log in $out/sim.log"

verdict=$(grep "^RESET \(PASS\|FAIL\)$" "$out/sim.log" | tail -1)
[ $status -eq 0 ] || abort "vvp exited with $status"
case "$verdict" in
  "RESET PASS") exit 0 ;;
  "RESET FAIL") exit 1 ;;
  *) abort "no verdict in $out/sim.log" ;;
esac
