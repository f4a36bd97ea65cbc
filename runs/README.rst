..
   ----------------------------------------------------------------------------
   README.rst  Implementation runs of Eboli-PRACH
   ----------------------------------------------------------------------------

================================
Eboli-PRACH implementation runs
================================

1 Runs
======

Every run starts from ``make ci-flow`` on the RTL of its time, with
``NUM_THREADS=6``. Timing is from the placed database with estimated wire
parasitics and ideal clocks, at ss_100C_1v60 for setup and ff_n40C_1v95 for
hold, with the SDC's derates and uncertainty. The SRAM has a typical view
only, so every figure that crosses an SRAM is an estimate. The table below
gives each run's furthest stage and its figures.

.. table:: Runs

   ==== ============= ========= ========= ========== ========== ========= ===== ============
   Run  RTL cells     Stage     WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC   Cell area
   ==== ============= ========= ========= ========== ========== ========= ===== ============
   P1   71,791        global    not run   not run    not run    not run   --    --
                      placement
   P2   72,236        placement -1.416    -15.799    +0.026     11,893    --    876,558 um2
   P3   72,281        placement -0.267    -0.703     +0.033     6,831     --    883,955 um2
   P4   73,034        placement -0.186    -0.415     +0.028     4,032     --    898,982 um2
   P5   73,034        placement -0.186    -0.415     +0.028     4,032     --    898,982 um2
   C1   73,034        tree      -0.003    -0.003     +0.045     --        --    --
   P6   73,024        scan      -0.517    -1.0       +0.040     3,976     --    901,965 um2
   C2   73,034        tree      +0.104    0.000      +0.052     --        --    --
   S1   73,024        tree      -0.565    -0.722     +0.045     47,298    --    974,357 um2
   P10  73,024        scan      -3.971    -147.4     +0.032     24,936    --    913,711 um2
   P10  73,024        tree      +0.027    0.000      +0.045     --        --    962,998 um2
   P13  73,024        scan      -1.599    -11.3      +0.046     1,234     --    911,265 um2
   P13  73,024        tree      +0.020    0.000      +0.045     --        --    960,694 um2
   P13  73,024        global    -0.248    -0.3       -0.008     95        --    --
                      route
   C3   73,024        tree      +0.020    0.000      +0.044     --        --    --
   P14  73,024        global    -0.421    -1.3       +0.034     193       --    994,103 um2
                      route
   ==== ============= ========= ========= ========== ========== ========= ===== ============

Cell area counts standard cells and taps, without the ten SRAMs
(2,845,385 um2). Overflow is the global router's estimate after five rounds,
not a routed result. DRC is counted only after detailed routing. From P6 on,
runs use 8 threads and the RTL of commit 57c21f9 (73,024 cells with the 16
scan ports). Tree rows give slack after the tree and its repair, with
propagated clocks and estimated wires; C2 is the tree stage on P4's
placement. S1's TNS is the sum over its two failing groups. Global route
rows give the first pass's overflow after 30 rounds, and P13's slack is
that of the repair before the antenna diodes, since its final report
stopped (section 17).

2 P2 results
============

P2 ran the whole flow in 34.5 minutes (synthesis 1.5, placement 33). The
table below gives the worst slack of each clock in the functional mode. Every
clock meets timing in the shift mode, where the worst setup slack is
12.629 ns (pclk) and the worst hold slack 0.167 ns (core_clk at ff).

.. table:: P2 worst slack, functional mode (ns)

   ============== ============ ============ =========== ===========
   Group          Setup ss     Setup ff     Hold ss     Hold ff
   ============== ============ ============ =========== ===========
   core_clk       -1.416       3.932        0.581       0.167
   smp_clk        0.319        7.900        0.641       0.170
   fh_clk         6.354        9.216        0.627       0.178
   pclk           12.629       17.490       0.728       0.178
   crossings      2.912        8.982        --          --
   reset release  5.931        9.482        0.134       0.026
   ============== ============ ============ =========== ===========

The worst core path runs from ``u_fft_engine.dp_inverse`` to
``u_fft_engine.u_butterfly_0.top_im[16]``, a butterfly stage that holds more
logic than the specification's six cells. Utilization after placement is
50.7%, outside the floorplan check's 46% plus or minus 4 points, because the
RTL synthesizes to 72,236 cells against the planned 40,000. The check fails
on it, as it should, until the outline or the RTL follows. The global
router's estimate puts most overflow on met1 and met2 (4,157 and 5,852)
with 22% of all tracks used, so the overflow is local and its places are in
``func.congestion.rpt``.

3 P1: repair inside global placement
====================================

P1 placed the first complete synthesis (71,791 cells, 10,603 flops, 50%
utilization at the floorplan). Timing-driven global placement ran two
rounds, and each round repairs every net at the slow corner. The first
round alone took 28 minutes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0034] Found 7656 slew violations.
   [INFO RSZ-0036] Found 412 capacitance violations.
   [INFO RSZ-0038] Inserted 5378 buffers in 6836 nets.

Most violations came from the SDC's design-wide slew limit of 0.75 ns, which
was half the cells' own limit and was meant only for the SRAM pins. The run
was stopped. The limit was set back to the cells' 1.5 ns (the SRAM pins keep
their view's 0.5 ns default), and global placement now takes one
timing-driven round at 30% overflow. P2 is the run with both changes.

