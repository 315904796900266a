#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/xprop.sh WORK_FOLDER RTL_FILE..." >&2
  exit 2
fi
work=$1
shift
here=$(dirname "$0")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# COMPILE
if ! iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" \
    "$here/clock_gate_cells.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$@" "$here/xprop_tb.sv" > "$work/compile.log" 2>&1; then
  grep -E "error|sorry" "$work/compile.log" | grep -v "constant selects" | head -20 || head -20 "$work/compile.log"
  echo "FAIL: Icarus Verilog cannot compile the RTL (see $work/compile.log)"
  exit 1
fi

# SIMULATE
timeout 900 vvp -n "$work/xprop.vvp" "+cycles=${XPROP_CYCLES:-40000}" > "$work/simulation.log" 2>&1 || true
grep "^XPROP" "$work/simulation.log" || true
echo "RTL assertions failed $(grep -c "^ERROR:" "$work/simulation.log" || true) times (see $work/simulation.log)"
if ! grep -qx "XPROP PASS" "$work/simulation.log"; then
  echo "FAIL: a control output is unknown after reset, or the run did not finish (see $work/simulation.log)"
  exit 1
fi
