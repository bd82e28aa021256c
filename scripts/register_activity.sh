#!/usr/bin/env bash
# Register and SRAM activity at the workload
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "register_activity: FAIL $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT must point at the PDK installation"
for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

out=build/activity
threads=${THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi
mkdir -p "$out"
rm -f "$out/rejected.txt" "$out/workload.vcd" "$out/workload.log"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram
cells=$kit/sg13g2_stdcell
rtl=$(grep -v -e '^\s*#' -e '^\s*$' rtl/files.f | tr '\n' ' ')

# Elaborate the RTL with the front end that synthesis uses
echo "register_activity: elaborating the RTL"
yosys -q -l "$out/yosys.log" -p "plugin -i slang
  read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --threads $threads --top calw_me -D SYNTHESIS --ignore-assertions $rtl
  hierarchy -check -top calw_me
  proc
  flatten
  write_json $out/design.json" > /dev/null 2>&1 || fail "elaboration, see $out/yosys.log"

# Pick the traced signals and write the probes
python3 scripts/register_activity.py prepare --design "$out/design.json" --out "$out" || exit 1

sources=(
  "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  -f rtl/files.f
  tb/calw_stream_source.sv tb/calw_ahb_master.sv tb/calw_me_tb.sv
  tests/activity/calw_me_activity_top.sv "$out/probes.sv" "$out/trace.vlt"
)

# Build the bench under the activity top, dropping probes that Verilator rejects
# Build without C++ optimisation: the bench's coroutines make one 15 MB source that takes four
# minutes at -Os, and the run then takes 6 s instead of 2 s.
for attempt in 1 2 3 4; do
  echo "register_activity: building with $threads jobs, pass $attempt"
  rm -rf "$out/obj"
  if verilator --binary --timing --trace-vcd -Wno-fatal -j "$threads" -DFUNCTIONAL \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module calw_me_activity_top -Mdir "$out/obj" -o calw_me_activity "${sources[@]}" \
      > "$out/build.log" 2>&1; then
    break
  fi
  if [ "$attempt" -eq 4 ] || ! grep -q "probes\.sv:[0-9]*:" "$out/build.log"; then
    tail -20 "$out/build.log"
    fail "build, see $out/build.log"
  fi
  python3 scripts/register_activity.py prepare --design "$out/design.json" --out "$out" \
    --lint-log "$out/build.log" || exit 1
done

# Run the workload as sign-off does
echo "register_activity: running the workload"
start=$(date +%s)
"$out/obj/calw_me_activity" +test=workload +period_ns=9.433 +trace="$out/workload.vcd" \
  > "$out/workload.log" 2>&1 || true
echo "register_activity: run took $(($(date +%s) - start)) s, trace $(du -h "$out/workload.vcd" 2> /dev/null | cut -f1)"
grep -E "^(FIGURE|BENCH)" "$out/workload.log" || true
grep -q "^BENCH PASS" "$out/workload.log" || fail "the bench did not print BENCH PASS, see $out/workload.log"
[ -s "$out/workload.vcd" ] || fail "trace $out/workload.vcd missing"

# Count the activity in the trace
python3 scripts/register_activity.py analyse --out "$out" --log "$out/workload.log" \
  --trace "$out/workload.vcd" || exit 1
cat "$out/summary.txt"
echo "register_activity: PASS"
