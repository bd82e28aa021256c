#!/usr/bin/env bash
# Recursion bound from the workload run
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
out=${CHECK_OUT:-build/recursion}
mkdir -p "$out"
sources=$(python3 -c "import json; d = json.load(open('$design')); print(' '.join(d['files'] + d['bench']['files']))")
stubs=$out/cells.sv

# Model the clock gate cell as its function, because Verilator takes no UDP
cat > "$stubs" <<'CELL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
CELL

# Build the bench under the monitor, from scratch so that no stale object is linked
echo "recursion: building"
rm -rf "$out/obj"
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert -j 4 \
  --top-module calw_me_recursion --Mdir "$out/obj" \
  $sources "$stubs" tests/recursion/calw_me_recursion.sv \
  "$models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "recursion: build failed"; exit 1; }

# Run the workload and require the pass line
echo "recursion: running the workload"
timeout 300 "$out/obj/Vcalw_me_recursion" +test=workload > "$out/run.log" 2>&1 || true
grep -E '^(recursion|FIGURE)' "$out/run.log" || true
if grep -q '^RECURSION PASS' "$out/run.log" && grep -q 'BENCH PASS' "$out/run.log"; then
  echo "recursion: pass"
else
  tail -5 "$out/run.log"
  echo "recursion: FAIL, see $out/run.log"
  exit 1
fi
