..
   ----------------------------------------------------------------------------
   interface.rst  Eboli-PRACH ports, registers and protocols
   ----------------------------------------------------------------------------

==========================================
Eboli-PRACH interface
==========================================

1 Design
========

Eboli-PRACH takes the interleaved samples of two receive antennas on its
west edge, computes the DFT of every PRACH preamble and sends the bins of
each antenna on its east edge in natural order. Firmware programs the block
and writes the transformed kernel through an APB4 slave on the south edge.
The four interfaces run on four asynchronous clocks (``smp_clk``,
``fh_clk``, ``pclk`` and the core clock ``core_clk``), and each interface
is timed on its clock alone.

The arithmetic that gives each bin, and the occasion timing that decides
which samples it is computed from, are in the block specification (sections
3 and 4). This document covers what is seen at the ports and registers.

2 Ports
=======

2.1 Port list
-------------

The block has the ports below. Direction is seen from the block, and each
signal is active high unless its name ends in ``_n``.

.. table:: Ports

   ============== ===== ===== ========= ================= ==========================
   Port           Dir   Width Clock     Edge              Use
   ============== ===== ===== ========= ================= ==========================
   core_clk       in    1               south-west corner core clock, 83.33 MHz
   rst_n          in    1     async     south-west corner chip reset
   smp_clk        in    1               west              sample clock, 61.44 MHz
   iq_data        in    32    smp_clk   west              I in 31:16, Q in 15:0
   iq_ant         in    1     smp_clk   west              antenna of the sample
   iq_valid       in    1     smp_clk   west              sample present
   iq_slot        in    1     smp_clk   west              slot strobe
   fh_clk         in    1               east              fronthaul clock, 50 MHz
   bin_data       out   32    fh_clk    east              bin I in 31:16, Q in 15:0
   bin_tag        out   12    fh_clk    east              bin tag (section 4.2)
   bin_valid      out   1     fh_clk    east              bin present
   bin_ready      in    1     fh_clk    east              framer accepts the bin
   pclk           in    1               south             register clock, 25 MHz
   apb_addr       in    13    pclk      south             byte address
   apb_sel        in    1     pclk      south             APB select
   apb_enable     in    1     pclk      south             APB access phase
   apb_write      in    1     pclk      south             write access
   apb_wdata      in    32    pclk      south             write data
   apb_strb       in    4     pclk      south             write byte strobes
   apb_prot       in    3     pclk      south             ignored
   apb_rdata      out   32    pclk      south             read data
   apb_ready      out   1     pclk      south             access complete
   apb_slverr     out   1     pclk      south             access refused
   test_mode      in    1     static    south             0 in functional mode
   scan_en        in    1     static    south             0 in functional mode
   scan_in        in    16    shift     south             scan chain inputs
   scan_out       out   16    shift     south             scan chain outputs
   ============== ===== ===== ========= ================= ==========================

The test ports sit on the south edge to the west of the register pins.
``scan_out`` is driven low and ``scan_in`` is not read until scan insertion,
so the RTL, the netlist and the abstract have the same pins.

2.2 Timing budgets
------------------

A port budget is the delay outside the block, counted from the mean arrival
of the port's clock at the block's registers. The block's own part of a path
is the period less the budget. The budgets below hold in functional mode at
the slow and the fast corner.

.. table:: Port budgets (ns)

   ============================== ========= ======== ========= ========= ==========
   Ports                          Clock     Period   Input min Input max Output max
   ============================== ========= ======== ========= ========= ==========
   iq_data, iq_ant, iq_valid,     smp_clk   16.276   0.5       7.3
   iq_slot
   bin_ready                      fh_clk    20.000   0.0       9.0
   bin_data, bin_tag, bin_valid   fh_clk    20.000                       8.0
   apb_* inputs                   pclk      40.000   0.0       20.0
   apb_rdata, apb_ready,          pclk      40.000                       20.0
   apb_slverr
   ============================== ========= ======== ========= ========= ==========

Every output above is driven straight from a flop, and the sample inputs
are registered at entry. The APB budgets add up to the whole
pclk period, so no combinational path may run from an ``apb_*`` input to an
``apb_*`` output. ``rst_n`` is asynchronous and is released inside the block
by one synchronizer per clock domain. ``test_mode`` and ``scan_en`` are
static in each mode (0 and 0 in functional mode, 1 and 1 in shift mode).

