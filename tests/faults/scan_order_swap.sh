#!/usr/bin/env bash
# deliberate test bug: swap the first two flops of chain 0 in the chain file
set -euo pipefail
file=${1:-build/place/scan_chains.txt}
sed -E -i '/^0 0 /{N;s/^0 0 ([^ ]+) ([^\n]*)\n0 1 ([^ ]+) /0 0 \3 \2\n0 1 \1 /}' "$file"
echo "scan_order_swap: swapped positions 0 and 1 of chain 0 in $file"
