..
   ----------------------------------------------------------------------------
   integration.rst  Notes for placing Eboli-PRACH in the chip
   ----------------------------------------------------------------------------

==========================================
Eboli-PRACH integration notes
==========================================

1 Block
=======

Eboli-PRACH is one flat hard block, top module ``eboli_prach``, in sky130hd
with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and a core clock of
83.33 MHz. The block is not signed off. Its latest sign-off, run P46 on
the RTL of commit aee4c64, left one check open (electrical), and section
9 lists what is open. The figures below are P46's unless a run is named.
The hand-off views were written from P46's final database by ``make
views``. They are the GDS,
the LEF abstract, Liberty at ss, tt and ff, the final and scan-inserted
netlists, SPEF at the maximum, minimum and nominal RC corners and the
constraints of the functional and shift modes, and the Liberty views are
checked against flat timing (section 7).

The SRAM has a typical Liberty view only, so every figure below that
crosses an SRAM is marked as an estimate. The ports, registers and
protocols are specified in the interface document (Eboli-PRACH interface).
The clocks, resets, floorplan and scan are in the block specification
(Eboli-PRACH PRACH receive front end). The runs named here are recorded in
Eboli-PRACH implementation runs.

2 Outline and pins
==================

2.1 Outline
-----------

The die is 3,520.84 by 2,355.52 um (8,293,409 um2). It holds a core of
3,500.60 by 2,333.76 um whose south-west corner lies at (10.12, 10.88) um
in the die. The outline was frozen at RTL freeze, and the die area is one of
the block's locked goals. Utilization was 46% at placement
(P18) and is 49.0% on the final database, which adds the clock trees,
repair buffers, hold buffers, port buffers and the antenna diodes. The SRAM positions are given in
the block specification, section 11.2.

Signals and clocks are routed on met1 to met4. The block draws nothing on
met5, so the chip may route over it on met5 only.

2.2 Pins
--------

Each interface has its pins on the edge that faces its logic. The table
below gives the pin places from the core's origin, as the floorplan
constrains them. Pins on the west and east edges are on met3, and pins on
the south edge on met2.

.. table:: Pin places

   ================== ================================ ===============================
   Edge               Place (um)                       Pins
   ================== ================================ ===============================
   west               y 1,086.88 to 1,246.88,          smp_clk, iq_data[31:0], iq_ant,
                      within 80 of mid-height          iq_valid, iq_slot
   east               y 1,086.88 to 1,246.88           fh_clk, bin_data[31:0],
                                                       bin_tag[11:0], bin_valid,
                                                       bin_ready
   south              x 1,370 to 2,815                 pclk, apb_*
   south              x 200 to 1,100                   test_mode, scan_en,
                                                       scan_in[15:0], scan_out[15:0]
   south-west corner  x 10 to 60 on the south edge     core_clk, rst_n
   ================== ================================ ===============================

The constraints assume a ``sky130_fd_sc_hd__buf_4`` driving each input and
a load of 10 fF on each output.

3 Supply
========

3.1 Supply pins
---------------

The block has two supply nets, ``vccd1`` and ``vssd1``. The grid ends at
met4 and uses met1 rails along the rows and vertical met4 straps, which are
the block's supply pins. The straps are 1.60 um wide and repeat every
54.28 um for each net, at the places below (from the die's origin).

.. table:: Met4 supply straps

   ======= ============================ ========= ===============
   Net     Strap centre x (um)          Straps    Width
   ======= ============================ ========= ===============
   vssd1   23.69 + 54.28k, k 0 to 64    65        1.60 um
   vccd1   50.83 + 54.28k, k 0 to 63    64        1.60 um
   ======= ============================ ========= ===============

The first vssd1 strap lies 13.57 um inside the core's west edge, and each
vccd1 strap half a pitch east of a vssd1 strap. The straps run the height
of the core and stop 22 um above and below and 12 um beside every SRAM.
Each SRAM ring is fed by short met4 straps that reach 20 um out from its
top and bottom edges onto the ring's verticals. On vssd1 they are 1.74 um
wide and lie on the verticals, and on vccd1 they are 0.46 um risers beside
them.

3.2 Chip straps over the block
------------------------------

The chip is expected to run horizontal met5 straps of each net across the
block every 100 um, with ``vccd1`` centred at y = 25 + 100k um and
``vssd1`` at y = 75 + 100k um from the die's origin (k = 0, 1, 2 and so
on). It must drop a via stack onto every met4 wire of the same net that a
strap crosses. The block's static IR analysis feeds the grid at these
crossings and assumes that they sit at the supply voltage. There are 961
feed points on vccd1 and 978 on vssd1, written from the floorplan of the
current grid. A wider pitch, or straps that miss part of the block,
invalidates the analysis.