The scan ports carry the same budgets in both modes, each counted from the
mean arrival of its chain's clock: ``scan_in`` 0.0 ns minimum and 4.0 ns
maximum, ``scan_out`` 4.0 ns maximum (chains 0 to 6 on ``core_clk``, 7 to
13 on ``smp_clk``, 14 on ``fh_clk`` and 15 on ``pclk``). In shift mode every
clock runs at 40 ns. In functional mode ``scan_en`` holds each scan
multiplexer on its data input, so ``scan_in`` reaches no register, while
``scan_out``, which the chain's last register drives, is timed at the
functional period of its clock.

3 Sample input
==============

3.1 Transfers
-------------

A sample is transferred on a rising edge of ``smp_clk`` with ``iq_valid``
high. ``iq_data``, ``iq_ant`` and ``iq_slot`` are ignored in a cycle with
``iq_valid`` low, and ``iq_valid`` may be low in any cycle. The antennas
alternate, so every valid sample of antenna 0 (``iq_ant`` 0) is followed by
one of antenna 1 before the next of antenna 0. There is no back pressure on
this interface. The nominal rate is 30.72 Msps per antenna, which is one
valid sample in every cycle of the 61.44 MHz clock.

``iq_slot`` marks the first sample of a slot. It is sampled only with a
valid antenna-0 sample and is ignored with an antenna-1 sample.

3.2 Slot strobes and occasions
------------------------------

Each antenna counts its valid samples from the strobe that opened the
current occasion. The outcome of a strobe depends on CTRL.ENABLE, as seen in
the sample domain, and on whether an occasion is open.

.. table:: Outcome of a slot strobe

   ======== ======================== =============================================
   ENABLE   Occasion                 Outcome
   ======== ======================== =============================================
   clear    any                      Ignored. No occasion opens.
   set      none open                An occasion opens, the occasion number
                                     advances and the core clock is requested.
   set      open, antenna-0 count a  The open occasion continues.
            nonzero multiple of
            SLOT_LEN
   set      open, any other count    The open occasion is abandoned, and a new one
                                     opens with the next occasion number.
   ======== ======================== =============================================

An abandoned occasion gives no bins, and its number never appears in a tag.
An occasion closes on the sample given in the block specification (section
4.2), and a strobe after that opens a new one. Clearing ENABLE abandons an
open occasion in the same way.

4 Fronthaul output
==================

4.1 Handshake
-------------

A bin is transferred on a rising edge of ``fh_clk`` with ``bin_valid`` and
``bin_ready`` both high. Once ``bin_valid`` is high, ``bin_data``,
``bin_tag`` and ``bin_valid`` hold until the bin is transferred. The only
exception is a fronthaul reset, which clears ``bin_valid`` at once. With
``bin_ready`` held high the block can send one bin in every ``fh_clk``
cycle. ``bin_ready`` may change in any cycle, including while ``bin_valid``
is low.

4.2 Bin order and tag
---------------------

The bins of an occasion leave antenna 0 first and then antenna 1. Each
antenna block holds N bins (839 or 139) in natural order, bin 0 (the DC bin)
first. Each bin carries the tag below.

.. table:: bin_tag fields

   ====== ====== ================================================
   Bits   Field  Meaning
   ====== ====== ================================================
   11     first  1 on bin 0 of the antenna block
   10     last   1 on bin N-1 of the antenna block
   9      ant    antenna
   8:6    occ    occasion number, modulo 8
   5:0    exp    block exponent E of the antenna, 0 to 44
   ====== ====== ================================================

A bin times 2^(E + KE + 7 - log2 M) is the DFT bin when firmware has set
KSHIFT as in section 6.3. The occasion counter is cleared by ``rst_n`` and
advances when an occasion opens, so the first occasion after a chip reset
carries occ 1. Dropped and abandoned occasions leave a gap in the occasion
numbers. An antenna block without its last bin can only follow a reset
(section 9).

4.3 Back pressure
-----------------

While ``bin_ready`` is low, bins wait in the block and none is lost. The
16-entry FIFO toward the fronthaul domain fills first, then the readout
stops, and then no new transform starts because the working banks still
hold the antenna being read. Occasions that arrive meanwhile are captured
while a capture region is free, and the others are dropped whole with
STATUS.CAP_OVERRUN (section 7). A long stall therefore delays bins and drops
occasions, but never corrupts a bin.

