#!/bin/bash
# Deliberate test bug: a hand-off LEF without the vout_valid pin

set -euo pipefail
views=${HANDOFF_OUT:-build/handoff}
views=${views%/}
fault=${views}_fault
rm -rf $fault
mkdir -p $fault

# Link every built view but the LEF
for file in $views/*.gds $views/*.v $views/*.lib $views/*.spef $views/*.sdc $views/*.mfg.*; do
  ln -s "$(realpath "$file")" $fault/
done

# Copy the LEF without one pin
awk '/^  PIN vout_valid$/ {skip = 1} !skip {print} /^  END vout_valid$/ {skip = 0}' $views/calw_me.lef > $fault/calw_me.lef
if cmp -s $views/calw_me.lef $fault/calw_me.lef; then
  echo "fault: vout_valid not found in $views/calw_me.lef"
  exit 1
fi
echo "fault: $fault/calw_me.lef lacks the vout_valid pin"