.. table:: P1 against P2, first timing-driven round

   ===================== =========== ===========
   Figure                P1          P2
   ===================== =========== ===========
   Slew limit            0.75 ns     1.5 ns
   Timing-driven rounds  2           1
   First round           28 min      16 min
   ===================== =========== ===========

4 SRAM supply connection
========================

The kit's SRAM LEF closes its vccd1 ring on met3 and met4 with obstructions
at both ends, so no met4 strap can run onto the vccd1 verticals from a
channel. The vssd1 verticals are open. The grid therefore joins vssd1 with
1.74 um met4 straps laid on the pins, and vccd1 with a 0.46 um met4 riser in
the 0.76 um gap beside each vertical, jogging onto it 8 um inside the
corner. check_power_grid reports every shape of both nets connected on P2's
floorplan. The riser's spacing (0.30 um to the pin and to the obstruction)
is the layer minimum, and no DRC has been run on it yet.

5 Flow checks on planted faults
===============================

Each check of the flow was run once on a scratch copy with a planted fault,
on P2's netlist and placed database. The table below gives the fault and
the line that stopped the run.

.. table:: Planted faults

   ====================== =========================== ============================================================
   Check                  Planted fault               Result
   ====================== =========================== ============================================================
   SDC name               ``bin_ready`` misspelled    ``constraints of mode func match nothing: port 'bin_redy'``
   Unconstrained endpoint bin output delays deleted   ``There are 45 unconstrained endpoints. bin_data[0]``
   Macro legality         u_work_1 over u_work_0,     ``u_kern_1.u_macro is turned (R90)``,
                          u_kern_1 in R90             ``u_work_0.u_macro overlaps u_work_1.u_macro``
   Supply pin             one tap's VPWR cut          ``1 supply pins are unconnected, first TAP_TAPCELL_ROW_0_0/VPWR``
   Floorplan targets      u_kern_0 in R0, a buffer    ``check orientation: FAIL (1) u_kern_0 is R0, MX planned``,
                          in a halo, iq_valid moved   ``check keepouts: FAIL ... inside the halo of u_work_0.u_macro``,
                          south, bin_valid on met5    ``check pin_sides: FAIL (1) iq_valid not at mid-height ...``,
                                                      ``check layers: FAIL (1) pin bin_valid on met5``
   ====================== =========================== ============================================================

6 P3: ABC target and outline
============================

P2's failing core paths were the two butterflies (25 endpoints) and
output_unit.sum_i (5). The worst began at one flop, ``dp_inverse``, which
reached the operand selects of both butterflies through four placement
buffers (3.5 ns), and ended in 17-bit sums that ABC had mapped as ripples
of maj3 cells:

.. code-block:: text

   place7788/X (sky130_fd_sc_hd__buf_4)     62   0.230   1.058   3.353
   place7787/X (sky130_fd_sc_hd__buf_4)     57   0.206   1.193   4.546
   _086255_/X  (sky130_fd_sc_hd__maj3_1)     2   0.012   0.909   6.143
   ...
   -1.416   slack (VIOLATED)

Synthesis had given ABC the whole 12 ns period as its delay target, so a
ripple that fits 12 ns was accepted although flop delay, setup,
uncertainty and derate leave about 9.6 ns. P3 maps with a 9.0 ns target
and nothing else changed in the RTL. It also uses the outline sized from
P2's cell area (section 11.1 of the specification), so its utilization is
46%. Its worst path is still a maj3 ripple, now in the multiplier's last
adder (``u_multiplier.high_im`` to ``product_im[19]``, -0.267 ns), and the
capture unit's bank registers follow at -0.1 ns or better.

.. table:: P2 against P3

   ===================== =========== ===========
   Figure                P2          P3
   ===================== =========== ===========
   Core setup WNS (ss)   -1.416 ns   -0.267 ns
   Core setup TNS (ss)   -15.8 ns    -0.703 ns
   smp_clk setup WNS     +0.319 ns   +1.181 ns
   Utilization           50.7%       46%
   Overflow estimate     11,893      6,831
   Cells                 72,236      72,281
   ===================== =========== ===========

The RTL change that followed (commit 350ca66) gives each butterfly stage
its own copy of the pass-mode flags, registers the gated operands ahead
of the adder and moves the output selects into the multiplier. Placed on
its own, the engine went from -1.70 ns to +2.93 ns. P4 places the whole
block with it.

7 P4: butterfly fix
===================

P4 places the RTL of commit 350ca66 (pass-mode flags carried with the data,
the gated operands registered ahead of the first adder) in the outline of
commit 803d4c2, with 6 threads. The butterfly's first stage left the list
of failing paths. Four endpoints still fail, all in the multipliers' last
adders and one butterfly operand register, by 0.186 ns at most:

.. code-block:: text

   Startpoint: u_fft_engine.u_butterfly_1.u_multiplier.pair_im[2]
   Endpoint:   u_fft_engine.u_butterfly_1.u_multiplier.low_im[16]
   tns max -0.415
   wns max -0.186

This is inside the -0.6 ns allowed at placement, because the tree and
timing repair are still to come. Every other clock meets with 1.5 ns or
more, and hold meets at ff (+0.028 ns on the reset release path, before any
hold repair). The floorplan check passes on utilization (45.8%),
orientation, keep-outs, pin sides and layers, and the early sign-off on the
placed database passes lock, sdc, constrained, exceptions and the tap rule
(SIGNOFF PARTIAL, 64,137 timed endpoints). The global router's overflow
estimate fell to 4,032 (met1 and met2 mostly).

