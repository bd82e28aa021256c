#!/usr/bin/env bash
# Calw-ME testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

# Runs, as the sign-off configuration lists them, and the slip and burst cases of core_reset alone
declare -A plusargs=(
  [workload]="+test=workload"
  [backpressure]="+test=backpressure"
  [ahb]="+test=ahb"
  [core_reset]="+test=core_reset"
  [slip_n2]="+test=slip_n2"
  [slip_vin]="+test=slip_vin"
  [slip_two]="+test=slip_two"
  [slip_long_n2]="+test=slip_long_n2"
  [slip_long_n1]="+test=slip_long_n1"
  [slip_long_vin]="+test=slip_long_vin"
  [reset_burst_short]="+test=reset_burst_short"
  [reset_burst_long]="+test=reset_burst_long"
  [reset_burst_fabric]="+test=reset_burst_fabric"
  [reset_burst_restart]="+test=reset_burst_restart"
  [reset_burst_overlap]="+test=reset_burst_overlap"
  [reset_burst_chain]="+test=reset_burst_chain"
  [restart_no_reset]="+test=restart_no_reset"
  [rest_while_learnt]="+test=rest_while_learnt"
  [fabric_reset]="+test=fabric_reset"
  [config_change]="+test=config_change"
  [short_long]="+test=short_long"
  [parity]="+test=parity"
  [edges]="+test=edges +test_mode=1"
  [tall]="+test=tall"
  [random_stall]="+test=random_stall +seed=7"
  [random_errors]="+test=random_stall +case=short_long +seed=3"
)
order=(workload backpressure ahb core_reset slip_n2 slip_vin slip_two slip_long_n2 slip_long_n1 slip_long_vin
       reset_burst_short reset_burst_long reset_burst_fabric reset_burst_restart reset_burst_overlap reset_burst_chain
       restart_no_reset rest_while_learnt
       fabric_reset config_change short_long parity edges tall random_stall random_errors)
if [ $# -gt 0 ]; then
  order=("$@")
fi

: "${PDK_ROOT:?PDK_ROOT must point at the PDK installation}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
out=${TB_OUT:-build/tb}
mkdir -p "$out"

# Build the bench with the kit's cell and SRAM models. PACING_PROBE lets the pacing monitor read the engine's
# field starts and discards, which sign-off's build of the bench must not reach.
echo "building calw_me_tb"
verilator --binary --timing -Wno-fatal -j "${THREADS:-3}" --top-module calw_me_tb \
  -DFUNCTIONAL -DPACING_PROBE -Mdir "$out/obj" -o calw_me_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -f rtl/files.f \
  tb/calw_stream_source.sv tb/calw_ahb_master.sv tb/calw_me_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "build failed, see $out/build.log"; exit 1; }

# Run each test and keep its log
failed=0
total=0
for name in "${order[@]}"; do
  if [ -z "${plusargs[$name]:-}" ]; then
    echo "unknown run $name"
    exit 1
  fi
  log=$out/$name.log
  echo "running $name (${plusargs[$name]})"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$out/obj/calw_me_tb" ${plusargs[$name]} +period_ns=9.433 > "$log" 2>&1 || true
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  total=$((total + milliseconds))
  seconds=$(printf '%d.%01d' $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  grep -E "^FIGURE" "$log" || true
  if [ "$result" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-20s pass %6.1f s\n' "$name" "$seconds"
  else
    printf '%-20s FAIL %6.1f s  %s\n' "$name" "$seconds" "${result:-no result line}"
    failed=$((failed + 1))
  fi
done

printf 'total %d.%01d s, %d of %d failed\n' $((total / 1000)) $((total % 1000 / 100)) "$failed" "${#order[@]}"
[ "$failed" -eq 0 ]