3.3 IR drop
-----------

The block's limit is a static drop of 3% of the supply on each rail,
counting 5 mW for each SRAM, measured from the crossings above. The chip's
own drop to the crossings adds to it and must be budgeted at chip level.
The table gives P46's result.

.. table:: Static IR drop

   ======= ========= ===================================== =====================
   Rail    Limit     Worst drop                            Run
   ======= ========= ===================================== =====================
   vccd1   3%        31.2 mV, 1.73% (estimate)             P46 sign-off
   vssd1   3%        7.15 mV, 0.40% (estimate)             P46 sign-off
   ======= ========= ===================================== =====================

The analysis is made at the power of the workload run, which P46's power
check gave as 193.9 mW in the functional mode. The SRAMs count 5 mW each,
so both figures are estimates.

4 Clocks
========

4.1 Entry points and insertion delay
------------------------------------

Each clock enters on the edge of its interface and has its own tree. The
insertion delay is the mean latency from the clock pin to the sinks at the
slow corner, held within 0.2 ns of its target. The skew window is the
spread from the earliest to the latest sink. The table gives the
insertion and window targets, and the figures measured on P46's final
database with extracted parasitics at ss.

.. table:: Clock entry and insertion

   ========= ================= =========== ========== ========= ======== ============= ==========
   Clock     Pin               Period (ns) Shift (ns) Insertion Window   P46           P46 window
                                                                         insertion
   ========= ================= =========== ========== ========= ======== ============= ==========
   core_clk  south-west corner 12.000      40.000     4.0 ns    0.6 ns   3.902 ns      0.652 ns,
                                                                                       missed
   smp_clk   west, mid-height  16.276      40.000     3.0 ns    0.5 ns   2.996 ns      0.281 ns
   fh_clk    east, mid-height  20.000      40.000     3.0 ns    0.5 ns   2.941 ns      0.210 ns
   pclk      south             40.000      40.000     3.0 ns    0.5 ns   3.072 ns      0.308 ns
   ========= ================= =========== ========== ========= ======== ============= ==========

One target is missed, the core tree's window: 0.652 ns (3.617 to
4.269 ns over 7,706 sinks). At ff the core window is 0.220 ns. The core
sinks include the clock pins of the ten SRAMs, so the core figures are
estimates. The sign-off's port skew check of every clock passes (core_clk
0.283 ns against 0.5 ns at ss).

The core target of 4.0 ns balances the block with its neighbours on the
same clock generator. The core tree hangs from the root gate, and delay
cells between the core_clk pin and the gate aim its mean at 3.96 ns,
stopping within one clkbuf_2 (0.19 ns) of it because detailed placement
later adds 0.04 to 0.06 ns. The other trees add delay cells at their
roots to reach 3.0 ns, and a clkbuf_16 sits at a clock pin whose tree
root is more than 300 um away. After the ECO, the last repair round
trims any tree whose mean lies more than 0.1 ns off its target.

Port budgets count from the mean clock arrival at the block's registers,
which is the pin edge plus the insertion delay. A chip register whose clock
arrives at the same moment therefore sees the budgets of section 7
unchanged. The handed-off constraints refer each budget to a register clock
pin at the mean arrival of P46's layout. The four clocks are asynchronous
to each other, and the block synchronizes every crossing itself.

4.2 Root clock gate
-------------------

The core clock is gated at its root between occasions by one integrated
clock gate (``sky130_fd_sc_hd__sdlclkp_4``, instance
``u_clock_reset.u_core_clock_gate``), which is fixed beside the core_clk
pin before global placement. The gated clock drives every core register
except the gate control and the core reset synchronizer, and both ports of
the ten SRAMs. The enable register ``gate_enable`` runs on the
ungated clock, and ``scan_en`` is the gate's test enable. The block
specification, section 6.2, gives the requests that hold the clock on. The
table below gives how each property of the gate is shown.

.. table:: Root gate properties

   ============================= ================================================
   Property                      How it is shown
   ============================= ================================================
   stop and restart within four  The clock stop simulation passes on P46's final
   cycles                        netlist (limit 4 cycles), with a start 4
                                 cycles and a stop 3 cycles after each of its
                                 36 requests.
   no truncated pulse            The same simulation checks that each gated
                                 pulse has the full 6.000 ns high time of
                                 core_clk (2,149 pulses on P46). On the layout
                                 it rests on the clock gating check of the
                                 gate's GATE pin against its clock, from
                                 gate_enable: setup slack 6.030 ns and hold
                                 slack 4.780 ns at ss, 9.658 ns and 1.690 ns
                                 at ff, with the sign-off's constraints and
                                 P46's extracted parasitics (a report of that
                                 one pin at each corner, not a sign-off run).
   ============================= ================================================