.. table:: P3 against P4

   ===================== =========== ===========
   Figure                P3          P4
   ===================== =========== ===========
   Core setup WNS (ss)   -0.267 ns   -0.186 ns
   Core setup TNS (ss)   -0.703 ns   -0.415 ns
   smp_clk setup WNS     +1.181 ns   +1.525 ns
   Cells (synthesis)     72,281      73,034
   Overflow estimate     6,831       4,032
   ===================== =========== ===========

P4's placement log was overwritten when a report target started the stage
again with another thread count; its database and reports were kept.

8 P5: the CI run from a clean clone
===================================

P5 is ``bash .ci/run`` on a fresh clone of commit a7b946d with an empty
HOME, as CI runs it, with the default 8 threads. It rebuilt everything from
committed files in about 45 minutes and ended with ``ci: 5 passed, 0 failed``:
lock, design and bench passed, mutants stayed open on its pending row (25
of 30), the model check passed, and synthesis, floorplan, placement,
reports, the floorplan check and the early sign-off passed. Its placed
figures equal P4's to the last digit, although P4 ran with 6 threads, so
P4's database is reproduced by ``make``.

9 C1: a first clock tree
========================

C1 runs ``flow/cts.tcl`` on P4's placed database: the four trees, a
clkbuf_16 at each clock port, the SDC read again with the tree built, and
setup and hold repair (hold at both corners with a 0.05 ns margin). It took
about 7 minutes. Slack comes from estimated wires. ``scripts/clock_insertion.tcl``
measured the trees one corner at a time; it exits 1 on the placed database
before the tree and with changed targets, and it also exits 1 on C1.

.. table:: C1 clock insertion at ss

   ========= ============ ======= ============ ======= ======
   Clock     Insertion    Target  Skew window  Limit   Result
   ========= ============ ======= ============ ======= ======
   core_clk  5.788 ns     4.0 ns  1.387 ns     0.6 ns  fail
   smp_clk   3.650 ns     3.0 ns  0.804 ns     0.5 ns  fail
   fh_clk    3.043 ns     3.0 ns  0.473 ns     0.5 ns  pass
   pclk      3.036 ns     3.0 ns  0.024 ns     0.5 ns  pass
   ========= ============ ======= ============ ======= ======

The core tree misses for three reasons read from its paths. The placer put
the root gate at (1504, 574) um, not at the south-west corner, so the 2 mm
port wire (0.67 pF) costs 1.6 ns even behind the port buffer. Below the
gate the builder made eight levels of clkbuf_16 (3.3 ns), so the tree alone
lands near the target. The window comes from outliers: the clock pin clk1
of u_cap_a0_1 is 0.95 ns early, and the 11 ungated synchronizer and gate
control flops are 0.44 ns late; the bulk of the sinks spreads 0.31 ns. The
fixes that follow are the root gate and its control fixed at the corner
before global placement, a shallower core tree or an own trunk, and delay
on the early SRAM pin. After repair core_clk setup is -0.003 ns at ss and
every hold check meets (worst +0.045 ns at ff); 96 hold buffers were added.

10 P6: root gate at the corner
=============================

P6 places the RTL of commit 57c21f9 (16 scan ports) with the root gate and
the eleven flops on the ungated core clock fixed beside the core_clk pin
before global placement. The placer kept them there:

.. code-block:: text

   corner u_clock_reset.u_core_clock_gate.u_cell              39.10    10.88
   corner u_clock_reset.gate_enable$_DFF_PN1_                 79.12    13.60

Core setup at ss moved from -0.186 ns (P4) to -0.476 ns, TNS -0.9 ns, with
no change to the logic, so the difference is placement noise around the
butterfly multipliers. Two faults were found on P6, each of which stopped
the run before the tree:

* 3,189 enabled flops (edfxtp) had kept their plain cell, because the
  floorplan's scan swap matched only names that begin with ``df``. The
  chain check printed ``check scan flops: FAIL ... 3189 flops have no scan
  input``. The swap now maps edfxtp to sedfxtp as well, so all 14,724 flops
  are scan flops (P7 onwards).
* The global router's estimate (3,976 overflow at 18.8% average usage) was
  local. Of its 3,667 congested cells, 3,169 had no capacity at all and lay
  inside the capture banks, and the worst 250 um squares were all in the
  capture column (x 500 to 1,250, y 500 to 1,250). The sample chain had
  been spread as far as x 1,900 um, towards the configuration registers in
  the south band, so several thousand of its nets crossed the column. A
  trial global route of C2 below (on P4) was still removing overflow after
  22 extra rounds and 15 minutes, and was stopped.

The fix is the west strip of the floorplan, enforced: every cell whose
output reaches only sample-domain flops (41,463 cells, 0.43 mm2) is held
in x 0 to 444 um by an inclusive region during global placement.

11 C2: own clock trees
======================

C2 runs the new ``flow/cts.tcl`` on P4's placed database, with the root
gate where P4 left it. The stock tree builder is replaced by a bottom-up
build (leaves of at most 32 sinks and 200 um half-perimeter, six inputs per
upper buffer), a leaf balance and delay cells for the ungated flops and at
the roots. The figures below are from the tree stage's own report at ss
with placement parasitics.

