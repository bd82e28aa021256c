#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
out=${CHECK_OUT:-build/xcheck}
mkdir -p "$out"
models=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")

# Let a caller swap one RTL file for another, to show the check failing
if [ $# -eq 2 ]; then
  echo "xcheck: using $2 in place of $1"
  sources=${sources//$1/$2}
fi

# Require a connection for every port of calw_me, since Icarus leaves an unconnected input
# floating without a warning
ports=$(sed -n 's/^ *\(input\|output\) *logic *\(\[[^]]*\]\)\? *\([a-z_0-9]*\).*/\3/p' rtl/calw_me.sv)
if [ -z "$ports" ]; then
  echo "xcheck: FAIL, no ports read from rtl/calw_me.sv"
  exit 1
fi
for port in $ports; do
  if ! grep -q "\.$port\b" tests/xcheck/calw_me_xcheck_tb.sv; then
    echo "xcheck: FAIL, port $port of calw_me is not connected in the testbench"
    exit 1
  fi
done
echo "xcheck: $(echo $ports | wc -w) ports of calw_me connected"

# Compile the RTL with the kit's cell and SRAM models
echo "xcheck: compiling with Icarus"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/sim" -s calw_me_xcheck_tb \
  $sources tests/xcheck/calw_me_xcheck_tb.sv \
  "$models/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$models/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "xcheck: compile failed"; exit 1; }

# Run and require the pass line
echo "xcheck: running"
timeout 300 vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
grep '^xcheck:' "$out/run.log" | tail -5
if grep -q '^XCHECK PASS' "$out/run.log" && ! grep -q '^XCHECK FAIL\|^ERROR' "$out/run.log"; then
  echo "xcheck: pass"
else
  echo "xcheck: FAIL, see $out/run.log"
  exit 1
fi