The simulation uses unit delays and so has no metastability. Its start
latency of 4 cycles is exactly the limit, and a synchronizer that resolves
a cycle late would give 5 (Eboli-PRACH implementation runs, section 16).

4.3 Clock stops
---------------

``pclk`` must run whenever the block is in use. No APB access waits for
another clock except a kernel access, which waits for ``core_clk``. The
table gives what the chip may do with the other clocks.

.. table:: Clock stops

   ========= ======================================================================
   Clock     Rule
   ========= ======================================================================
   core_clk  The block gates it at its root, so the generator can keep it
             running. A stop at the source during an occasion for more than
             about 1.5 us drops that occasion with STATUS.SMP_OVERRUN. A kernel
             access waits until the clock runs again.
   smp_clk   May stop whenever the receive chain is off. Nothing else waits for
             it, and an ENABLE change is taken when it returns.
   fh_clk    May stop. Bins wait, and occasions that then find no free capture
             region are dropped with STATUS.CAP_OVERRUN.
   ========= ======================================================================

A clock must restart without a short first pulse.

5 Resets
========

``rst_n`` enters at the south-west corner beside ``core_clk``. It is
asynchronous and active low, and needs no synchronizer outside the block,
because each domain asserts it at once and releases it through its own
synchronizer. No clock has to run while ``rst_n`` is low. The register
domain also holds two soft-reset bits, CTRL.CORE_RESET and CTRL.FH_RESET.
The domain resets are below (block specification, section 7.1).

.. table:: Domain resets

   ================= ========================== ==================== ======================
   Domain            Asserted by                Synchronizer clock   Released on
   ================= ========================== ==================== ======================
   register          rst_n                      pclk                 2nd pclk edge
   sample            rst_n                      smp_clk              2nd smp_clk edge
   fronthaul         rst_n or CTRL.FH_RESET     fh_clk               2nd fh_clk edge
   core              rst_n or CTRL.CORE_RESET   core_clk, ungated,   3rd core_clk edge
                                                then one release
                                                flop per region
   ================= ========================== ==================== ======================

The release is counted from the moment all sources are inactive. A domain
whose clock is stopped stays in reset and is released once its clock
returns. The minimum lengths below are targets from the block
specification, section 7.2, and the bench tests the resets at these
lengths.

.. table:: Minimum reset lengths

   ================ ======== ===================================================
   Reset            Minimum  Reason
   ================ ======== ===================================================
   rst_n            80 ns    two pclk periods, well above the 12 ns bound on
                             the path to the synchronizers
   CTRL.CORE_RESET  80 ns    set by one APB write and cleared by a later one
   CTRL.FH_RESET    80 ns    as CTRL.CORE_RESET
   ================ ======== ===================================================

The first APB setup cycle may end no earlier than the third ``pclk`` edge
after ``rst_n`` rises. A bus master that is held in reset by the same
``rst_n`` meets this.

6 Scan
======

The block has 16 scan chains of mux-D flops with asynchronous reset. Each
chain stays inside one clock domain, so no lockup latch is needed, and no
chain ends on a synchronizer's first stage. Chains are stitched by location
after placement and start and end at the south edge. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The table gives the chains as the scan
stage of P46's layout stitched them.

.. table:: Scan chains

   ======== ========== ========== ============== ================
   Chains   Domain     Clock      Domain flops   Flops per chain
   ======== ========== ========== ============== ================
   0 to 6   core       core_clk   7,686          1,098
   7 to 13  sample     smp_clk    7,585          1,083 or 1,084
   14       fronthaul  fh_clk     75             75
   15       register   pclk       230            230
   ======== ========== ========== ============== ================

In shift mode ``test_mode`` and ``scan_en`` are 1 and all four clocks run
at 25 MHz (40 ns) from the tester. ``test_mode`` holds every reset off,
whatever the soft-reset flops shift, and ``scan_en`` opens the root clock
gate. In functional mode both pins must be tied to 0. The scan shift
simulation passes through every chain on P46's final netlist. The SRAMs
are not on the chains and have no built-in test.

7 Port budgets
==============