5 Register interface
====================

5.1 APB timing
--------------

The register interface is an APB4 slave with 32-bit data. An access starts
with a setup cycle (``apb_sel`` high, ``apb_enable`` low) and completes in
the first access cycle (``apb_enable`` high) in which ``apb_ready`` is high.
The master holds address, control and write data stable until then.
``apb_rdata`` and ``apb_slverr`` are valid only in that cycle. A write takes
effect on the edge that completes it, and only the bytes with their
``apb_strb`` bit set are written. ``apb_strb`` is ignored on reads, and
``apb_prot`` is ignored. Every access covers one aligned word, so
``apb_addr[1:0]`` must be 0.

Every register access completes in its first access cycle (zero wait
states). The response is decoded in the setup cycle and driven from flops
in the access cycle. ``apb_ready`` is low outside the access phase and
while the register domain is in reset. A kernel window access is carried
to the core domain by a request and acknowledge handshake and holds
``apb_ready`` low until the core has done it (section 6.2). No access ever
waits for ``smp_clk`` or ``fh_clk``.

The register domain leaves reset on the second rising edge of ``pclk``
after ``rst_n`` rises. The setup cycle of the first access may end on the
third edge at the earliest, because an access that is already in its access
phase at the release is not seen and would never complete.

An access completes with ``apb_slverr`` high, and changes nothing, in the
cases below. A read that is refused returns 0.

.. table:: Refused accesses

   ================================== ==============================================
   Access                             Outcome
   ================================== ==============================================
   apb_addr[1:0] not 0                read 0 or write ignored, apb_slverr, no wait
   unmapped address in 0x000 to 0xFFF read 0 or write ignored, apb_slverr, no wait
   configuration register (0x010 to   write ignored, apb_slverr, no wait
   0x02C) written while CTRL.ENABLE
   is 1 (any write, whatever
   apb_strb)
   kernel window while the core       read 0 or write ignored, apb_slverr, no wait
   domain is in reset, or before its
   release has been seen in pclk
   kernel access that is open when    read 0, apb_slverr, in the cycle after the
   the core domain enters reset       reset is seen
   ================================== ==============================================

Writes to read-only registers and to read-only bits are ignored without an
error. Bits that are not listed read 0, and a write returns 0 on
``apb_rdata``.

5.2 Register map
----------------

The register map is below. Addresses are byte addresses on ``apb_addr``, and
all registers reset to 0 except ID.

.. table:: Register map

   =============== ============ ====== ===========================================
   Address         Name         Access Content
   =============== ============ ====== ===========================================
   0x000           ID           RO     0x5052_4143
   0x004           CTRL         RW     enable and soft resets
   0x008           STATUS       mixed  overruns, reset and busy states
   0x010           FORMAT       RW     preamble format and repetitions
   0x014           PHASE_STEP   RW     frequency shift per sample
   0x018           STEP         RW     Farrow step
   0x01C           START_OFFSET RW     strobe to origin
   0x020           CP_LEN       RW     origin to first output
   0x024           REP_LEN      RW     repetition length
   0x028           SLOT_LEN     RW     slot length
   0x02C           SCALE        RW     output scaling
   0x1000 - 0x1FFF KERNEL       RW     kernel word j at 0x1000 + 4j
   =============== ============ ====== ===========================================

5.3 Register fields
-------------------

CTRL holds the enable and the two soft resets.

.. table:: CTRL (0x004)

   ===== ============ ======================================================
   Bit   Field        Meaning
   ===== ============ ======================================================
   0     ENABLE       occasions may open (section 3.2)
   1     CORE_RESET   holds the core domain in reset while 1
   2     FH_RESET     holds the fronthaul domain in reset while 1
   ===== ============ ======================================================

The soft resets assert their domain's reset asynchronously for as long as
the bit is 1, and the domain is released through its own synchronizer after
the bit is cleared. ENABLE reaches the sample domain as a synchronized
level, under the rule of section 8.3.

STATUS reports events and states. The overrun bits are sticky and are
cleared by writing 1 (W1C). The other bits are read only.

