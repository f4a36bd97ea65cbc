#!/bin/bash
# ----------------------------------------------------------------------------
# clock_stop_sim.sh  Root clock gate stop and restart check
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

NETLIST=${NETLIST:-build/flow/synth/eboli_prach.v}
OUT=${OUT:-build/checks/clock_stop}
CELLS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$OUT"

# Probed flops, found by instance name
flop() {
    grep -oE '^ *sky130_fd_sc_hd__[a-z]*df[a-z0-9_]* +\\([^ ]*\.)?'"$1"'\$[^ ]*' "$NETLIST" \
        | awk '{print $2}' | head -1
}
kernel=$(flop kern_wait)
sample=$(flop core_clk_req)
release=$(flop "u_clock_reset\\.(cap|eng|out)_release")
enable=$(flop "u_clock_reset\\.gate_enable")
if [ -z "$kernel" ] || [ -z "$sample" ] || [ -z "$release" ] || [ -z "$enable" ]; then
    echo "clock stop: FAIL, request, release or enable flop not found in $NETLIST"
    exit 1
fi
echo "clock stop: flops $kernel $sample $release $enable"
cat > "$OUT/clock_stop_probes.vh" <<PROBES
assign kernel_request_q = dut.$kernel .Q;
assign sample_request_q = dut.$sample .Q;
assign release_q        = dut.$release .Q;
assign enable_d         = dut.$enable .D;
PROBES

# The cell models need FUNCTIONAL, and UNIT_DELAY gives every flop 1 ns of
# clock-to-output so that the gated clock never races its data.
chains=$(sed -n 's/^ *output *\[\([0-9]*\):0\] *scan_out;.*/\1/p' "$NETLIST" | head -1)
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s clock_stop_tb -I "$OUT" \
    -Pclock_stop_tb.SCAN_CHAINS=$((chains + 1)) -o "$OUT/clock_stop.vvp" \
    "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" tb/sram_model.v \
    "$NETLIST" tb/clock_stop_tb.v

vvp -n "$OUT/clock_stop.vvp" "$@" | tee "$OUT/clock_stop.log"
grep -q "^clock stop: pass" "$OUT/clock_stop.log"
