#!/usr/bin/env bash
# Calw-ME sign-off: the block to GDS, its views, signoff run and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
make=${REPORT_MAKE:-make}
flags=${SIGNOFF_FLAGS:-}
failed=""
mkdir -p build/signoff

run() {
  echo "signoff: $*"
  "$@" || failed="$failed $1${2:+ $2}"
}

# Build the GDS with every thread
echo "signoff: make gds"
if ! $make --no-print-directory THREADS="$threads" gds; then
  echo "signoff: failed: gds"
  exit 1
fi

# The views, then the sign-off run, which goes on while the own checks run beside it, since DRC
# runs on one thread for most of a run
run $make --no-print-directory THREADS="$threads" handoff
echo "signoff: signoff run signoff/calw_me.toml -j $threads $flags, log in build/signoff/full.log"
signoff run signoff/calw_me.toml -j "$threads" $flags --out build/signoff/full > build/signoff/full.log 2>&1 &
block_run=$!

# Own checks
run scripts/xcheck.sh
run scripts/recursion.sh
run scripts/scan_shift.sh build/final/calw_me.odb build/place/scan_chains.txt
for report in clock-report mfg-report utilization-report; do
  run $make --no-print-directory "$report"
done

# Wait for the sign-off run
echo "signoff: waiting for signoff run signoff/calw_me.toml"
wait "$block_run" || failed="$failed signoff"
tail -3 build/signoff/full.log

if [ -n "$failed" ]; then
  echo "signoff: failed:$failed"
  exit 1
fi
echo "signoff: every step ran and every own check passed; the sign-off verdict is the SIGNOFF line above"
