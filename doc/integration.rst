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
with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Its die is 3,520.84
by 2,355.52 um, with a core of 3,500.60 by 2,333.76 um sized for 46%
utilization from the first full netlist. These are the floorplan's figures before sign-off and will
change only if the cell area measured at RTL freeze moves the outline. The
hand-off comprises the GDS, the LEF abstract, Liberty, the scan-inserted
netlist, SPEF and the constraints of both modes.

The ports, registers and their protocols are specified in the interface
document, and the clocks, resets, floorplan and scan in the block
specification. This note gives what the chip must provide and respect.

2 Pins
======

Each pin lies on the edge that faces the logic behind it. The table below
gives the edges, with positions from the core's origin, which is 10.12 um
and 10.88 um inside the die's south-west corner.

.. table:: Pin edges

   ================== ============================ ========= ===============================
   Edge               Place (um)                   Layer     Pins
   ================== ============================ ========= ===============================
   west               within 80 of mid-height      met3      smp_clk, iq_data[31:0], iq_ant,
                                                             iq_valid, iq_slot
   east               within 80 of mid-height      met3      fh_clk, bin_data[31:0],
                                                             bin_tag[11:0], bin_valid,
                                                             bin_ready
   south              x 1,370 to 2,815             met2      pclk, apb_*
   south              x 200 to 1,100               met2      test_mode, scan_en,
                                                             scan_in[15:0], scan_out[15:0]
   south-west corner  x 10 to 60, south edge       met2      core_clk, rst_n
   ================== ============================ ========= ===============================

Signals use met1 to met4 only inside the block, so the chip may route over
it on met5 only.

3 Supply
========

3.1 Supply pins
---------------

The block has two supply nets, ``vccd1`` and ``vssd1``. Its pins are the
met4 vertical straps of its grid, 1.60 um wide, with each net repeated every
54.28 um across the block. The straps stop short of the SRAMs, whose rings
are fed from the rows above and below. The block draws nothing on met5.

3.2 Chip straps over the block
------------------------------

The chip is expected to run horizontal met5 straps of each net across the
block every 100 um, with ``vccd1`` centred at y = 25 + 100k um and
``vssd1`` at y = 75 + 100k um from the die's origin (k = 0, 1, 2 and so
on), and to drop a via stack onto every met4 strap of the same net that it
crosses. The block's static IR analysis feeds the grid at exactly these
crossings and assumes they sit at the supply voltage. A wider pitch, or
straps that miss part of the block, invalidates that analysis.

The block's limit is a static drop of 3% of the supply per rail, counting
5 mW for each SRAM, measured from those crossings. The chip's own drop to
the crossings adds to it and must be budgeted at chip level.

4 Clocks
========

Each clock has its own tree inside the block. The chip balances its own
registers on each interface against the insertion delays below, which are
targets at the slow corner.

.. table:: Clock insertion

   ========= ========== =========== ============ ==========================
   Clock     Frequency  Insertion   Skew window  Balance against
   ========= ========== =========== ============ ==========================
   core_clk  83.33 MHz  4.0 ns      0.6 ns       neighbours on the same
                                                 generator
   smp_clk   61.44 MHz  3.0 ns      0.5 ns       digital front end
   fh_clk    50 MHz     3.0 ns      0.5 ns       fronthaul framer
   pclk      25 MHz     3.0 ns      0.5 ns       APB interconnect
   ========= ========== =========== ============ ==========================

The port budgets in the interface document count from the mean clock
arrival at the block's registers, which is the pin edge plus the insertion
delay. A chip register whose clock arrives at the same moment therefore
sees exactly those budgets (for example 7.3 ns for the ``iq_*`` inputs).
The four clocks are asynchronous to each other, and the block synchronizes
each crossing itself. In shift mode all four clock pins are driven at 25 MHz.

5 Reset and clock rules
=======================

5.1 Reset
---------

``rst_n`` is asynchronous and active low. It needs no synchronizer outside
the block, because each domain releases it through its own. It must stay
low for at least 80 ns. After ``rst_n`` rises the APB slave is ready from
the third ``pclk`` edge, and the core and fronthaul domains follow within a
few cycles of their clocks. No clock has to run while ``rst_n`` is low.

5.2 Firmware
------------

Firmware must follow these rules:

- Wait until STATUS.CORE_IN_RESET reads 0 before it uses the kernel window.
  Earlier accesses complete at once with ``apb_slverr``.
- Write the configuration registers only while CTRL.ENABLE is 0, and only
  once SMP_PENDING and BUSY read 0. Writes while ENABLE is 1 are refused.
- After clearing ENABLE in the middle of an occasion, set and clear
  CTRL.CORE_RESET before reconfiguring, because the partial occasion keeps
  BUSY at 1.
- Write the kernel only while no transform runs, that is while ENABLE is 0
  and BUSY reads 0.
- Hold CTRL.CORE_RESET or CTRL.FH_RESET for at least 80 ns, which two
  successive APB writes always do.
- Clear the STATUS overrun bits by writing 1 to them.

5.3 Stopping clocks
-------------------

``pclk`` must run whenever the block is in use, and no APB access ever
waits for another clock except a kernel access, which waits for
``core_clk``.

.. table:: Clock stops

   ========= ======================================================================
   Clock     Rule
   ========= ======================================================================
   core_clk  The block gates it at its root between occasions, so the generator
             can keep it running. If the generator stops it during an occasion
             for more than about 1.5 us, that occasion is dropped with
             STATUS.SMP_OVERRUN. A kernel access waits until it runs again.
   smp_clk   May stop whenever the receive chain is off. Nothing else waits for
             it, and an ENABLE change is taken when it returns (SMP_PENDING).
   fh_clk    May stop. Bins wait, and occasions that then find no free capture
             region are dropped with STATUS.CAP_OVERRUN. A fronthaul reset
             taken meanwhile completes when the clock returns.
   ========= ======================================================================

A clock must restart without a short first pulse. The block's own root
gate stops and restarts the core clock within four cycles and never
truncates a pulse.

6 Scan
======

The block has 12 scan chains of mux-D flops, each inside one clock domain
and holding at most 1,200 flops. The final chain lengths come from the
scan-inserted netlist. The chains and their clocks are below.

.. table:: Scan chains

   ======== ========== ===========
   Chains   Domain     Clock
   ======== ========== ===========
   0 to 6   core       core_clk
   7 to 9   sample     smp_clk
   10       fronthaul  fh_clk
   11       register   pclk
   ======== ========== ===========

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

Shift mode needs ``test_mode`` and ``scan_en`` at 1 and all clocks at
25 MHz. ``test_mode`` holds the resets off, whatever the soft-reset flops
shift, and ``scan_en`` opens the root clock gate. The scan pins have 4.0 ns
input and output budgets on their chain's clock. In functional mode
``test_mode`` and ``scan_en`` must be tied to 0. The SRAMs are not on the
chains and have no built-in test.