.. table:: STATUS (0x008)

   ===== ============== ===== ================================================
   Bit   Field          Type  Meaning
   ===== ============== ===== ================================================
   0     SMP_OVERRUN    W1C   an occasion was dropped because the FIFO toward
                              the core was full
   1     CAP_OVERRUN    W1C   an occasion was dropped because its capture
                              region was still busy
   2     CORE_IN_RESET  RO    the core domain is in reset, or its release
                              has not yet been seen in pclk
   3     FH_IN_RESET    RO    the same for the fronthaul domain
   4     SMP_PENDING    RO    the sample domain has not yet taken the last
                              ENABLE change
   5     BUSY           RO    the core holds work (the FIFO toward the core
                              not empty, an occasion held, or a load,
                              transform or readout running until its last
                              bin has entered the FIFO toward the
                              fronthaul)
   ===== ============== ===== ================================================

The configuration registers are read by the sample and core domains as
static values. Their fields are below, and the values that give each
supported format are in the block specification (section 2).

.. table:: Configuration fields

   ============ ======= ============ ================================================
   Register     Bits    Field        Meaning
   ============ ======= ============ ================================================
   FORMAT       0       SHORT        0 for N 839 and M 2048, 1 for N 139 and M 512
   FORMAT       2:1     CIC_LOG2     log2 of the CIC ratio, 1 to 3
   FORMAT       7:4     REPS_M1      repetitions minus one, 0 to 11
   PHASE_STEP   23:0    PHASE_STEP   phase increment per sample, turns of 2^-24
   STEP         23:0    STEP         Farrow step, 22 fraction bits
   START_OFFSET 15:0    START_OFFSET samples per antenna from the opening strobe
                                     to the origin
   CP_LEN       11:0    CP_LEN       FIR samples from the origin to the first
                                     output, at least 13
   REP_LEN      11:0    REP_LEN      FIR samples per repetition
   SLOT_LEN     19:0    SLOT_LEN     samples per antenna per slot
   SCALE        1:0     OUT_SHIFT    Farrow output shift
   SCALE        13:8    KSHIFT       output alignment, signed
   ============ ======= ============ ================================================

A field value outside its stated range is not supported, and the bins it
gives are not specified.

6 Kernel window
===============

6.1 Word layout and order
-------------------------

The kernel is the M-point FFT of the padded Rader sequence, quantized to
8-bit I and Q with the exponent KE (block specification, section 3.7). The
engine reads it in its own bit-reversed order. Kq[i] is the quantized kernel
at point bitrev(i), with i reversed over log2 M bits, and word j holds the
pair Kq[2j] and Kq[2j+1] as below.

.. table:: Kernel word j

   ====== ============================
   Bits   Content
   ====== ============================
   31:24  I of Kq[2j+1]
   23:16  Q of Kq[2j+1]
   15:8   I of Kq[2j]
   7:0    Q of Kq[2j]
   ====== ============================

For M 2048 word 0 holds the kernel at points 0 and 1024, and word 1 the
points 512 and 1536. For M 512 word 0 holds points 0 and 256, and word 1
points 128 and 384. Words 0 to 1023 are used for M 2048 and words 0 to 255
for M 512. The others can be written and read back but are not used.

6.2 Access
----------

Word j is at byte address 0x1000 + 4j. Firmware sees the window as plain
memory that reads back what was written, with byte strobes. Inside the
block word j is stored in ``u_kern_0`` (j even) or ``u_kern_1`` (j odd) at
address j >> 1, so the two butterflies of an engine cycle always read
different banks. Firmware does not need this mapping.

A kernel access raises a request toggle in pclk. The core side takes it
through a two-flop synchronizer, wakes the gated core clock if it is stopped,
performs the SRAM access on port 0 of the kernel bank and returns an
acknowledge toggle, which pclk takes through its own synchronizer before it
raises ``apb_ready``. While the request is open the pclk flops hold the
address, the data and the strobes. The core side needs two synchronizer
cycles, four pipeline cycles for the SRAM access and, if the gate is
closed, up to four cycles to restart the clock. With the two pclk
synchronizer cycles and the response flop, an access takes about eight
pclk cycles from its setup cycle (estimate). It must complete within 12
pclk cycles while ``core_clk`` runs at its functional period, and it waits
for as long as ``core_clk`` is stopped at its source. A kernel write
returns 0 on ``apb_rdata``.

6.3 Scaling
-----------

