#!/usr/bin/env bash
# Equivalence proofs of mutation survivors
set -euo pipefail
cd "$(dirname "$0")/.."

root=$(pwd)
proofs=${*:-left_bound rank_self entry_reset pacing restart_pipeline}
limit=${FORMAL_SECONDS:-1200}
failed=0

for proof in $proofs; do
  folder=tests/formal/$proof
  out=build/formal/$proof
  if [ ! -f "$folder/$proof.sby" ]; then
    echo "formal: FAIL, no proof named $proof"
    exit 1
  fi
  mkdir -p build/formal

  # Run the proof and accept only a proved property
  echo "formal: $proof running (limit ${limit} s)"
  start=$SECONDS
  (cd "$folder" && timeout "$limit" sby -f -d "$root/$out" "$proof.sby") > "build/formal/$proof.log" 2>&1 || true
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "build/formal/$proof.log" | tail -1)
  if [ "$status" = "PASS" ]; then
    echo "formal: $proof proved in $((SECONDS - start)) s"
  else
    grep -E 'summary:|Assert failed|ERROR' "build/formal/$proof.log" | tail -6 || true
    echo "formal: $proof ${status:-UNDECIDED} after $((SECONDS - start)) s, see build/formal/$proof.log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "formal: FAIL"
  exit 1
fi
echo "formal: PASS"