.. table:: C1 against C2 on P4

   ========= ==================== ====================
   Clock     C1 insertion, window C2 insertion, window
   ========= ==================== ====================
   core_clk  5.788, 1.387 ns      5.633, 0.501 ns
   smp_clk   3.650, 0.804 ns      3.715, 0.400 ns
   fh_clk    3.043, 0.473 ns      2.926, 0.385 ns
   pclk      3.036, 0.024 ns      2.935, 0.117 ns
   ========= ==================== ====================

Every window now meets its limit. The insertion of core_clk and smp_clk
is still high. Before the leaf balance the core tree spread from 5.53 to
6.19 ns, and its latest leaves sat at the end of branches of more than
2 mm. On P6, with the gate at the corner, the trunk alone took four
clkbuf_16 over 3,359 um, and the tree's mean was 5.49 ns before the balance.
The specification (section 6.4) explains why 4.0 ns is close to what the
floorplan allows. After repair C2 meets setup and hold everywhere (core
+0.104 ns at ss, +0.052 ns hold at ff). Two more faults came to light: the
unbuffered scan_en net (10,899 pins, held constant by case analysis and so
skipped by repair) and the shift links, which were not repaired for hold
because scan_en was held at 0. Both are now released for repair.

12 P8: detailed placement crash with the region
===============================================

P8 adds the sample region. Global placement and repair completed (design
area 46%, 1,393 repair buffers), and the detailed placer then stopped:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Signal 11 received
    2# odb::dbInst::getMaster() const in /usr/local/bin/openroad.bin
    4# dpl::PlacementDRC::checkPadding(...)

The crash is in the tool. The placement stage now removes the region after
global placement and repair, once the sample cells are in the strip, and
saves the globally placed database first.

13 S1: the first sign-off build, stopped at global route
=======================================================

S1 is ``make signoff`` on a fresh clone of commit 1503cee with
``NUM_THREADS=8``: the sample region 444 um wide, the own trees and all
stages to GDS. It ran synthesis, floorplan, placement (40 minutes), scan
stitching (127 s) and the tree stage, and was stopped in global routing.

The narrow region made the sample chain long and thin. After stitching,
setup at ss was far off, on a Farrow multiplier whose operand fans out
through five placement buffers on 0.2 to 0.3 pF wires:

.. code-block:: text

   scan placed setup WNS -7.563 ns to -7.609 ns, TNS -244.4 ns to -242.8 ns
   Startpoint: u_farrow_resampler.g_horner[0].u_multiplier.b[11]$_DFF_P_
   Endpoint:   u_farrow_resampler.g_horner[1].u_multiplier.part2[27]$_DFF_P_

The tree stage repaired most of it (setup -0.565 ns at one endpoint, hold
+0.045 ns at ff after 35 hold buffers, several on shift links). The trees
met every window, and the sample tree, now compact, met its insertion:

.. table:: S1 clock trees at ss, tree stage report

   ========= ========= ======= ====== ======
   Clock     Insertion Target  Window Limit
   ========= ========= ======= ====== ======
   core_clk  5.175 ns  4.0 ns  0.459  0.6
   smp_clk   3.012 ns  3.0 ns  0.177  0.5
   fh_clk    2.998 ns  3.0 ns  0.321  0.5
   pclk      2.906 ns  3.0 ns  0.368  0.5
   ========= ========= ======= ====== ======

Global routing did not converge. An estimate on S1's stitched database
(five rounds) gave 47,298 overflow, 32,703 of it in cells with no capacity
left, nearly all in the strip and the capture column (x 250 to 1,000 um,
y 1,000 to 2,000 um). The region packed 0.43 mm2 of logic at the placer's
density limit. The run was stopped, and P10 widens the strip to 744 um
by moving the capture column and the working cluster 300 um east.

A DRC trial on a GDS streamed from C2 (no signal routing) found two rule
classes, both now fixed in the scripts: 150 met3 pads under the minimum
area (m3.6) in the grid's own via stacks beside the SRAMs, which now get a
0.52 um met3 square, and 10 npc.2 spacings where o21ai_0 abuts and2_0,
which now get a site of padding at every legalization.

14 P10: the wider west strip
============================

P10 places commit b3f9da2: the capture column and the working cluster
300 um east of the plan's places, the sample region 744 um wide, the
grid's met3 pads and the padding for npc.2. Placement took 39 minutes,
scan stitching 179 s and the tree stage 8 minutes.

Placed setup was -3.97 ns (TNS -147 ns) on the sample chain, half of S1's,
and the tree stage repaired every path. After the tree and repair every
group meets setup at ss and hold at ff:

.. code-block:: text

   core_clk       setup         0.154      0.000      3.982      0.000
   core_clk       hold          0.351      0.000      0.045      0.000
   smp_clk        setup         0.027      0.000      8.057      0.000
   smp_clk        hold          0.219      0.000      0.086      0.000

``scripts/clock_insertion.tcl`` on the tree stage's database, one corner per
session, with placement parasitics:

.. code-block:: text

   insertion core_clk ss sinks  6856  mean  5.365 (target 4.0)  window 0.563 (limit 0.6, 5.159 to 5.722)  fail
   insertion smp_clk  ss sinks  7584  mean  2.917 (target 3.0)  window 0.263 (limit 0.5, 2.829 to 3.093)  pass
   insertion fh_clk   ss sinks    74  mean  2.976 (target 3.0)  window 0.306 (limit 0.5, 2.849 to 3.155)  pass
   insertion pclk     ss sinks   230  mean  3.024 (target 3.0)  window 0.128 (limit 0.5, 2.961 to 3.089)  pass

