#!/bin/sh
# Usage: view_parasitics.sh VIEWS_DIR OUT_DIR
# A copy of the build holds no sign-off run folder but its report, so the clock report reads the hand-off views'
# SPEF there, linked under the names that sign-off gives its own.
set -eu
views=${1:?views folder}
out=${2:?output folder}
mkdir -p "$out"
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  spef=$views/pru_$corner.spef
  [ -r "$spef" ] || { echo "view_parasitics: cannot read $spef"; exit 1; }
  ln -sf "$(realpath "$spef")" "$out/$corner.spef"
done
