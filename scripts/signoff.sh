#!/usr/bin/env bash
# Calw-ME sign-off of release 1.0 and ECO 1

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
half=$(( threads > 1 ? threads / 2 : 1 ))
make=${REPORT_MAKE:-make}
flags=${SIGNOFF_FLAGS:-}
eco_flags=${ECO_SIGNOFF_FLAGS:-$flags}
failed=""
mkdir -p build/signoff

run() {
  echo "signoff: $*"
  "$@" || failed="$failed $1${2:+ $2}"
}

# Build release 1.0's GDS with every thread
echo "signoff: make gds"
if ! $make --no-print-directory THREADS="$threads" gds; then
  echo "signoff: failed: gds"
  exit 1
fi

# Release 1.0's views, then its sign-off run, which goes on while the ECO is built and judged
# beside it, since DRC runs on one thread for most of a run
run $make --no-print-directory THREADS="$threads" handoff-1.0
echo "signoff: signoff run signoff/calw_me.toml -j $half $flags, log in build/signoff/full.log"
signoff run signoff/calw_me.toml -j "$half" $flags --out build/signoff/full > build/signoff/full.log 2>&1 &
block_run=$!

# The ECO takes every thread too. Release 1.1's views come before the ECO's sign-off run, which
# gets ECO_SIGNOFF_FLAGS (default SIGNOFF_FLAGS) alone, so that it can be the ECO's --record run.
echo "signoff: make eco1-gds"
eco_run=""
if $make --no-print-directory THREADS="$threads" eco1-gds; then
  run $make --no-print-directory THREADS="$threads" handoff
  echo "signoff: signoff run signoff/calw_me_eco1.toml -j $half $eco_flags, log in build/signoff/eco1.log"
  signoff run signoff/calw_me_eco1.toml -j "$half" $eco_flags --out build/signoff/eco1 > build/signoff/eco1.log 2>&1 &
  eco_run=$!
else
  failed="$failed eco1"
fi

# Own checks on release 1.0
run scripts/xcheck.sh
run scripts/recursion.sh
run scripts/scan_shift.sh build/final/calw_me.odb build/place/scan_chains.txt
for report in clock-report mfg-report utilization-report; do
  run $make --no-print-directory "$report"
done

# Own checks on ECO 1, with the patched copy's RTL and the ECO's chain order
if [ -n "$eco_run" ]; then
  run env DESIGN_JSON=build/eco1/src/design.json CHECK_OUT=build/eco1/xcheck scripts/xcheck.sh
  run env DESIGN_JSON=build/eco1/src/design.json CHECK_OUT=build/eco1/recursion scripts/recursion.sh
  run env CHECK_OUT=build/eco1/scan_shift scripts/scan_shift.sh build/eco1/calw_me.odb build/eco1/scan_chains.txt
  run $make --no-print-directory THREADS="$half" eco1-reports
fi

# Wait for the sign-off runs
echo "signoff: waiting for signoff run signoff/calw_me.toml"
wait "$block_run" || failed="$failed signoff-1.0"
tail -3 build/signoff/full.log
if [ -n "$eco_run" ]; then
  echo "signoff: waiting for signoff run signoff/calw_me_eco1.toml"
  wait "$eco_run" || failed="$failed signoff-eco1"
  tail -3 build/signoff/eco1.log
fi

if [ -n "$failed" ]; then
  echo "signoff: failed:$failed"
  exit 1
fi
echo "signoff: every check passed"