The scan shift simulation on P10's stitched netlist passes every chain
(``scripts/scan_shift.sh``, Icarus with the kit's cell models, about 9
minutes):

.. code-block:: text

   scan chain  7 length 1084: pass, 4337 bits
   scan chain 15 length  230: pass, 5191 bits
   scan shift: pass, 16 chains, 4336 cycles, rst_n 0
   scan shift: pass, 16 chains, 5420 cycles, rst_n 1

Every window meets at both corners. The core tree misses its insertion by
1.37 ns: the trunk from the corner takes two clkbuf_16 over 3,304 um and
the tree below its root five levels (specification, section 6.4).

The five-round overflow estimate (24,936) is half of S1's, but 20,210 of
it still lies in cells with no capacity inside the capture column, on the
FIFO storage nets (1,620 cells), the capture banks' data and address nets
(1,472) and repair nets. The global router was given smaller layer margins
(0.3, 0.25, 0.1 and 0.1) and 30 rounds.

15 P10: global routing does not converge
========================================

Global routing of P10 (layer margins 0.3, 0.25, 0.1 and 0.1, 30 rounds
after the first pass) took 29 minutes and ended with more overflow than
the five-round estimate:

.. code-block:: text

   met1           1097326        294807           26.87%             8 /  1 / 9611
   met2           1144338        348369           30.44%             2 / 12 / 14668
   met3            989123        137357           13.89%             9 /  1 / 2283
   met4            667914         59266            8.87%             1 /  4 / 910
   Total          3898701        839799           21.54%            20 / 18 / 27472
   [WARNING GRT-0115] Global routing finished with congestion.

Usage is 21.5% overall. Of the 27,472 overflow, 23,812 lies in routing
cells whose centre is inside an SRAM and 671 within 10 um of one; only
about 2,900 is in the channels. The router therefore takes nets straight
across the banks, whose obstructions cover met1 to met4, rather than round
them, and more rounds did not move them. The run was stopped before the
repair that follows routing; no detailed routing has been run.

The placement picture (``runs/placed.png``, P10 after the tree) shows
where the nets come from. Most of the core logic sits in the 200 um
engine channel between the working rows, and it reaches the capture banks
and the sample FIFO through the middle gap of the capture column, while
the south band holds almost nothing. The overflow lies in the banks on
either side of that gap.

Two placements that test the cause were started from commit 971026f in
clones of their own, each with one change: P11 spreads the capture banks
to 180 um gaps (y 60, 656, 1,252 and 1,848 um), and P12 does the same and
also lets the sample FIFO's storage flops leave the sample region, so that
only its write side crosses the column.

Both placements finished, with 7 threads each. Their five-round estimates
settle the cause:

.. table:: P10 against P11 and P12, stitched placement

   ==================== =========== =========== ===========
   Figure               P10         P11         P12
   ==================== =========== =========== ===========
   Capture gaps         60 um       180 um      180 um
   FIFO storage         in region   in region   free
   Setup WNS at ss      -3.971 ns   -4.161 ns   -1.599 ns
   Setup TNS at ss      -147.4 ns   -88.8 ns    -11.3 ns
   Overflow estimate    24,936      7,594       1,234
   ==================== =========== =========== ===========

Wider gaps cut the overflow by two thirds, and letting the 640 FIFO
storage flops sit with their read side removes most of the rest, because
only the write side then crosses the column. P12 is the placement to take
to routing next. Its changes are in the two clones only and are not yet
in the flow scripts.

16 Checks of P10 and what was not run
=====================================

The CI checks pass on P10's stitched database: the floorplan check
(utilization 46.0%, orientation, keep-outs, pin sides, layers), the scan
check (14,724 scan flops on 16 chains of at most 1,084, one domain each,
none ending on a synchronizer's first stage, every SCE on scan_en) and the
early sign-off (lock, sdc, constrained, exceptions and taps, 70,547 timed
endpoints, SIGNOFF PARTIAL). The sign-off bench, coverage and mutants ran
on commit b3f9da2 with the same RTL: bench and coverage pass, and mutants
stay at 25 of 30 (open). Structure, crossings, size, equivalence and the
RTL comparison passed on P6's stitched database (probe runs with a copy of
the configuration that pointed at that database).

``bash .ci/run`` was started on a clean clone of commit 5c15a26 with an
empty HOME. Its sign-off part passed (design, bench in 125 s and coverage
pass, mutants open on the pending row) and the model check passed; it was
stopped in synthesis to free the machine for P11 and P12. The flow part of
CI (placement, stitching, reports, checks, early sign-off) ran on the same
scripts in P10's build, as above.

Not run on any routed database: detailed routing, the ECO stage, fill and
GDS, the four-state and clock stop checks on a final netlist, and the full
``make signoff``. The flow's own GDS stream and the DRC deck were tried
once on C2's tree database with fill and no signal routing (section 13).
The four-state reset check and the clock stop check pass on the
synthesized netlist, on a tree-stage netlist of C1 and on P10's stitched
netlist (Icarus, unit delays):

