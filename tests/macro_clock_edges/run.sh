#!/bin/sh
# Usage: run.sh DESIGN.json WORK_DIR
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${1:?design file}
work=${2:?work folder}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# SIMULATOR
# SIMULATE is the team simulator's command up to its sources, with macro_clock_edges_tb named as the top.
if [ -z "${SIMULATE:-}" ]; then
  echo "macro_clock_edges: SIMULATE is not set, so there is no simulator to run the test"
  exit 1
fi

# DESIGN AND BENCH
# The bench's workload run, with the design's and the bench's defines and the first clock's period, as sign-off runs it.
field() {
  python3 "$root/scripts/design_field.py" "$design" "$1"
}
period=$(field period)
files=$(field files)
bench_files=$(field bench.files)
defines="$(field defines) $(field bench.defines)"
workload=$(python3 -c 'import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
print(next((run for run in runs if "workload" in run), ""))' "$design")
if [ -z "$period" ] || [ -z "$files" ] || [ -z "$bench_files" ] || [ -z "$workload" ]; then
  echo "macro_clock_edges: $design gives no period, design files, bench files or workload run"
  exit 1
fi
define_options=""
for define in $(printf '%s\n' $defines | sort -u); do
  define_options="$define_options -D$define"
done
sources=""
for file in $files $bench_files; do
  [ -r "$root/$file" ] || { echo "macro_clock_edges: cannot read $file"; exit 1; }
  sources="$sources $root/$file"
done
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -r "$file" ] || { echo "macro_clock_edges: cannot read $file"; exit 1; }
done

# RUN
# The kit's cell models run without delay, as the macro clock must rise with the registers' clock. The wrapper comes
# first, so that its timescale holds for the units, which set none.
mkdir -p "$work"
log="$work/macro_clock_edges.log"
start=$(date +%s)
status=0
$SIMULATE -DFUNCTIONAL -DUNIT_DELAY= $define_options "$here/macro_clock_edges_tb.sv" "$here/macro_clock_monitor.sv" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $sources $workload +period_ns="$period" > "$log" 2>&1 || status=$?
echo "macro_clock_edges: $design, $workload at $period ns in $(($(date +%s) - start)) s, log $log"
grep "^macro_clock_edges:" "$log" || true
if [ "$status" -ne 0 ]; then
  echo "macro_clock_edges: FAILED, the simulator ended with exit $status"
  exit 1
fi
if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
  echo "macro_clock_edges: FAILED, the testbench's workload run did not pass"
  exit 1
fi
grep -q "^macro_clock_edges: PASSED" "$log"
