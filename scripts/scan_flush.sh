#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/scan_flush.sh NETLIST STITCH_LOG WORK_DIR"
netlist=$1
stitch_log=$2
work=$3
chains=16
start=$(date +%s)

# INPUTS AND TOOLS
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$stitch_log" ] || fail "no stitch log at $stitch_log"
for tool in verilator yosys; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PDK_ROOT:=/opt/pdk}"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -s "$liberty" ] || fail "no cell library at $liberty"
rm -rf "$work"
mkdir -p "$work"

# EXPECTED LENGTHS
# The stitch step prints one line a chain. Every scan flop of the netlist must be on one of them.
declare -a expected
while read -r chain count; do
  expected[$chain]=$count
done < <(sed -n 's/^scan chain \([0-9]*\): \([0-9]*\) flops$/\1 \2/p' "$stitch_log")
[ ${#expected[@]} -eq $chains ] || fail "$stitch_log gives ${#expected[@]} chains, not $chains"
scan_flops=$(grep -cE '^ *sg13g2_sdf[a-z]*_[0-9]+ ' "$netlist")

# CELL MODELS
# The kit's own cell models lose bits behind a clock tree, so the cells are built from their Liberty
# functions. Those leave out the clock gate, which has a model of its own in tb/.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models not written, see $work/cells.log"

# MACRO MODELS
macros=()
for name in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+ ' "$netlist" | sort -u); do
  [ -s "$sram_models/$name.v" ] || fail "no model for $name"
  macros+=("$sram_models/$name.v")
done
macros+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# BUILD AND RUN
# Registers start from random values, so the zero fill has to clear every flop.
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
  --x-assign unique --x-initial unique --top-module scan_shift_tb --Mdir "$work/obj" -o sim \
  "$work/cells.v" tb/clock_gate_cell.v "${macros[@]}" "$netlist" tb/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || {
  grep -m 20 '%Error' "$work/build.log"
  fail "testbench not built, see $work/build.log"
}
"$work/obj/sim" +seed=1 +verilator+rand+reset+2 +verilator+seed+1 > "$work/run.log" 2>&1
grep '^CHAIN' "$work/run.log"

# RESULT
errors=0
total=0
for ((chain = 0; chain < chains; chain++)); do
  line=$(grep "^CHAIN $chain length " "$work/run.log")
  [ -n "$line" ] || fail "no result for chain $chain in $work/run.log"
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
if [ $errors -eq 0 ] && ! grep -qx 'BENCH PASS' "$work/run.log"; then
  errors=1
fi
if [ $errors -eq 0 ] && [ $total -ne "$scan_flops" ]; then
  echo "the chains hold $total flops, the netlist $scan_flops"
  errors=1
fi

seconds=$(($(date +%s) - start))
[ $errors -eq 0 ] || fail "faults: $errors, see $work/run.log ($seconds s)"
echo "SCAN FLUSH PASS: $chains chains, $total flops, 40 ns shift ($seconds s)"
