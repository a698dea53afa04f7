#!/bin/sh
# Usage: flush.sh NETLIST CHAINS [WORK_DIR]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:?netlist}
chains=${2:?chain list}
work=${3:-build/clk/scan_flush}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for file in "$netlist" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -r "$file" ] || { echo "scan_flush: cannot read $file"; exit 1; }
done
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $3 }' "$chains")
if [ "$(echo "$lengths" | wc -w)" -ne 8 ]; then
  echo "scan_flush: $chains does not list eight chains"
  exit 1
fi

# The kit's flops get one time unit from clock to output, so the clock tree, whose cells have none, cannot race them.
# SIMULATE, when given, is the team simulator's command up to its sources, with scan_flush_tb named as the top;
# otherwise Icarus runs the test.
mkdir -p "$work"
sources="$cells/primitives.v $cells/sky130_fd_sc_hd.v $root/tb/sky130_sram_2kbyte_1rw1r_32x512_8.v $netlist $here/scan_flush_tb.sv"
if [ -n "${SIMULATE:-}" ]; then
  $SIMULATE -DFUNCTIONAL -DUNIT_DELAY=#1 $sources $lengths > "$work/scan_flush.log" 2>&1 || true
else
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_flush_tb -o "$work/scan_flush.vvp" $sources
  vvp -n "$work/scan_flush.vvp" $lengths > "$work/scan_flush.log" 2>&1 || true
fi
grep "^scan_flush:" "$work/scan_flush.log"
grep -q "^scan_flush: PASSED" "$work/scan_flush.log"