The bins are aligned by ``sh = E + KSHIFT``. Firmware sets
KSHIFT = KE + 7 - log2 M, so that a bin times 2^(E + KE + 7 - log2 M) is the
DFT bin. A KE that keeps abs(I) and abs(Q) of all kernel points below 127.5
avoids saturation of the kernel. The test kernels use KE 0 for N 839 and
KE -2 for N 139, so KSHIFT is -4 for both.

7 Status and overruns
=====================

An occasion is dropped whole, never corrupted. The two causes below set a
sticky STATUS bit. In both cases the occasion number had already advanced
when the occasion opened, so the tags show the gap.

.. table:: Overrun causes

   ============== =================================== ===============================
   Bit            Cause                               Outcome
   ============== =================================== ===============================
   SMP_OVERRUN    the FIFO toward the core is full    the sample side drops the rest
                  when a word is due                  of the occasion, and the core
                                                      discards the partial occasion
                                                      at the next first word
   CAP_OVERRUN    the first word of an occasion       the capture unit drops every
                  arrives while the next capture      word of the occasion, for both
                  region of either antenna is busy    antennas
   ============== =================================== ===============================

Each bit is set once for each dropped occasion and stays set until firmware
writes 1 to it. An event and a write of 1 in the same pclk cycle leave the
bit set. A region is busy from its first write until the last read of its
load. A long occasion uses the whole capture of each antenna, and short
occasions rotate through four regions per antenna.

8 Configuration rules
=====================

8.1 Programming sequence
------------------------

After a chip reset the configuration fields are 0 and ENABLE is clear.
Firmware then programs the block in this order:

#. Wait until STATUS.CORE_IN_RESET reads 0.
#. Write the kernel words of the format.
#. Write FORMAT, PHASE_STEP, STEP, START_OFFSET, CP_LEN, REP_LEN, SLOT_LEN
   and SCALE.
#. Write CTRL with ENABLE 1.

To change the format, firmware clears ENABLE, waits until SMP_PENDING and
BUSY both read 0, and repeats steps 2 to 4. An occasion that was abandoned
part way stays in the capture as a partial occasion, which keeps BUSY at 1
until the next occasion's first word or a core reset discards it. Firmware
that clears ENABLE during an occasion therefore sets and clears
CTRL.CORE_RESET before it writes the new configuration. The kernel memory
is not cleared by any reset, so a kernel written once stays valid across
core resets.

8.2 Supported values
--------------------

The block gives the bins of the block specification only for the
configurations below. The table lists each bound with its reason.

.. table:: Configuration bounds

   ============ ======================================= ====================================================
   Field        Bound                                   Reason
   ============ ======================================= ====================================================
   CIC_LOG2     1 to 3                                  the FIR schedule needs a CIC ratio of at least 2
   REPS_M1      0 to 11                                 1 to 12 repetitions; sums saturate at 16 bits
   STEP         at least 2^22 (a step of 1.0)           the Farrow forms at most one output per FIR sample
   REP_LEN      at least floor((N - 1) STEP / 2^22) + 1 one repetition must hold its N outputs
   CP_LEN       at least 13                             below it the first outputs reach FIR samples formed
                                                        before the origin, which the model does not define
   SLOT_LEN     nonzero if an occasion spans slots      strobes at its multiples continue an occasion
   ============ ======================================= ====================================================

The antennas must alternate on the sample interface (section 3.1).

8.3 ENABLE crossing
-------------------

ENABLE reaches the sample domain through a two-flop synchronizer, and the
sample domain echoes the level it has taken. A rising ENABLE is passed on
only after the echo of the previous falling edge has been seen, so a
disable is never lost while ``smp_clk`` is stopped. SMP_PENDING is 1 while
the echo differs from the level passed to the sample domain, or while that
level differs from CTRL.ENABLE (for example while a rising ENABLE is held
back). CTRL.ENABLE always reads back the value written.

9 Resets and clocks at the ports
================================

No port accepts a transfer while the logic behind it is in reset. The
table below gives what each reset does at the ports.

.. table:: Port behaviour under reset

   ================= ================================== ==================================
   Reset             During the reset                   After the release
   ================= ================================== ==================================
   rst_n             Every domain is in reset,          Registers hold their reset values
                     bin_valid is low and no APB        and ENABLE is clear.
                     access completes.
   CTRL.CORE_RESET   iq_* are taken, but the sample     The core starts empty. The next
                     side drops the words of every      bins form a whole antenna block
                     occasion while the FIFO is         with a first marker.
                     closed. The kernel window is
                     refused and registers work.
   CTRL.FH_RESET     bin_valid is low and registers     Output resumes at the start of an
                     work.                              antenna block, with a first
                                                        marker.
   ================= ================================== ==================================

