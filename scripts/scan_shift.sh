#!/bin/bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------------

set -euo pipefail

: "${NETLIST:?NETLIST names the scan-inserted netlist}"
: "${CHAINS:?CHAINS names the chain list of the scan stage}"
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
WORK=${WORK:-build/scan_shift}

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
awk '$1 == "chain" { printf "%x\n", $5 }' "$CHAINS" > "$WORK/lengths.hex"
chain_count=$(wc -l < "$WORK/lengths.hex")
if [ "$chain_count" -eq 0 ]; then
    echo "scan shift: FAIL, no chains in $CHAINS"
    exit 1
fi

# The soft-reset flops must shift ones without resetting their neighbours
soft_resets=$(grep -E '^[0-9]+ [0-9]+ [^ ]*(core|fh)_soft_reset' "$CHAINS" || true)
if [ "$(echo "$soft_resets" | grep -c .)" -ne 2 ]; then
    echo "scan shift: FAIL, the two soft-reset flops are not both in $CHAINS"
    exit 1
fi
echo "$soft_resets" | awk '{ printf "soft reset flop %s: chain %s position %s\n", $3, $1, $2 }'

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# FUNCTIONAL selects the cell models without timing checks. UNIT_DELAY gives
# every flop and latch a 1 ns clock-to-output delay and leaves the clock
# buffers at zero, so no flop can see its neighbour's new value on the edge.
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -DCHAINS="$chain_count" \
    -s scan_shift_tb -o "$WORK/scan_shift.vvp" \
    tb/scan_shift_tb.v tb/sram_model.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$NETLIST" \
    > "$WORK/build.log" 2>&1 || { tail -20 "$WORK/build.log"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The second run holds rst_n low, which test mode must keep from every flop.
# The two runs go in parallel, one thread each.
vvp -n "$WORK/scan_shift.vvp" +lengths="$WORK/lengths.hex" > "$WORK/shift_high.log" 2>&1 &
high=$!
vvp -n "$WORK/scan_shift.vvp" +lengths="$WORK/lengths.hex" +reset_low > "$WORK/shift_low.log" 2>&1 &
low=$!
wait $high $low || true

status=0
for reset in high low; do
    echo "rst_n $reset:"
    grep -E '^scan (chain|shift)' "$WORK/shift_$reset.log" || true
    grep -q '^scan shift: pass' "$WORK/shift_$reset.log" || status=1
done

if [ $status -ne 0 ]; then
    echo "scan shift: FAIL, see $WORK/shift_high.log and $WORK/shift_low.log"
fi
exit $status
