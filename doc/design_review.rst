..
   ----------------------------------------------------------------------------
   design_review.rst  Findings of the plan review and their coverage
   ----------------------------------------------------------------------------

==========================================
Eboli-PRACH design review
==========================================

1 Review
========

The plan was reviewed once against the requirements before any design
work, by reviewers who had no part in it. They worked concrete cases through
the plan and recomputed its budgets, and reported only faults that a failing
case shows. Twelve faults were found. Every one was accepted and the plan
was changed, and no requirement was eased. Later changes to the
architecture get the same review.

2 Findings
==========

The findings are listed below with the fix now in the specification and the
testbench run, flow stage or sign-off check that must show the fix. The
testbench runs are described in the specification (section 14).

.. table:: Findings

   === ================================== ======== ================================== ====================== ===========
   No. Failing case                       Severity Fix                                Covered by             Result
   === ================================== ======== ================================== ====================== ===========
   R1  The last forward stage and the     high     The last forward stage applies     bench tones, random    pass
       first inverse stage both multiply           K[2j] on its sum output and the
       point 2j+1, so K[2j] is never               first inverse stage K[2j+1], from
       applied and every bin is wrong.             one kernel word per pair.
   R2  The prefix was removed ahead of    medium   The chain filters the continuous   model float check,     pass
       the filters, so about 14 of 139             stream, and the window is marked   bench b2b_short
       short samples mixed in                      at its output after the group
       neighbouring data.                          delay.
   R3  Back-to-back long occasions with   high     A capture region is busy from its  bench stall, b2b_short pass
       bin_ready low for 100 us overwrite          first write until its load ends,
       antenna 1 before its load.                  and an occasion that finds it busy
                                                   is dropped whole with CAP_OVERRUN.
   R4  A core soft reset clears one FIFO  high     Each FIFO is reset as a unit by a  bench resets           pass
       pointer and not the other, so bins          four-phase handshake, and the
       are sent twice or overwritten.              running side discards to a
                                                   boundary.
   R5  A kernel access during a core      high     Such an access completes at once   bench apb              pass
       reset waits for an acknowledge              with apb_slverr, and the pclk
       that never comes and hangs the              toggles are held clear.
       bus.
   R6  Stopping core_clk for 10 us loses  high     FIFO words carry antenna,          bench stop             pass
       about 67 samples and shifts the             repetition and a first bit,
       framing of every later occasion.            iq_slot restarts the timing, and
                                                   an overflow drops the occasion
                                                   with SMP_OVERRUN.
   R7  Shifted soft-reset bits clear the  medium   test_mode holds every synchronizer scan shift simulation  pass, see 3
       synchronizers on the chains during          and release flop out of reset at
       shift.                                      its clear input and its output.
   R8  Eight cells per core stage leave   high     At most six cells per stage and    placement timing at ss met, 3
       no time for wires at the slow               multipliers in four stages.        within 5% of the
       corner.                                                                        period, sign-off
                                                                                      timing
   R9  A crossing bounded by the capture  medium   Every crossing is bounded by the   timing of every        met, 3
       period lets a reader see a Gray             smaller of its two periods.        set_max_delay path in
       pointer two steps ahead.                                                       both modes
   R10 BUTTERFLIES 1 takes about 25,200   medium   BUTTERFLIES stays 2, and an        first synthesis cell   pass, 3
       cycles against the 15,000-cycle             off-estimate synthesis corrects    count, bench workload
       limit.                                      the planned size instead.          and short figures
   R11 addr1[8:7] lie on the bottom edge  medium   Every pin edge is listed, every    floorplan picture,     see 3
       and met1 to met4 are blocked over           SRAM pin is registered at its      SRAM paths in
       the macro, so nets must go round            edge, and a route round a macro    placement timing
       it.                                         gets its own cycle.
   R12 Block straps on met5 collide with  medium   The grid ends at met4, whose       floorplan grid check,  see 3
       the chip's straps over the block.           straps are the supply pins, and    sign-off routing and
                                                   the IR analysis feeds them where   IR
                                                   the chip's met5 crosses.
   === ================================== ======== ================================== ====================== ===========

3 Results
=========

The bench results are from the signoff bench run on commit 57c21f9, in which
all twelve runs pass. The other results are listed below, with the run
that gave them (runs/README.rst).

