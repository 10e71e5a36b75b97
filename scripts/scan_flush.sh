#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || [ $# -eq 4 ] || fail "usage: scripts/scan_flush.sh NETLIST STITCH_LOG RUN_LOG [SCAN_CELLS]"
netlist=$1
stitch_log=$2
run_log=$3
scan_cells=${4:-}
chains=16

# INPUTS
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$stitch_log" ] || fail "no stitch log at $stitch_log"
[ -s "$run_log" ] || fail "no simulation log at $run_log"

# EXPECTED LENGTHS
# The stitch step prints one line a chain. Every scan flop of the netlist must be on one of them.
declare -a expected
while read -r chain count; do
  expected[$chain]=$count
done < <(sed -n 's/^scan chain \([0-9]*\): \([0-9]*\) flops$/\1 \2/p' "$stitch_log")
[ ${#expected[@]} -eq $chains ] || fail "$stitch_log gives ${#expected[@]} chains, not $chains"
scan_flops=$(grep -cE '^ *sg13g2_sdf[a-z]*_[0-9]+ ' "$netlist")

# SPLICED CELLS
# A metal-only revision may splice plain flops into chains, behind a mux: 'chain flop', a line each.
if [ -n "$scan_cells" ]; then
  [ -s "$scan_cells" ] || fail "no scan cell list at $scan_cells"
  while read -r chain flop; do
    [ -n "${expected[$chain]:-}" ] || fail "$scan_cells names chain $chain"
    grep -qF " $flop " "$netlist" || fail "$flop of $scan_cells is not in $netlist"
    expected[$chain]=$((expected[$chain] + 1))
    scan_flops=$((scan_flops + 1))
  done < "$scan_cells"
fi

# RESULT
grep '^CHAIN' "$run_log"
errors=0
total=0
for ((chain = 0; chain < chains; chain++)); do
  line=$(grep "^CHAIN $chain length " "$run_log")
  [ -n "$line" ] || fail "no result for chain $chain in $run_log"
  length=$(echo "$line" | awk '{print $4}')
  if [ "${line##* }" != ok ]; then
    echo "chain $chain is broken"
    errors=$((errors + 1))
  elif [ "$length" != "${expected[$chain]}" ]; then
    echo "chain $chain shifts through $length flops, but ${expected[$chain]} were stitched"
    errors=$((errors + 1))
  fi
  total=$((total + length))
done
if [ $errors -eq 0 ] && ! grep -qx 'BENCH PASS' "$run_log"; then
  errors=1
fi
if [ $errors -eq 0 ] && [ $total -ne "$scan_flops" ]; then
  echo "the chains hold $total flops, the netlist $scan_flops"
  errors=1
fi

[ $errors -eq 0 ] || fail "faults: $errors, see $run_log"
echo "SCAN FLUSH PASS: $chains chains, $total flops, 40 ns shift"
