#!/usr/bin/env bash
# Scan flush through every chain of the psc_chip netlist (Verilator, cells from Liberty)
#   scripts/scan_flush.sh [NETLIST] [CHAIN_LIST]
# SCAN_LENGTH_OFFSET adds to every expected length, to see the check fail.
set -euo pipefail

netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/reports/scan_chains.txt}
work=${SCAN_FLUSH_DIR:-build/scan_flush}
offset=${SCAN_LENGTH_OFFSET:-0}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2

for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL scan flush: $tool not found"; exit 1; }
done
for file in "$netlist" "$chains" "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"; do
  [ -s "$file" ] || { echo "FAIL scan flush: $file missing"; exit 1; }
done
mkdir -p "$work"

# Cell models from Liberty. The clock gates have no function there.
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $work/pads.v"

# Empty stubs for the SRAMs, bond pads and pad-ring cells. Only their
# inputs are listed, since nothing they drive matters while shifting.
python3 - "$netlist" "$work" > "$work/stubs.v" <<'PYTHON'
import re
import sys

netlist, work = sys.argv[1], sys.argv[2]
defined = set()
for path in (f"{work}/cells.v", f"{work}/pads.v", "tests/scan/clock_gate_cells.v", netlist):
    defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
pins = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", open(netlist).read(), re.M | re.S):
    cell = match.group(1)
    if cell in defined or cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", match.group(3)))
for cell, names in sorted(pins.items()):
    ports = sorted(names)
    print(f"module {cell} ({', '.join(ports)});")
    for port in ports:
        print(f"  input {port};")
    print("endmodule\n")
PYTHON

# Expected shift lengths from the chain list. Chain N runs from scan_in[N]
# to scan_out[N], and a chain line in any other form fails.
lengths=$(awk -v offset="$offset" '
  /^chain / {
    if ($0 !~ /^chain [0-3] scan_in\[[0-3]\] scan_out\[[0-3]\] registers [0-9]+ length [0-9]+$/ \
        || $3 != "scan_in[" $2 "]" || $4 != "scan_out[" $2 "]" || ($2 in seen)) {
      unreadable = $0
      exit
    }
    seen[$2] = 1
    lengths = lengths sprintf("+length%d=%d ", $2, $NF + offset)
  }
  END {
    if (unreadable != "") {
      print "unreadable chain line: " unreadable
      exit 1
    }
    print lengths
  }' "$chains") || { echo "FAIL scan flush: $lengths in $chains"; exit 1; }
[ "$(wc -w <<< "$lengths")" -eq 4 ] || { echo "FAIL scan flush: four chains expected in $chains"; exit 1; }

verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_flush_tb --Mdir "$work/obj" -o scan_flush \
  tests/scan/scan_flush_tb.sv tests/scan/clock_gate_cells.v "$work/cells.v" "$work/pads.v" "$work/stubs.v" "$netlist" \
  > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; echo "FAIL scan flush: build"; exit 1; }

status=0
timeout 1800 "$work/obj/scan_flush" $lengths > "$work/flush.log" 2>&1 || status=$?
cat "$work/flush.log"
if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$work/flush.log"; then
  echo "FAIL scan flush"
  exit 1
fi
