#!/usr/bin/env bash
# Calw-ME ECO 1 source copy

set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/eco1/src}
patches=(eco/eco1/rtl.patch eco/eco1/tb.patch)

fail() {
  echo "eco1_source: FAIL, $1"
  exit 1
}

# Copy release 1.0's RTL and testbench
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb "$out/"
echo "eco1_source: copied rtl/ and tb/ to $out"

# Apply the ECO's patches
for patch in "${patches[@]}"; do
  [ -s "$patch" ] || fail "$patch is missing"
  patch -p1 --no-backup-if-mismatch -d "$out" < "$patch" > "$out/$(basename "$patch").log" 2>&1 ||
    fail "$patch does not apply, see $out/$(basename "$patch").log"
  echo "eco1_source: applied $patch"
done

# Point the design description at the copy
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
open(f"{out}/files.f", "w").write("".join(f"{name}\n" for name in design["files"]))
PYTHON
echo "eco1_source: wrote $out/design.json and $out/files.f"

# Let the copy's bench find the test cases
ln -s "$PWD/tests" "$out/tests"