.. code-block:: text

   xstate: pass
   clock stop: kern_wait    24 requests at  0.25 to 11.75 ns after core_clk rises, start 4 to 4 cycles, stop 3 to 3 cycles (limit 4)
   clock stop: core_clk_req 12 requests at  2.33 to 11.65 ns after core_clk rises, start 4 to 4 cycles, stop 3 to 3 cycles (limit 4)
   clock stop: 2144 gated pulses checked, high time 6.000 ns
   clock stop: pass

With unit delays there is no metastability, so the start latency is
exactly the limit of 4 cycles in every case; a real synchronizer that
resolves late would give 5. ``scan_out`` is unknown after reset in this
check, because the chains end on flops without reset, and it is not
counted as a control output.

17 P13: the placement fixes in the flow, first routed database
=============================================================

P13 is the flow of commit 22cf435 onwards, which takes P12's two placement
fixes into the scripts: capture banks 180 um apart and the sample FIFO's
storage free of the strip. Placement, stitching and the tree ran with 8
threads and gave the same stitched figures as P12:

.. code-block:: text

   scan placed setup WNS -1.584 ns to -1.599 ns, TNS -10.7 ns to -11.3 ns, hold WNS 0.050 ns to 0.046 ns
   Total          3369398        650529           19.31%             6 /  8 / 1234

After the tree and its repair every group meets setup at ss and hold at
ff (core_clk +0.070 ns, smp_clk +0.020 ns, hold +0.045 ns at ff). The core
tree is the one of P10, with two trunk buffers over 3,260 um.

Global routing needed three fixes before it completed. Each was a flow
error found on this run, not a design limit:

.. table:: P13 global route stops

   ================================ ================================ ============
   Tool line                        Cause and fix                    Commit
   ================================ ================================ ============
   ``GRT-0232 Routing congestion    every global_route call resets   da1f731
   too high`` in repair_design      -allow_congestion; repeated on
                                    the incremental calls
   ``DPL-0033 detailed placement    antenna diodes stood against     5c0726b
   checks failed`` (padding, 2      padded cells; legalized again
   cells)                           after the diodes
   ``STA-0562 report_worst_slack    the flag does not exist in this  115dfd5
   -corner``                        OpenROAD; figures from the STA
   ================================ ================================ ============

The last stop came after the database and guides were written, and only
the report lines changed, so the stage's key was written for the fixed
script instead of repeating 25 minutes of routing. The first pass left 95
overflow after 30 rounds, against 27,472 for P10:

.. code-block:: text

   met1           1097281        210747           19.21%             0 /  0 /  0
   met2           1144160        259518           22.68%             0 /  1 /  6
   met3            989115        134748           13.62%             2 /  0 / 85
   met4            667824         64484            9.66%             1 /  1 /  4
   Total          3898380        669497           17.17%             3 /  2 / 95

The rest lies in single routing cells at the SRAMs' pin edges (the top
edge of u_cap_a0_1 and a port 1 pin row of u_work_0), which the detailed
router can resolve. Repair on the routed estimates left setup at -0.248 ns
(two endpoints in the Farrow multiplier, smp_clk) and hold at -0.008 ns.
Antenna repair inserted 10,932 diodes over five rounds, from 1,754
violating nets to 11.

18 C3: core spokes from the root gate
=====================================

C3 rebuilt P13's trees from its stitched database with a changed core
tree, with 3 threads in a build folder of its own. Its unchanged first run
gave P13's tree figures exactly (same slack in every group), and the
insertion measure then read:

.. code-block:: text

   insertion core_clk ss sinks  6856  mean  5.230 (target 4.0)  window 0.595 (limit 0.6, 5.025 to 5.620)  fail
   insertion smp_clk  ss sinks  7584  mean  3.083 (target 3.0)  window 0.320 (limit 0.5, 2.938 to 3.258)  pass
   insertion fh_clk   ss sinks    74  mean  2.924 (target 3.0)  window 0.461 (limit 0.5, 2.829 to 3.290)  pass
   insertion pclk     ss sinks   230  mean  2.942 (target 3.0)  window 0.267 (limit 0.5, 2.803 to 3.070)  pass

The best trial, t4, read:

.. code-block:: text

   insertion core_clk ss sinks  6856  mean  3.884 (target 4.0)  window 0.544 (limit 0.6, 3.678 to 4.221)  pass
   insertion core_clk ff sinks  6856  mean  1.646 (target   -)  window 0.375 (limit 0.6, 1.452 to 1.827)  pass

A walk of a typical core sink (5.20 ns, x 3,075 um, y 1,054 um) shows
where the time goes. The port and gate take 0.37 ns and the two trunk
stages 1.49 ns. The tree root at the core's centre and the next three
levels then take 0.74, 0.70, 0.66 and 0.41 ns, because they drive nets of
0.9 to 1.7 mm half-perimeter with slow edges, and move the clock only
about 0.9 mm on. The earliest sink (x 930 um, y 1,242 um) is 2.2 mm from
the gate but is reached through the centre, 4.5 mm of routing.

The change stops the core tree one level above the leaves and groups the
32 nodes there again, six at most. A chain of clkbuf_16 at steps of at most
1,700 um runs from the gate to each group's south-west corner, and its
last buffer drives the group directly. The chains are taken eight at a
time by bearing, and a hub beside the gate drives one wire to a branch
point that lies on a shortest route to all eight. The groups are balanced
first, and the core root delay is aimed at 3.96 ns and stops within one
clkbuf_2 of it, because the specification holds the mean to 4.0 ns within
0.2 ns.