A core reset abandons the occasions held in the core and the antenna being
transformed or read out. The bins of that antenna that had already entered
the FIFO toward the fronthaul are discarded, except up to four that the
fronthaul side takes before it sees the reset (block specification,
section 7.4). A fronthaul reset discards the
bins in that FIFO, and the output unit drops the rest of the antenna that
it is reading out. The sample domain is reset only by ``rst_n``.

The minimum length of each reset and the release timing are in the block
specification (sections 7.1 and 7.2). An access in the first pclk cycle
after a release sees STATUS as it then stands, and a kernel access is
refused until STATUS.CORE_IN_RESET reads 0.

``smp_clk`` may stop whenever the receive chain is off, and a stop blocks
no other interface. The sample chain is defined per valid sample, so an
occasion that is open when ``smp_clk`` stops goes on with the samples that
arrive when it returns. A slot strobe after the restart that does not fall
on a multiple of SLOT_LEN restarts the occasion (section 3.2).

``core_clk`` is gated inside the block between occasions, and that gating
is not visible at the ports. If ``core_clk`` is stopped at its source
during an occasion, the FIFO toward the core holds about 1.5 us of words,
and a longer stop drops the open occasion with SMP_OVERRUN. Transforms and
readout resume where they stopped when the clock returns.

10 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, any order gives the same
result.

.. table:: Requests on one address or resource

   ============================== ===================================================
   Case                           Outcome
   ============================== ===================================================
   register access while the      Completes at once, because the registers are
   core or fronthaul domain is    pclk flops.
   in reset
   kernel access while the core   Completes at once with apb_slverr and read data 0.
   domain is in reset
   kernel access just after a     Refused as above until CORE_IN_RESET reads 0, then
   core release                   served normally.
   kernel access while the core   apb_ready stays low while the gate restarts the
   clock is gated                 clock (at most four core cycles) and the access is
                                  done.
   kernel access while core_clk   apb_ready stays low until core_clk runs again.
   is stopped at its source
   register access while smp_clk  Completes at once. No access waits for smp_clk or
   or fh_clk is stopped           fh_clk.
   kernel read while a transform  Order free. Both reads return the stored word.
   reads the kernel
   kernel write while a transform The write is done at once and the transform uses
   reads the kernel               the new word from that cycle. A read of the same
                                  word in the same cycle is undefined, and the bins
                                  of that antenna are not specified.
   configuration write while      Ignored, with apb_slverr.
   CTRL.ENABLE is 1
   configuration write with       Accepted. Bins of an occasion that is still in the
   ENABLE 0 but SMP_PENDING or    sample chain or the core are not specified. Every
   BUSY still 1                   occasion that opens afterwards is correct.
   overrun event and a write of   The bit stays set.
   1 to its bit in one cycle
   capture and load on one        The capture's access goes first and the load
   capture bank port              waits a cycle. A read and a write of one address
                                  in one cycle are never issued.
   next occasion while its        The new occasion is dropped whole and CAP_OVERRUN
   capture region is busy         is set.
   back-to-back occasions with    Each is captured into its region and transformed
   free regions                   in order, provided that no strobe comes before
                                  the previous occasion's close (section 3.2).
   sample FIFO full               The rest of the occasion is dropped and
                                  SMP_OVERRUN is set.
   fronthaul FIFO full            The readout waits and nothing is lost.
   bin_ready low                  Bins wait (section 4.3). Occasions that find no
                                  free region are dropped with CAP_OVERRUN.
   ENABLE written while smp_clk   CTRL.ENABLE reads the new value and SMP_PENDING
   is stopped                     is 1. The sample domain takes the change when the
                                  clock returns, and a disable is never skipped.
   slot strobe at a nonzero       The open occasion continues.
   multiple of SLOT_LEN
   any other strobe while an      The open occasion is abandoned and a new one
   occasion is open               opens.
   CORE_RESET and FH_RESET        Order free. Each domain is released through its
   together                       own synchronizer, and both FIFO handshakes
                                  complete.
   core reset and an overrun      The register domain takes no overrun event while
   toggle cleared by it           CORE_IN_RESET is 1, so STATUS is not changed.
   ============================== ===================================================
