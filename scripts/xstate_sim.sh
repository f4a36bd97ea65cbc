#!/bin/bash
# ----------------------------------------------------------------------------
# xstate_sim.sh  Four-state reset check of a netlist
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

NETLIST=${NETLIST:-build/flow/synth/eboli_prach.v}
OUT=${OUT:-build/checks/xstate}
CELLS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$OUT"

# The cell models need FUNCTIONAL, and UNIT_DELAY gives every flop 1 ns of
# clock-to-output so that the gated clock never races its data.
chains=$(sed -n 's/^ *output *\[\([0-9]*\):0\] *scan_out;.*/\1/p' "$NETLIST" | head -1)
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xstate_tb \
    -Pxstate_tb.SCAN_CHAINS=$((chains + 1)) -o "$OUT/xstate.vvp" \
    "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" tb/sram_model.v \
    "$NETLIST" tb/xstate_tb.v

vvp -n "$OUT/xstate.vvp" "$@" | tee "$OUT/xstate.log"
grep -q "^xstate: pass" "$OUT/xstate.log"