.. table:: C3 trials, placement parasitics, ss

   ===== ================================ ============= ============ ========= ======== ========
   Trial Change                           core mean     core window  core      hold ff  Clock
                                          (ns)          (ns)         setup              buffers
   ===== ================================ ============= ============ ========= ======== ========
   base  none                             5.230         0.595        +0.070    +0.045   1,453
   t1    one chain from the gate to each  4.043         0.413        +0.126    +0.038   1,523
         level-2 node, four hubs
   t2    groups of eight share a hub      4.041         0.428        +0.023    +0.042   1,492
         wire to a branch point
   t3    group buffer at the south-west   4.017         0.472        +0.032    +0.038   1,494
         corner of its loads
   t4    level-2 buffer dropped, root     3.884         0.544        +0.029    +0.044   1,462
         delay aimed at 3.96 ns
   ===== ================================ ============= ============ ========= ======== ========

smp_clk, fh_clk and pclk and the worst setup slack (+0.020 ns, smp_clk)
were the same in every trial. t4 was run a second time from its final
script and gave identical figures. Hold repair added 96 buffers in t4,
against 39 in the base. The chains add about 60 to 80 mm of met3 and met4
clock wire, which no trial routed, and the window at ss has 0.056 ns left;
its latest sink sits behind a level-1 balance clkbuf_2 with a slow input
edge.

19 P14: C3's tree on P13's placement
====================================

P14 took C3's tree (commit d840ecc) from P13's stitched database through
global routing, in a clone of its own with 8 threads. The tree stage gave
the figures of trial t4 (core_clk setup +0.029 ns, smp_clk +0.020 ns, hold
+0.044 ns at ff), with the builder's own core mean at 3.821 ns after the
root delay.

Global routing behaved as in P13. The first pass left 193 overflow, again
in single cells at the SRAM pin edges, and repair on the routed estimates
met setup (+0.003 ns) and hold (+0.051 ns). Antenna diodes and the
legalization after them took setup back to -0.421 ns (TNS -1.3 ns), with
hold at +0.034 ns and 5 nets left with antenna violations:

.. code-block:: text

   Total          3898359        675668           17.33%             2 /  3 / 193
   global route setup WNS -0.421 ns, TNS -1.3 ns, hold WNS 0.034 ns
   Design area 3839488 um2 47% utilization.

P14's detailed routing ran beside P13's with 8 threads from 19:10. It
followed P13's course (51,938 violations after the first pass, 121 after
15 iterations) and was stopped unfinished at 21:05.

20 P13: detailed routing
========================

The first detailed route of P13 stopped at once on ``DRT-0509
-bottom_routing_layer is deprecated``; the layers now come from
set_routing_layers (commit 6669d65). The second started at 17:53 with 12
threads and took 2 h 14 min for its 31 iterations. The router's own
summary of each iteration is below (DRT-0199 and DRT-0267):

.. table:: P13 detailed routing by iteration

   ========= ============ ========= ========= ============ =========
   Iteration Violations   Elapsed   Iteration Violations   Elapsed
   ========= ============ ========= ========= ============ =========
   0         62,119       9.0 min   16        68           2.8 min
   1         35,441       8.3 min   17        68           4.5 min
   2         32,931       7.7 min   18        36           0.7 min
   3         8,637        11.3 min  19        29           0.3 min
   4         2,947        5.7 min   20        26           0.7 min
   5         1,561        4.2 min   21 to 24  24 to 23     0.4 min
   6         896          2.7 min   25        23           2.2 min
   7         687          2.4 min   26, 27    22           0.2 min
   8         582          4.5 min   28        4            3.5 min
   9         509          8.8 min   29        4            0.1 min
   10        261          7.3 min   30        4            0.2 min
   11        228          5.8 min
   12        105          6.4 min
   13        97           4.5 min
   14        88           15.4 min
   15        77           13.5 min
   ========= ============ ========= ========= ============ =========

In iterations 14 and 15 one worker took the whole time (CPU time equal to
elapsed time). The four violations left are met1 shorts in one cluster of
the south band, below u_work_1:

.. code-block:: text

   violation type: Short
           srcs: net:net5024 net:_029652_
           bbox = (2753.2600, 427.8200) - (2753.4000, 427.9600) on Layer met1
   violation type: Short
           srcs: net:net5368 net:_031036_
           bbox = (2729.8000, 414.9000) - (2729.9400, 415.0400) on Layer met1

That cluster is the dense patch at the lower right of the layout picture.
The first-pass global congestion lay elsewhere, along the top edges of
u_cap_a0_1 and of the lower working row, where port 1's pins stand, so the
router cleared those. After routing, check_antennas found 143 nets over
their ratio. The stage's first antenna round put in 449 diodes and 4
jumpers and routed again in 31 iterations, from 9,987 violations to 6.
check_antennas then found 17 nets, and the second round added 263 more
diodes over five passes and was routing again (1,264 violations after its
first iteration) at 21:05, when the runs were stopped so that the session
could end. The stage wrote no database, so the ECO stage, fill and GDS have
not run. Each antenna round costs a whole detailed route here; the stage
should repair antennas with more margin at global routing, or once after
detailed routing without a second round.

21 Logic sign-off on P13's global route database
================================================

