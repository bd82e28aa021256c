#!/usr/bin/env bash
# Line pointer test of the line writer, on the RTL and on its mutant
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/line_pointer
mkdir -p "$out"
common="rtl/calw_clock_gate.sv tests/scan/sg13g2_slgcp_1.v"
bench=tests/unit/line_pointer/calw_line_writer_tb.sv

# Build the mutant from the RTL
echo "unit: line_pointer building the mutant (bit 8 of wr_ptr + 1 stuck at 0)"
rm -f "$out/calw_line_writer_mutant.v"
yosys -q -l "$out/mutant.log" -s tests/unit/line_pointer/mutant.ys > /dev/null 2>&1 \
  || { tail -5 "$out/mutant.log"; echo "unit: line_pointer FAIL, mutant not built"; exit 1; }
grep -q '^module calw_line_writer' "$out/calw_line_writer_mutant.v" \
  || { echo "unit: line_pointer FAIL, no mutant module written"; exit 1; }

# Compile and run one version, and keep its verdict
run() {
  local name=$1 source=$2
  echo "unit: line_pointer on the $name"
  verdict=ERROR
  if ! iverilog -g2012 -gsupported-assertions -o "$out/$name.vvp" -s calw_line_writer_tb \
      $common "$source" "$bench" > "$out/$name.compile.log" 2>&1; then
    cat "$out/$name.compile.log"
    echo "unit: line_pointer compile of the $name failed"
    return
  fi
  timeout 120 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
  grep '^unit:' "$out/$name.log" | tail -3 || true
  if grep -q '^UNIT PASS' "$out/$name.log" && ! grep -q '^UNIT FAIL\|ERROR' "$out/$name.log"; then
    verdict=PASS
  elif grep -q '^UNIT FAIL' "$out/$name.log"; then
    verdict=FAIL
  fi
}

# The RTL must pass and the mutant must fail
run rtl rtl/calw_line_writer.sv
rtl=$verdict
run mutant "$out/calw_line_writer_mutant.v"
mutant=$verdict
echo "unit: line_pointer RTL $rtl, mutant $mutant"
if [ "$rtl" = PASS ] && [ "$mutant" = FAIL ]; then
  echo "unit: PASS"
else
  echo "unit: FAIL, see $out"
  exit 1
fi