A port budget is the delay outside the block, counted from the mean
arrival of the port's clock at the block's registers (section 4.1). The
constraints apply the same budgets in both modes, at the functional
periods and at 40 ns in shift mode. They are targets, not measured
figures, and are given below by interface.

.. table:: Port budgets (ns)

   ============== ============================ ========= ========= ========= ========== ==========
   Interface      Ports                        Clock     Input min Input max Output min Output max
   ============== ============================ ========= ========= ========= ========== ==========
   Sample input   iq_data, iq_ant, iq_valid,   smp_clk   0.5       7.3
                  iq_slot
   Fronthaul      bin_ready                    fh_clk    0.0       9.0
   Fronthaul      bin_data, bin_tag,           fh_clk                        0.0        8.0
                  bin_valid
   Register       apb_* inputs                 pclk      0.0       20.0
   Register       apb_rdata, apb_ready,        pclk                          0.0        20.0
                  apb_slverr
   Scan           scan_in[n], scan_out[n]      chain n's 0.0       4.0       0.0        4.0
                                               clock
   ============== ============================ ========= ========= ========= ========== ==========

``test_mode`` and ``scan_en`` are static in each mode and carry no budget.
``rst_n`` is asynchronous. Inside the block its path to each synchronizer
is bounded by the mode's shortest period (12 ns in functional mode) and
has no hold check. The interface document, section 2.2, gives the reasons
behind the budgets.

The Liberty views are written from the functional constraints without the
input driving cell, the output load and the 5% derates, so the chip's own
drivers, loads and derates apply to their arcs. ``make views`` compares
each view with the block's flat timing at its corner on one port of each
kind and fails when a figure differs by more than 0.01 ns (0.2 fF for
capacitance). The table gives that comparison on P46's final views, each
corner measured in a session of its own. None of these paths crosses an
SRAM, and every figure is within the tolerance.

.. table:: Liberty views against flat timing, P46 (ns, pF)

   ============== ================ ========= ========= ========= ==========
   Port           Figure           ss        tt        ff        Largest
                                                                 difference
   ============== ================ ========= ========= ========= ==========
   iq_data[0]     setup            -2.2259   -1.3342   -0.9146   0.0000
   iq_data[0]     hold             2.5359    1.4799    1.0072    0.0000
   bin_ready      setup            2.8661    1.3445    0.8062    0.0000
   bin_ready      hold             1.1121    0.7700    0.5458    0.0000
   bin_data[0]    clock to output  5.2015    2.8179    1.8388    0.0000
   apb_addr[2]    setup            8.2816    4.2400    2.4596    0.0000
   apb_addr[2]    hold             0.3081    0.3309    0.2491    0.0000
   apb_rdata[0]   clock to output  4.6076    2.5227    1.6374    0.0000
   core_clk       capacitance      0.0125    0.0125    0.0122    0.0000
   smp_clk        capacitance      0.0039    0.0038    0.0037    0.0000
   fh_clk         capacitance      0.0042    0.0041    0.0040    0.0000
   pclk           capacitance      0.0091    0.0090    0.0090    0.0000
   ============== ================ ========= ========= ========= ==========

Every signal port has a buffer at its pin. The ECO put a buf_4 at the 22
that met logic directly on the routed database, and the clock ports lead
to their trees' root cells.

The figures are the flat timing's. A view written with the output load
in place counted the 10 fF twice in its clock-to-output tables (0.10 ns
too slow at bin_data[0] on a trial of P21's database), which is why the
load is left out.

8 Registers
===========

The register map is in the interface document, section 5.2 (Register
map), with the fields in section 5.3 and the kernel window in section 6.
The programming sequence is in section 8.1, and what each reset does at
the ports in section 9.

9 Open items
============

The block is not signed off, and the items below are open in its sign-off
configuration. Each gives its figure and the run that made it. Setup,
recovery and hold at every corner, antenna, routing, DRC, LVS, the grid,
IR drop, power and every clock's port skew pass on P46.

.. table:: Open items

   ================= ======================================================= ==============
   Item              Figure                                                  Run
   ================= ======================================================= ==============
   electrical        slew over on 14 pins at ss (worst 2.178 ns against      P46 sign-off
                     1.5), capacitance over on 1 pin at ss (202.3 fF
                     against 198.7)
   core_clk tree     window 0.652 ns against 0.6 ns at ss (mean 3.902 ns,    P46 final
                     within 0.2 ns of 4.0)                                   database
   mutants           three survivors, none visible at the ports, both bars   P46 sign-off
                     met
   ================= ======================================================= ==============
