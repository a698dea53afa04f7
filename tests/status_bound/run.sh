#!/bin/sh
# Usage: run.sh DESIGN.json WORK_DIR [PLUSARG_OR_DEFINE...]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${1:?design file}
work=${2:?work folder}
shift 2
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# SIMULATOR
# SIMULATE is the team simulator's command up to its sources, with status_bound_tb named as the top.
if [ -z "${SIMULATE:-}" ]; then
  echo "status_bound: SIMULATE is not set, so there is no simulator to run the test"
  exit 1
fi

# DESIGN
period=$(python3 "$root/scripts/design_field.py" "$design" period)
defines=$(python3 "$root/scripts/design_field.py" "$design" defines)
files=$(python3 "$root/scripts/design_field.py" "$design" files)
[ -n "$period" ] && [ -n "$files" ] || { echo "status_bound: $design gives no period or no files"; exit 1; }
define_options=""
for define in $defines; do
  define_options="$define_options -D$define"
done
sources=""
for unit in pru_pkg pru_sync pru_clock_gate pru_cfg_cdc pru_ahb_regs; do
  file=$(printf '%s\n' $files | grep "/$unit\.sv\$" || true)
  if [ -z "$file" ] || [ ! -r "$root/$file" ]; then
    echo "status_bound: $design lists no readable file for $unit"
    exit 1
  fi
  sources="$sources $root/$file"
done
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -r "$file" ] || { echo "status_bound: cannot read $file"; exit 1; }
done

# RUN
# The bench comes first, so that its timescale holds for the units, which set none.
mkdir -p "$work"
log="$work/status_bound.log"
start=$(date +%s)
$SIMULATE -DFUNCTIONAL $define_options "$here/status_bound_tb.sv" "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" $sources +core_period_ns="$period" "$@" > "$log" 2>&1 || true
echo "status_bound: $design at $period ns in $(($(date +%s) - start)) s, log $log"
grep "^status_bound:" "$log" || true
grep -q "^status_bound: PASSED" "$log"