.. table:: Results of the flow runs

   ===== ==================================================================
   No.   Result
   ===== ==================================================================
   R2    The model's float check passes at -27.7 dB full-band error (bound
         -25 dB) and -37.4 dB inner-band error (bound -35 dB), and fails
         with a negated kernel point or a window one sample late.
   R7    The scan shift simulation passes on P10's stitched netlist, all
         16 chains and 14,724 flops, with rst_n high and with rst_n low.
         Both soft-reset flops sit on chain 15 and shift ones through
         without clearing any synchronizer. On P19's final netlist the
         same simulation passes again (make signoff's own checks).
   R8    After the tree and repair of P10 every core path meets setup at
         ss (+0.154 ns, estimated wires, 5% derate, 0.36 ns uncertainty).
         Sign-off timing on P19's extracted layout misses setup in func
         at ss by 3.258 ns on 51 of 33,174 endpoints (worst
         u_fft_engine.dp_even to work3_p0_din[15]); every other group,
         mode and corner meets, and hold meets everywhere. P19's routing
         is unfinished (12,726 router violations after its ECO), so this
         is not yet a judgement of the stage depth.
   R9    Every crossing carries a set_max_delay of the smaller period; the
         worst such path has 2.667 ns of slack at ss in P10 after the tree.
         The sign-off crossings check passes on P6's stitched database and
         on P19's final netlist (9 of 9), with every crossing listed by
         scheme.
   R10   The first synthesis has 72,236 cells at BUTTERFLIES 2; the
         transform takes 13,472 and 2,948 cycles against 15,000 and 3,500.
   R11   Every SRAM pin is registered at the macro in the RTL. No SRAM path
         is among the failing paths of P10's placement, and none fails
         after its tree. On P19's routed layout the worst setup path does
         not touch an SRAM, but SRAM outputs drive more than their view
         allows at tt and ff (worst u_work_0.u_macro/dout1[28], 351.9 fF
         against 27.56 fF at tt): a miss, listed under electrical.
   R12   The grid ends at met4 and the floorplan's power-grid check
         passes. The IR check's feed points are the chip's strap crossings
         (1,961 points in P19's run: 994 for vccd1, 967 for vssd1).
         Sign-off's static IR check passes on P19's final layout (2 of
         2), with 5 mW per SRAM.
   ===== ==================================================================

4 Second review
===============

A second reading of the plan found five more cases, each of which held for
the plan. The design answers them as listed below. Each is covered by the
bench run named.

.. table:: Second review

   ===== ============================================= =========================================== =============
   No.   Case                                          Answer in the design                        Covered by
   ===== ============================================= =========================================== =============
   S1    A slot strobe inside an occasion longer       A strobe at a multiple of SLOT_LEN          formats
         than a slot restarted it, so no long          continues the open occasion; only an
         occasion at 1.25 kHz was ever received.       unexpected strobe restarts it.
   S2    An asynchronous clear from one FIFO side      The pointers have no reset. A side leaving  resets (with
         reached the running side at any phase and     reset clears its pointer on its own clock   its two
         could mix two words.                          once the partner has acknowledged, and      sweeps), unit
                                                       drops its request one edge later, so the    bench of the
                                                       partner sees a pointer change only while    FIFO (every
                                                       closed (specification, section 7.4).        phase)
   S3    The window delayed by the group delay D       The window opens without D; the sequence    model float
         took taps from after the preamble.            is advanced by D = 10.5 R - 0.5 samples.    check
   S4    An ENABLE change while smp_clk is stopped     ENABLE crosses as a level; a new enable is  apb, stop
         could hang the APB bus or be lost.            held back until the disable was echoed.
   S5    The interlock freed a capture region when     A region stays busy until the last read of  stall
         its load started, so a new occasion could     its load has returned.
         overwrite unread samples.
   ===== ============================================= =========================================== =============


5 Review of the write stage
===========================

The two-stage working-bank write, the early read address and the per-bank
register copies of the capture and kernel banks changed the architecture
after RTL freeze. Before their RTL was written, the changed sections of the
specification and the requirements were given to a reviewer who had no
part in them. The reviewer worked each pass boundary of M 2048 and M 512 by
script, ran the testbench on three trial versions of the engine and an
engine-only simulation against the model, and found the ten faults below.
Their results come from the bench on commit a58a5d9 and the flow run P21.

.. table:: Write stage review

   ===== ====================================== ======== ==================================== =================== =============
   No.   Failing case                           Severity Fix                                  Covered by          Result
   ===== ====================================== ======== ==================================== =================== =============
   W1    The proposed 13-cycle drain rested on  low      The pass gap stays at 11 and 14. The engine_gap,         pass, figures
         a wrong reason: the flags are taken at          drain is set by the flags at c11 and workload, short     unchanged
         c11, before either write stage, so no           by the write multiplexer's settings
         gap has to change.                              (section 8).
   W2    A pass gap one cycle short (10) lost   medium   A run whose engine's last group      engine_gap (fails   fails with a
         the last group's flags and gave 357 of          alone sets the next shift, for N 839 at gap 10)          gap of 10,
         2,048 points wrong, yet passed every            and N 139.                                               passes at 11
         bench run.
   W3    Port 1 address pins lie 320 to 483 um  medium   Each bank's read address and select  bench, P21 placed   bench pass
         from the channel, behind the slot               are formed a cycle early into a      and routed timing
         select in one cycle.                            channel register.
   W4    Nothing held the new channel register  medium   The flow places each channel         P21 placement       208 placed
         beside the engine, so the route round           register at the bank's edge that
         the macro could fall back into the              faces the channel.
         multiplexer's cycle.
   W5    Synthesis merged copies with equal D   medium   Each copy is written in an always    synthesis counts,   every pin on
         inputs (four capture din0 registers             block with keep.                     floorplan check     its own flop
         were one flop).
   W6    The capture registers named for copies medium   The copied registers are named, and  short, tones,       pass
         were wires, and a registered copy of a          each copy loads its source's next    random, formats
         wire lags one cycle.                            value.
   W7    No case met a repetition-sum read with medium   A run of back-to-back short          b2b_reps (fails     pass
         a load on capture port 1.                       occasions with two repetitions and a without the port 1
                                                         swept stall.                         check)
   W8    The kernel crossing listed the old     low      The crossing lists the per-bank      crossings           11 of 11 on
         destination names.                              names.                                                   the
                                                                                                                  synthesized
                                                                                                                  netlist
   W9    Section 8 and 9.4 figures were not     low      Moot with W1: the old figures stand. bench figures       unchanged
         updated for 13 cycles.
   W10   A reset during a kernel write could    low      Only chip select and write enable of none at RTL         open: no
         write a different kernel word, since            the kernel write registers are                           structural
         address and data were cleared.                  reset.                                                   check
   ===== ====================================== ======== ==================================== =================== =============