With no routed database, the netlist checks of the sign-off were run on
P13's global route database through a copy of the configuration that
points at it. The first probe stopped in every netlist check:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 14 s
           error run: yosys exited with 1: .../layout/final.v:284182: ERROR: Cannot add cell
           `\core_clk_balance_delay10504' because a signal with the same name was already created

The tree stage names each new net after its buffer, and 1,516 nets share
a name with a cell. The finish stage now renames them before the netlists
are written (commit 4c03b13). A copy of the database with the same
renaming then passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  crossings    9 of 9 items passed, 100 s
   PASS  rtl          6 of 6 items passed, 492 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  gatesim      24 of 24 items passed, 615 s

Gatesim ran every bench run on the synthesized netlist and on this one,
from random starts and from all ones. Equivalence and the RTL comparison
hold scan_en at 0 and leave the
scan_out ports out, as the configuration's scan entry states. These pass
on a database without the ECO stage's changes and without fill, so they
stand in for the final netlist only until one exists.

22 P15: larger layer margins at global routing
==============================================

P15 repeated P14's global routing with layer margins of 0.45, 0.35 and 0.15
on met1 to met3 (met4 0.1), to leave the detailed router more room. The
first pass took 16.7 minutes and ended with 1,895 overflow, against 193,
with 13% more wire:

.. code-block:: text

   met1            845476        221773           26.23%             3 /  1 / 614
   met2            950667        285590           30.04%             1 /  3 / 450
   met3            887817        155730           17.54%             3 /  1 / 626
   met4            667824         94183           14.10%             1 /  2 / 205
   Total          3351784        757276           22.59%             8 /  7 / 1895

The margins of 0.3, 0.25, 0.1 and 0.1 are kept, and the run was stopped
before its repair.

23 P16: full routing with one antenna round, cut off
====================================================

P16 ran ``make final`` on P14's global route database with commit
5dc20c1, which limits the detailed route stage to one antenna round and
extracts the ECO stage's parasitics in a session of their own. Its detailed
routing with 12 threads followed P13's course:

.. table:: P16 detailed routing by iteration

   ========= ============
   Iteration Violations
   ========= ============
   0         62,937
   1         35,991
   2         33,559
   7         974
   8         700
   9         612
   ========= ============

The machine was stopped during iteration 10, about 70 minutes into
detailed routing, and every run and build result on it was lost. No
database was written, so P16 gives no routed figures. The next run
rebuilds from a clean clone.

24 P17: make signoff from a clean clone
=======================================

P17 is ``make signoff`` in a fresh clone on a new machine, with an empty
build folder. It started from commit f3dd983, which keeps the three core
region release flops apart, and synthesis then gave 72,988 cells with the
three flops in the netlist. Placement stopped on a flow error:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_clock_reset.u_core_reset_sync.stage2$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_4) overlaps TAP_TAPCELL_ROW_0_6 (sky130_fd_sc_hd__tapvpwrvgnd_1)
   [ERROR DPL-0033] detailed placement checks failed.

The corner cells are fixed beside the core_clk pin before global
placement, and repair_design had since resized the reset synchronizer's
second stage from sdfrtp_1 to sdfrtp_4, which then covered a tap. The
placement stage now releases the corner cells for legalization and fixes
them again after it (commit 6f216b2). A trial on the stage's own database
moved that flop by 0.46 um and passed check_placement. The same clone was
brought to that commit and ``make signoff`` started again, so synthesis and
floorplan were kept and every later stage was built from the clean state.
Before detailed routing began, the clone also took commit 06fdd1b, which
leaves antenna repair after routing to the ECO stage and takes the guide
wires off the ECO's unrouted nets. Between them the two commits change only
the placement, detailed route and ECO scripts and the records.

The table below gives the stage figures up to global routing, from each
stage's log, with 8 threads.

.. table:: P17 stages to global routing

   ================ ========================================================
   Stage            Result
   ================ ========================================================
   placement        3,755,953 um2 with the SRAMs, 46%
   scan             16 chains, longest 1,084 flops; setup WNS -1.806 ns,
                    hold +0.037 ns (placement parasitics)
   tree             core root delay 3.921 ns (aim 3.96 ns); setup +0.030 ns
                    and hold +0.050 ns after repair; 47%
   global route     no overflow in the first pass; setup +0.001 ns and
                    hold +0.053 ns after repair; 12,821 antenna diodes in
                    five rounds, 18 nets left over their ratio
   ================ ========================================================

The insertion measure on the tree stage's database, with placement
parasitics, met every target:

.. code-block:: text

   insertion core_clk ss sinks  6858  mean  3.988 (target 4.0)  window 0.492 (limit 0.6, 3.758 to 4.250)  pass
   insertion smp_clk  ss sinks  7584  mean  2.997 (target 3.0)  window 0.317 (limit 0.5, 2.874 to 3.191)  pass
   insertion fh_clk   ss sinks    74  mean  3.005 (target 3.0)  window 0.334 (limit 0.5, 2.910 to 3.244)  pass
   insertion pclk     ss sinks   230  mean  3.031 (target 3.0)  window 0.110 (limit 0.5, 2.954 to 3.064)  pass

The global route stage's last line read setup WNS -1.151 ns after the
diodes. A separate session on the written database and guides, with the
same estimate from the global routes, read -0.010 ns
(u_fft_engine.u_butterfly_0.operand_re[15], core_clk), with every other
group met, so detailed routing was left to run. The difference between the
two sessions was not traced.
