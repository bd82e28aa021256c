#!/usr/bin/env bash
# Calw-ME scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/place/calw_me.odb}
chains=${2:-build/place/scan_chains.txt}
out=${CHECK_OUT:-build/verif/scan_shift}
: "${PDK_ROOT:?PDK_ROOT must point at the PDK installation}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

for file in "$odb" "$chains"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
rm -rf "$out"
mkdir -p "$out"

# Write the stitched netlist
echo "scan_shift: writing the netlist of $odb"
printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$out/calw_me.v" > "$out/netlist.tcl"
openroad -no_init -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || fail "openroad could not write the netlist, see $out/netlist.log"
grep -q "^module calw_me" "$out/calw_me.v" || fail "no module calw_me in $out/calw_me.v"

# Take the cell functions from Liberty, which leaves out the clock gate
echo "scan_shift: reading the cell functions from Liberty"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "yosys could not read the Liberty, see $out/cells.log"
if grep -q "^module sg13g2_slgcp_1" "$out/cells.v"; then
  fail "Liberty now models sg13g2_slgcp_1, which tests/scan/sg13g2_slgcp_1.v also defines"
fi

# Turn the chain file into lengths and flop checks for the testbench
echo "scan_shift: reading the chain order from $chains"
awk -v header="$out/scan_chains.svh" '
  /^#/ || NF == 0 { next }
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0; bad = 1; next }
  {
    gsub(/\\/, "", $3)
    if ($2 != length_of[$1] + 0) { print "chain " $1 " has position " $2 " where " length_of[$1] + 0 " comes next"; bad = 1 }
    length_of[$1]++
    if ($1 + 1 > chains) chains = $1 + 1
    checks = checks sprintf("    check_flop(%d, %d, \"%s\", dut.\\%s .Q);\n", $1, $2, $3, $3)
  }
  END {
    if (chains != 9) { print "the file holds " chains " chains, the block has 9"; bad = 1 }
    for (chain = 0; chain < chains; chain++)
      if (length_of[chain] == 0) { print "chain " chain " is empty"; bad = 1 }
    if (bad) exit 1
    printf "localparam int CHAINS = %d;\n", chains > header
    printf "localparam int LENGTH [CHAINS] = '\''{" > header
    for (chain = 0; chain < chains; chain++)
      printf "%s%d", (chain ? ", " : ""), length_of[chain] > header
    printf "};\n\n" > header
    printf "task automatic check_positions();\n%sendtask\n", checks > header
    for (chain = 0; chain < chains; chain++)
      print "scan_shift: chain " chain ", " length_of[chain] " flops"
  }' "$chains" || fail "cannot use $chains"

# Build the netlist bench from scratch, so that no stale object is linked
echo "scan_shift: building the testbench with Verilator"
start=$(date +%s)
rm -rf "$out/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module calw_me_scan_tb \
  --output-split-cfuncs 500 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -DFUNCTIONAL -I"$out" -Mdir "$out/obj" -o calw_me_scan_tb \
  tests/scan/sg13g2_slgcp_1.v "$out/cells.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$out/calw_me.v" tests/scan/calw_me_scan_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the build failed, see $out/build.log"; }
echo "scan_shift: built in $(($(date +%s) - start)) s"

# Shift every chain
"$out/obj/calw_me_scan_tb" > "$out/shift.log" 2>&1 || true
grep "^scan_shift:" "$out/shift.log" || true
grep "^scan_shift:" "$out/shift.log" | tail -1 | grep -qx "scan_shift: PASS" || fail "see $out/shift.log"
