..
   ----------------------------------------------------------------------------
   specification.rst  Eboli-PRACH block specification
   ----------------------------------------------------------------------------

==========================================
Eboli-PRACH PRACH receive front end
==========================================

1 Design
========

Eboli-PRACH is the PRACH receive front end of a 2T2R small-cell radio unit.
One instance takes the interleaved samples of both receive antennas, shifts
the PRACH band to DC, decimates each preamble to exactly 839 (long) or 139
(short) samples, sums repeated preambles and computes the prime-length DFT of
each antenna by Rader's method. The bins of each antenna leave on the
fronthaul interface in natural order, with a tag that carries the antenna,
the occasion number and the block exponent.

The block is one flat level, top module ``eboli_prach``, in sky130hd with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The core clock runs at
83.33 MHz (12.0 ns). Two radix-2 butterflies per cycle (``BUTTERFLIES`` 2)
keep one antenna's long transform within 15,000 core cycles.

The signal path is shown below. Each unit is one Verilog module.

.. code-block:: text

   iq_* --> iq_input --> cic_decimator --> comp_fir --> farrow_resampler
            (cordic_rotator)                                  |
                                                     smp2core_fifo
                                                              |
   capture banks <-- capture_unit <---------------------------+
        |
   permute_unit --> working banks <--> fft_engine <-- kernel banks <-- apb_regs
                         |
                    output_unit --> core2fh_fifo --> fh_stream --> bin_*

2 Supported formats
===================

The input is 30.72 Msps per antenna. The decimation is the CIC ratio R times
2 times the Farrow step, which lies between 1.83 and 1.85. The formats below
are supported, each with 1 to 12 repetitions.

.. table:: Supported preamble formats

   ========== ======= ===== ===== ========= ============= =============
   Sequence   Spacing N     M     CIC R     Farrow step   Rep. length
   ========== ======= ===== ===== ========= ============= =============
   long       1.25kHz 839   2048  8         1.830751      1536
   long       5 kHz   839   2048  2         1.830751      1536
   short      15 kHz  139   512   4         1.841727      256
   short      30 kHz  139   512   2         1.841727      256
   ========== ======= ===== ===== ========= ============= =============

The repetition length is counted in compensation-filter output samples. One
repetition holds exactly N Farrow outputs.

3 Arithmetic
============

This section defines every value bit-exactly. The reference model
(``model/``) implements exactly these rules and the RTL must match it.

3.1 Conventions
---------------

All values are two's complement integers. ``a >> k`` is an arithmetic shift
(floor division by 2^k). The rounding and saturation operators are:

.. code-block:: text

   rnd(v, k)  = v                         for k = 0
              = (v + 2^(k-1)) >> k        for k > 0
   sat(v, w)  = min(max(v, -2^(w-1)), 2^(w-1) - 1)

A complex value holds I and Q. In a 32-bit word, I is in bits 31 to 16 and Q
in bits 15 to 0. Complex products use four real products:
``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.

3.2 Frequency shift
-------------------

Each antenna has a 24-bit phase accumulator ``phase``. At the occasion origin
(section 4.2) it is cleared. For every accepted sample of the antenna, the
current ``phase`` is used and then ``phase = (phase + PHASE_STEP) mod 2^24``.

The rotation angle is ``z = phase >> 8`` (16 bits, unsigned turns of
2^-16). The CORDIC rotates ``(I, Q)`` by ``+2 pi z / 2^16``:

.. code-block:: text

   q  = ((z + 2^13) >> 14) mod 4            # nearest quadrant
   r  = z - q * 2^14, wrapped to [-2^15, 2^15), then in [-2^13, 2^13]
   (x, y) = (I, Q)        for q = 0
            (-Q, I)       for q = 1
            (-I, -Q)      for q = 2
            (Q, -I)       for q = 3         # 19-bit signed
   for i = 0 .. 13:
       a_i = floor(atan(2^-i) / (2 pi) * 2^16 + 0.5)
       if r >= 0:  x, y, r = x - (y >> i), y + (x >> i), r - a_i
       else:       x, y, r = x + (y >> i), y - (x >> i), r + a_i
   output I = x, Q = y                      # 18-bit signed, gain 1.64676

The arctangent constants are 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41,
20, 10, 5, 3 and 1. The output fits 18 bits for any 16-bit input.

3.3 CIC decimator
-----------------

Third-order CIC with ratio R = 2^CIC_LOG2 (CIC_LOG2 1 to 3), one state per
antenna. Integrators and combs are 27 bits and wrap modulo 2^27. For every
input sample ``u`` of the antenna:

.. code-block:: text

   i1 = i1 + u;  i2 = i2 + i1;  i3 = i3 + i2           # mod 2^27

When the antenna's decimation count reaches R - 1 (section 4.2), after the
update above, one output is formed from ``i3``:

.. code-block:: text

   c1 = i3 - d1;  d1 = i3
   c2 = c1 - d2;  d2 = c1
   c3 = c2 - d3;  d3 = c2                               # mod 2^27
   out = sat(rnd(c3, 3 * CIC_LOG2), 18)

The CIC filters the continuous stream. Its integrators and comb delays are
cleared only by the sample-domain reset.

3.4 Compensation FIR
--------------------

A 23-tap symmetric FIR, decimating by 2, with one delay line of 23 CIC
outputs per antenna. An output is formed at every second CIC output of the
antenna (CIC output index 1, 3, 5 and so on from the origin):

.. code-block:: text

   acc = sum over k = 0 .. 22 of h[k] * v[n - k]       # exact
   out = sat(rnd(acc, 15), 18)

``v[n]`` is the newest CIC output. The coefficients are symmetric,
``h[k] = h[22 - k]``, and sum to 32768:

.. table:: Compensation FIR coefficients

   ===== ======= ===== =======
   k     h[k]    k     h[k]
   ===== ======= ===== =======
   0     -18     6     1375
   1     0       7     172
   2     124     8     -3513
   3     4       9     -961
   4     -477    10    10701
   5     -32     11    18018
   ===== ======= ===== =======

The delay line is cleared only by the sample-domain reset.

3.5 Farrow resampler
--------------------

Cubic Lagrange interpolation in Farrow form. ``x[j]`` is the j-th FIR output
of the antenna counted from the occasion origin (j = 0 is the first). The
output k of repetition r (k = 0 .. N-1, r = 0 .. REPS-1) lies at

.. code-block:: text

   T = (CP_LEN + r * REP_LEN) * 2^22 + k * STEP      # exact integer
   n = T >> 22
   m = (T >> 6) mod 2^16                             # fraction, 16 bits

and is computed from ``x[n-1]`` to ``x[n+2]``:

.. code-block:: text

   B3 = -x[n-1] + 3 x[n] - 3 x[n+1] + x[n+2]
   B2 =  3 x[n-1] - 6 x[n] + 3 x[n+1]
   B1 = -2 x[n-1] - 3 x[n] + 6 x[n+1] - x[n+2]
   B0 =  6 x[n]
   h  = B3
   h  = ((h * m) >> 16) + B2
   h  = ((h * m) >> 16) + B1
   h  = ((h * m) >> 16) + B0
   y  = (h * 10923 + 2^15) >> 16                     # h / 6
   out = sat(rnd(y, OUT_SHIFT), 16)

``STEP`` is unsigned with 22 fraction bits and at least 1.0. ``CP_LEN`` must
be at least 13, so that ``x[n-1]`` and the FIR taps behind it are formed
after the origin.

3.6 Capture and repetition sum
------------------------------

Sample k of repetition 0 is written to capture entry k of the occasion's
region. Sample k of repetition r > 0 is added:
``x[k] = sat(x[k] + s, 16)`` for I and Q separately. After the last
repetition the region holds ``x[0 .. N-1]``.

3.7 Rader mapping
-----------------

N is prime, L = N - 1 and g is a primitive root: g = 837 (that is -2) for
N 839 and g = 2 for N 139. The DFT is

.. code-block:: text

   X[0]        = sum of x[n], n = 0 .. N-1
   X[g^(-p)]   = x[0] + c[p],    p = 0 .. L-1
   c[p]        = sum over q = 0 .. L-1 of a[q] b[(p - q) mod L]
   a[q]        = x[g^q mod N]
   b[q]        = exp(-j 2 pi g^(-q) / N)

The cyclic convolution runs as M-point FFTs (M 2048 for N 839, 512 for N
139). The load writes ``a[q]`` to working point q for q = 0 .. L-1. Points L
to M-1 are not written, and the first forward stage reads them as zero.

The kernel is ``K = FFT_M(b_pad)``, where ``b_pad[m] = b[m]`` for m = 0 ..
L-1, ``b_pad[M - L + m] = b[m]`` for m = 1 .. L-1, and 0 elsewhere. Firmware
quantizes it to ``Kq = sat(floor(K * 2^-KE + 0.5), 8)`` for I and Q, with a
kernel exponent KE of its choice, and writes it in the engine's bit-reversed
order (section 5.4).

3.8 FFT engine
--------------

The engine holds M points of 16-bit I and Q. The forward transform is
decimation in frequency with natural-order input, in log2(M) passes with
spans h = M/2, M/4, ..., 1. The inverse transform is decimation in time with
bit-reversed input, in log2(M) passes with spans 1, 2, ..., M/2. A butterfly
pairs point i (bit log2(h) of i clear) with point i + h.

Twiddles come from one table of 2048 entries, used at stride 2048/M:

.. code-block:: text

   C[k] = sat(floor(32768 cos(2 pi k / 2048) + 0.5), 16)
   S[k] = sat(floor(32768 sin(2 pi k / 2048) + 0.5), 16)
   e    = (i mod h) * (M / (2h)) * (2048 / M)      # table index
   forward twiddle  w = C[e] - j S[e]
   inverse twiddle  w = C[e] + j S[e]

Each pass has a shift s (0, 1 or 2) from block floating point (section
3.9). A forward butterfly with inputs a = x[i], b = x[i+h]:

.. code-block:: text

   sum  = a + b;   dif = a - b                          # exact
   x[i]     = sat(rnd(sum, s), 16)
   x[i+h]   = sat(rnd(dif * w, 15 + s), 16)

In the last forward pass (h = 1, point pair 2j and 2j+1) the multiplier moves
to the sum output and applies the kernel point K[2j] of the bit-reversed
kernel, with the difference output unscaled by a twiddle:

.. code-block:: text

   x[2j]    = sat(rnd(sum * Kq[2j], 7 + s), 16)
   x[2j+1]  = sat(rnd(dif, s), 16)

An inverse butterfly with inputs u = x[i], v = x[i+h]:

.. code-block:: text

   t        = v * w                                     # exact, scale 2^15
   x[i]     = sat(rnd(u * 2^15 + t, 15 + s), 16)
   x[i+h]   = sat(rnd(u * 2^15 - t, 15 + s), 16)

In the first inverse pass (h = 1) the kernel point K[2j+1] takes the place of
the twiddle on input 2j+1, at scale 2^7:

.. code-block:: text

   t        = x[2j+1] * Kq[2j+1]
   x[2j]    = sat(rnd(u * 2^7 + t, 7 + s), 16)
   x[2j+1]  = sat(rnd(u * 2^7 - t, 7 + s), 16)

Note that ``Kq * 2^8`` used as a twiddle at scale 2^15 gives exactly these
values, so the kernel multiply can share the twiddle multipliers.

3.9 Block floating point
------------------------

Every pass that writes the working points (the load and each of the 2 log2(M)
FFT passes) sets two flags over all the I and Q values it writes:

.. code-block:: text

   f13 = some value outside [-8192, 8191]
   f14 = some value outside [-16384, 16383]

The shift of the next pass is 2 if f14, else 1 if f13, else 0. The first
forward pass takes its shift from the load. The block exponent E is the sum
of the shifts of all FFT passes (0 to 44). With inputs inside the range that
the previous pass's flags allow, no butterfly output exceeds 23,170 in
magnitude before the kernel pass, so saturation acts only on the kernel
passes with an extreme kernel value.

3.10 Output
-----------

After the inverse transform, working point p holds ``cf[p]``, the convolution
c[p] at the engine's scale. With ``sh = E + KSHIFT`` (KSHIFT signed, section
5.3) the bins are:

.. code-block:: text

   align(v) = rnd(v, sh)        for sh >= 0
            = v * 2^(-sh)       for sh < 0
   bin 0    = sat(align(dc), 16)                     # dc = sum of x[0..N-1]
   bin k    = sat(cf[p(k)] + align(x[0]), 16)       # k = 1 .. N-1
   p(k)     = the p in 0 .. L-1 with g^(-p) = k mod N

For a kernel quantized with exponent KE, a bin value times 2^(E + KE +
7 - log2 M) is the DFT bin, so firmware sets KSHIFT = KE + 7 - log2(M).

4 Operation
===========

4.1 Sample stream
-----------------

Samples arrive on ``iq_data`` with ``iq_valid`` on the sample clock. The
antennas alternate: each valid sample of antenna 0 (``iq_ant`` 0) is followed
by one of antenna 1 before the next of antenna 0. ``iq_valid`` may be low in
any cycle. ``iq_slot`` is sampled with a valid antenna-0 sample and marks the
first sample of a slot.

4.2 Occasion timing
-------------------

Each antenna counts its valid samples from the occasion's opening strobe
(antenna 0 from the strobe's own sample, antenna 1 from its next sample).
With CTRL.ENABLE set in the sample domain:

- A strobe while no occasion is open opens one. The occasion number
  (3 bits) advances and the sample domain requests the core clock.
- A strobe while an occasion is open, at an antenna-0 count that is a
  nonzero multiple of SLOT_LEN, continues the occasion. Any other strobe
  restarts: the open occasion is abandoned and a new one opens.

The sample with count START_OFFSET is the origin of the antenna. At the
origin the phase accumulator is cleared and the CIC and FIR decimation counts
restart: the CIC forms an output after origin samples R-1, 2R-1 and so on,
and the FIR after every second CIC output. The Farrow outputs of section 3.5
follow. The occasion closes on antenna 1's sample with count
START_OFFSET + 2R (CP_LEN + (REPS - 1) REP_LEN + floor((N - 1) STEP / 2^22) + 3) - 1,
which completes the FIR sample x[n+2] of its last output. With ENABLE
clear, an open occasion is abandoned and no new one opens.

The first Farrow output lies CP_LEN FIR samples after the origin, without
allowance for the chain's group delay. The captured sequence is therefore
the preamble advanced by the chain's group delay D = 10.5 R - 0.5 input
samples, which appears as a known linear phase across the bins. Every tap
of every output falls inside the cyclic prefix and the sequence when 2D is
less than the prefix.

4.3 Transfers and the capture
-----------------------------

Each Farrow output enters ``smp2core_fifo`` as a word with the antenna, the
repetition, a first bit (repetition 0, k = 0) and the occasion number. If
the FIFO is full, the sample side drops the rest of the occasion and sets
the sticky status SMP_OVERRUN. The occasion number has already advanced, so
the tags show the gap.

The capture unit keeps, for each antenna, the capture region of the
occasion. A long occasion uses the whole 1,024 entries of the antenna. A
short one uses one of four regions of 256 entries, in rotation. A region is
busy from its first write until the last read of its load has completed. On
a first bit for antenna 0, an occasion whose next region is busy on either
antenna is dropped whole and sets the sticky status CAP_OVERRUN. A first bit
discards any partial occasion before that check, so the region that it held
does not count as busy.

4.4 Transform
-------------

When both antennas of an occasion are complete, the sequencer runs antenna 0
and then antenna 1. Each runs the load, the forward FFT with the kernel
multiply, the inverse FFT and the readout. The working banks hold one
antenna, so the next load starts only after the readout has read its last
point.

4.5 Readout
-----------

The output unit reads the bins in natural order, bin 0 first, and writes
them with their tags to ``core2fh_fifo``. The fronthaul stage presents them
on ``bin_data`` and ``bin_tag`` with ``bin_valid``. A bin is transferred on a
rising edge of ``fh_clk`` with ``bin_valid`` and ``bin_ready`` both high.

5 Interfaces
============

The ports, registers and tag are specified in the interface document. This
section gives the layout facts that the units share.

5.1 FIFO words
--------------

.. table:: smp2core_fifo word (41 bits)

   ====== ============ ================================
   Bits   Field        Meaning
   ====== ============ ================================
   40     first        repetition 0, sample 0
   39     ant          antenna
   38:35  rep          repetition index
   34:32  occ          occasion number
   31:0   data         I (31:16) and Q (15:0)
   ====== ============ ================================

.. table:: core2fh_fifo word (44 bits)

   ====== ============ ================================
   Bits   Field        Meaning
   ====== ============ ================================
   43:32  tag          bin tag
   31:0   data         bin I (31:16) and Q (15:0)
   ====== ============ ================================

5.2 Bin tag
-----------

.. table:: bin_tag

   ====== ============ ================================
   Bits   Field        Meaning
   ====== ============ ================================
   11     first        bin 0 of the antenna
   10     last         bin N-1 of the antenna
   9      ant          antenna
   8:6    occ          occasion number, modulo 8
   5:0    exp          block exponent E
   ====== ============ ================================

5.3 Configuration
-----------------

The configuration registers are read by the sample and core domains as
static values. Firmware writes them only while CTRL.ENABLE is clear.

The core holds its own copy of the fields that set a job's length,
addresses and end. The capture unit takes FORMAT.SHORT and REPS_M1 when
an occasion opens and keeps them until the occasion completes, and the
occasion queue carries SHORT with the occasion. The sequencer takes it
from the queue when it starts the load of antenna 0 and holds it for
both antennas' loads, transforms and readouts, and the output unit takes
SCALE when an antenna's readout starts. A configuration write while BUSY
is 1 therefore changes no occasion that is already open, and every unit
finishes the occasion it holds in that occasion's format.

5.4 Memory mapping
------------------

Working point i (11 bits for M 2048, 9 bits for M 512) is in bank
``{parity(i & 0x555), parity(i)}`` (u_work_0 to u_work_3) at address
``i >> 2``. In every pass the two butterflies of a cycle take points i, i+h,
i+c and i+h+c, where c is the span of the bit next to bit log2(h) (bit 1
when h = 1, else the next lower bit), so the four points lie in four banks.
The load writes points 2t and 2t+1 in one cycle, which also lie in different
banks.

Kernel word j (0 to 1023 for M 2048, 0 to 255 for M 512) holds Kq[2j] in
bits 15 to 0 (I in 15:8, Q in 7:0) and Kq[2j+1] in bits 31 to 16 (I in
31:24, Q in 23:16), where Kq[i] is the quantized kernel at point bitrev(i).
It is stored in u_kern_0 (j even) or u_kern_1 (j odd) at address ``j >> 1``.

Capture entry e (0 to 1023) of antenna a is in u_cap_a<a>_<e[9]> at
address ``e mod 512``. Short regions start at entries 0, 256, 512 and 768.

6 Clocks
========

6.1 Clock domains
-----------------

The block has four asynchronous clock domains. Each clock enters on the
edge of its interface and has its own tree. The targets below hold at the
slow corner. Insertion delay is the mean latency from the clock pin to the
sinks, held within 0.2 ns of its target, and the skew window is the spread
from the earliest to the latest sink.

.. table:: Clock targets

   ========= ================= ========== ======= ========= ===========
   Clock     Pin               Functional Shift   Insertion Skew window
                               period     period
   ========= ================= ========== ======= ========= ===========
   core_clk  south-west corner 12.000 ns  40 ns   4.0 ns    0.6 ns
   smp_clk   west, mid-height  16.276 ns  40 ns   3.0 ns    0.5 ns
   fh_clk    east, mid-height  20.000 ns  40 ns   3.0 ns    0.5 ns
   pclk      south             40.000 ns  40 ns   3.0 ns    0.5 ns
   ========= ================= ========== ======= ========= ===========

The core insertion delay of 4.0 ns balances the block with its neighbours on
the same clock generator. The core tree runs from the root gate at the corner
pin along a buffered trunk to the centre of the core logic and is balanced
from there. The other trees add delay at their roots to reach 3.0 ns. Port
budgets count from the mean clock arrival at the registers, so the registers
on port paths are placed where their clock arrives within 0.3 ns of that
mean.

6.2 Root clock gate
-------------------

Every core register, apart from the gate control and the core reset
synchronizer, and both ports of all ten SRAMs run on the gated core clock
``core_gclk``. It comes from one integrated clock gate
(``sky130_fd_sc_hd__sdlclkp_4``, instance ``u_core_clock_gate``) placed at
the corner pin. The gate's latch is transparent while ``core_clk`` is low,
so its enable can change only between pulses and no pulse is ever
truncated. The test enable is ``scan_en``, which holds the clock on in shift
mode.

The enable register ``gate_enable`` runs on the ungated ``core_clk``. The
core reset sets it asynchronously, and afterwards it loads on each edge the
OR of the requests below.

.. table:: Gate requests

   ===================== ======================================== ============
   Request               Raised while                             Path
   ===================== ======================================== ============
   regions in reset      any core region release flop is clear    direct
   core_clk_req          the sample domain has an occasion open,  sync_2ff
                         and for the chain's latency plus 16
                         sample cycles after it closes
   kern_wait             pclk has a kernel access open            sync_2ff
   smp2core link busy    the FIFO's sample side is closed by a    sync_2ff
                         reset handshake
   core2fh link busy     the FIFO's fronthaul side is closed      sync_2ff
   core_busy             the core holds or processes an occasion  direct
   kern_pending          the kernel port has an access in flight  direct
   core link busy        a core side of a FIFO is closed          direct
   ===================== ======================================== ============

A request from another domain passes two synchronizer flops and the enable
register, and the gate opens in the low phase that follows. The first gated
edge therefore comes at most four core cycles after the request arrives.
When all requests are low, the enable register clears on the next edge and
the gate gives no further pulse, so the clock stops at most four cycles
after the last synchronized request falls (two after a direct one).

The sample domain raises ``core_clk_req`` at the opening strobe. The first
FIFO word of an occasion comes at least CP_LEN FIR samples later, and with
CP_LEN at least 13 and the CIC ratio at least 2 that is 104 sample cycles
(1.7 us). The clock is therefore always running when the first word
arrives.

6.3 Clock domain crossings
--------------------------

Signals that cross between domains use the schemes below.

.. table:: Crossings

   ============================== ============== ============== ===========================
   Signal                         From           To             Scheme
   ============================== ============== ============== ===========================
   smp2core_fifo pointers         smp_clk        core_clk       Gray code, sync_2ff per bit
   core2fh_fifo pointers          core_clk       fh_clk         Gray code, sync_2ff per bit
   FIFO reset request and         either side    the other      four-phase handshake
   acknowledge                                                  (section 7.4)
   cfg_enable and its echo        pclk           smp_clk        level, sync_2ff both ways
   configuration fields           pclk           smp_clk,       static while used, held
                                                 core_clk       per occasion in the core
                                                                (section 5.3)
   CTRL.CORE_RESET, FH_RESET      pclk           core_clk,      asynchronous assertion,
                                                 fh_clk         reset_sync release
   overrun events                 smp_clk,       pclk           toggle, sync_2ff
                                  core_clk
   core_busy, reset states        core_clk,      pclk           level, sync_2ff
                                  fh_clk
   gate requests                  smp_clk, pclk, core_clk       level, sync_2ff
                                  fh_clk         (ungated)
   kernel request and             pclk and       the other      toggle, sync_2ff, address
   acknowledge                    core_clk                      and data held in pclk flops
   ============================== ============== ============== ===========================

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` at the
smaller of its two periods, with no hold check. The bits of a Gray pointer
therefore arrive within one launch period. A pointer steps by one code at a
time and is cleared only while its reader is closed (section 7.4), so an
open reader never sees a code more than one step from a real one. The raw
``rst_n`` is bounded at 12 ns to each synchronizer. There are no blanket
false paths.

6.4 Clock trees
---------------

The trees are built by the flow's own script rather than the stock tree
builder, whose binary trees took eight levels of clkbuf_16 below the root
gate. Each tree is built bottom up. The sinks (flop clock pins and SRAM
clock pins) are split by recursive bisection into leaves of at most 28
sinks and 150 um half-perimeter, each driven by a clkbuf_16 at its centre,
which keeps the clock-pin slew under 150 ps at the typical corner.
The leaf inputs are grouped again, six at most, until one root is left, so
every tree has four or five levels.

The core tree stops at its second level (501 leaves under 128 buffers on
P14), and those buffers are grouped again, six at most, into 32 groups.
Each group is reached from the root gate
on a shortest route by a chain of clkbuf_16 at steps of at most 1,700 um,
ending at the group's south-west corner, and the chain's last buffer
drives the group. The chains are taken eight at a time in order of bearing
from the gate. A hub buffer beside the gate drives one wire to a branch
point on a shortest route to all eight, where their chains start. The
sample, fronthaul and register trees hang from their ports, with a
clkbuf_16 at the pin when the root is more than 300 um away.

After the trees are built, the core groups are balanced first. Branches
that arrive early then get delay cells at their inputs, one level above
the leaves and then at the leaves, until every leaf lies within the skew
window less 0.1 ns of the latest one. The eleven flops on the ungated core
clock get delay cells and a clkbuf_4 on their own clock pins to meet the
core mean. Delay cells at the root bring each tree to its insertion target
where the tree alone is faster. The core is aimed at 3.96 ns and stops
within one clkbuf_2 (0.19 ns) of it, because detailed placement later adds
0.04 to 0.06 ns.

The core target of 4.0 ns is close to what the floorplan allows. The core
sinks lie 2.0 to 4.9 mm of routing from the corner pin, and a chain of
clkbuf_16 covers about 1.9 mm per nanosecond at the slow corner. A tree
balanced from the centre of the core logic sends the clock out to the
centre and back, and gave a mean of 5.23 ns on the same placement.

7 Resets
========

7.1 Structure
-------------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop ``reset_sync`` on the domain clock. The sources
are below.

.. table:: Domain resets

   ========================= =========================== ======================= ==========================
   Reset                     Asserted by                 Synchronizer clock      Released
   ========================= =========================== ======================= ==========================
   p_rst_n                   rst_n                       pclk                    2nd pclk edge
   smp_rst_n                 rst_n                       smp_clk                 2nd smp_clk edge
   fh_rst_n                  rst_n or CTRL.FH_RESET      fh_clk                  2nd fh_clk edge
   cap_rst_n, eng_rst_n,     rst_n or CTRL.CORE_RESET    core_clk (ungated),     3rd core_clk edge
   out_rst_n                                             then one release flop
                                                         per region
   ========================= =========================== ======================= ==========================

The release is counted from the moment all sources are inactive. The core
synchronizer runs on the ungated clock, so its release never waits for the
gate. It also sets the gate's enable register, so the gated clock runs
while the core is in reset and clocks the release flops. There is one
release flop for each core region (capture, engine, output), placed in that
region, so the released reset reaches every core flop within one 12 ns
cycle.

In test mode the resets are held off. ``test_mode`` forces the clear input
and the output of each reset synchronizer and release flop inactive, so
the soft-reset flops, which are on the scan chains, reset nothing while
they shift.

7.2 Minimum lengths
-------------------

Every flop that holds control state (valid bits, counters, toggles and
handshake flops) has an asynchronous clear, and no handshake has to finish
while a reset is asserted. The FIFO pointers are the exception. They hold
through a reset and are cleared by the FIFO handshake (section 7.4). A reset
therefore needs no clock edge while it is low. Its length must only carry
the assertion to each synchronizer and let the register domain see it. The
minimum lengths below follow from that and are the same for all three
resets, so one test length serves all.

.. table:: Minimum reset lengths

   ================ ============== =============================================
   Reset            Minimum        Reason
   ================ ============== =============================================
   rst_n            80 ns          two pclk periods, well above the 12 ns bound
                                   on the assertion path to the synchronizers
   CTRL.CORE_RESET  80 ns          the bit is set by one APB write and cleared
                                   by a later one, and each write takes two pclk
                                   cycles
   CTRL.FH_RESET    80 ns          as CORE_RESET
   ================ ============== =============================================

No minimum depends on ``core_clk``, ``smp_clk`` or ``fh_clk`` running. A
domain whose clock is stopped stays in reset after its sources are removed
and is released on the second edge (the third for the core) once its
clock returns.
STATUS.CORE_IN_RESET and FH_IN_RESET rise as soon as the soft-reset bit is
written and fall two pclk edges after the domain's release.

The register domain takes an access only after its release. The first
setup cycle may therefore end no earlier than the third pclk edge after
``rst_n`` rises. A bus master that is held in reset by the same ``rst_n``
meets this.

7.3 Reset of one domain
-----------------------

A reset of one domain leaves the others running. The table below gives what
each reset does, inside its domain and beyond. The sample and register
domains have no reset of their own and are reset only by ``rst_n``, with
everything else.

.. table:: Effect of each reset

   ================ ============ ==================================================
   Reset            Domain       Effect
   ================ ============ ==================================================
   rst_n            all          All registers take their reset values, the
                                 occasion counter is 0 and ENABLE is clear.
   CTRL.CORE_RESET  core         Capture state, queued occasions, load, engine,
                                 readout and kernel port are cleared. SRAM
                                 contents are kept.
   CTRL.CORE_RESET  sample       Every occasion whose words are due while the
                                 FIFO is closed is dropped, without status.
   CTRL.CORE_RESET  fronthaul    The FIFO contents are discarded. The bin in
                                 the output register is delivered, and so are
                                 up to four bins taken from the FIFO before the
                                 request is seen (section 7.4).
   CTRL.CORE_RESET  register     The kernel window is refused until
                                 CORE_IN_RESET reads 0. Registers stay usable.
   CTRL.FH_RESET    fronthaul    The output register is cleared and bin_valid
                                 is low.
   CTRL.FH_RESET    core         The output unit drops the rest of the antenna
                                 it is reading out, and every antenna whose
                                 readout starts while the FIFO is closed.
                                 Capture and transforms go on.
   ================ ============ ==================================================

The kernel memory is not cleared by any reset, so a kernel stays valid
across core resets. The occasion number belongs to the sample domain and
goes on counting across core and fronthaul resets, so the tags show each
lost occasion. A core reset also clears the core's overrun toggle. The
register domain takes no overrun event while CORE_IN_RESET is 1, so a core
reset never sets STATUS.CAP_OVERRUN.

7.4 FIFO partner reset
----------------------

Each side of an asynchronous FIFO has its own reset, and no reset of one
side clears a flop of the other. The pointers have no reset, so a reset
never changes a Gray code that the other side reads. The two sides run a
four-phase handshake instead, as follows:

#. The reset sets the side's request flop asynchronously. Its pointer holds
   its value.
#. The running side sees the request through a ``sync_2ff``, holds its own
   pointer at zero, reports itself closed (``wr_closed`` on the write side,
   ``rd_valid`` low on the read side) and raises its acknowledge.
#. After its release, the reset side clears its pointer on its own clock
   when it sees the acknowledge, and clears its request one edge later.
   The crossing bound of one launch period (section 6.3) brings every
   pointer bit to the running side no later than the request's fall.
#. The running side clears its acknowledge when it sees the request fall,
   and reopens.
#. The reset side reopens when it sees the acknowledge fall.

Because the request is set asynchronously, a reset of any length is seen.
Both sides reopen with empty pointers, so no word written before the reset
is read after it. Until the running side sees the request it goes on as
before. A running read side takes at most four words in that time (two
edges through the synchronizer, one more where the 12 ns path bound spans
an edge and one where the synchronizer resolves late). A running write
side never sees the full flag change, since the pointer it compares with
holds.

The reopening is bounded from the reset side's release, for a reset of at
least the minimum length (section 7.2) while both clocks run, so that the
running side has acknowledged before the release. The running side then
reopens within four edges of the reset side's clock and three of its own,
and the reset side within six edges of its own clock and three of the
other. Each crossing adds one more edge where its synchronizer resolves
late. At the functional periods the slowest case is a fronthaul reset of
the FIFO toward the fronthaul, at most 7 x 20 + 4 x 12 = 188 ns. While a
side is closed its partner discards to a defined boundary. The sample side
drops the rest of the occasion, and the output unit drops the rest of the
antenna.

8 Transform schedule
====================

The engine processes antenna 0 and then antenna 1 of an occasion. Each
antenna runs the load, the forward FFT with the kernel multiply in its last
pass, the inverse FFT with the kernel multiply in its first pass, and the
readout. The working banks hold one antenna, so the next load starts only
after the readout has read its last point.

The phases take the core cycles below at two butterflies per cycle. The
load writes two points per cycle, so it takes L/2 cycles. An FFT pass takes
M/4 cycles for its M/2 butterflies plus a drain of 12 cycles for the SRAM
read, the four-stage multiplier and rounding. The drain is set by the
block floating-point flags, not by the writes. The next pass reads its
shift once the flags of the previous pass's last group are in (c11), and
its datapath settings change only after that group has passed the write
multiplexer. A point written in one pass is read in the next at least 52
cycles after its write (M 512), so the two write stages of section 10.2
need no longer drain. There are log2 M passes per transform (11 or 9). The readout is limited by the
fronthaul clock at one bin per 20 ns, which is N times 20/12 core cycles.
The first row is an allowance for the sample chain's pipeline, the FIFO
crossing and the last capture write.

.. table:: Cycle budget per antenna

   ======================================= ================== ==================
   Phase                                   Long, N 839        Short, N 139
   ======================================= ================== ==================
   Chain and FIFO latency (allowance)      650                150
   Load, L/2                               419                69
   Forward FFT, log2 M (M/4 + 12)          11 x 524 = 5,764   9 x 140 = 1,260
   Inverse FFT, log2 M (M/4 + 12)          5,764              1,260
   Readout, N x 20/12                      1,399              232
   Total                                   13,996             2,971
   Limit                                   15,000             3,500
   Margin                                  1,004 (6.7%)       529 (15%)
   ======================================= ================== ==================

Antenna 1 starts its load when antenna 0's last bin enters the FIFO toward
the fronthaul, up to 16 bins (27 core cycles) before that bin leaves. Its
load, transforms and readout then take 13,346 cycles, so both antennas of a
long occasion finish about 27,320 cycles (328 us) after its last sample,
against the 360 us limit. The figure that the limit applies to is
the larger of the two antenna times, 13,996 cycles for a long occasion.

At one butterfly per cycle a pass takes M/2 + 12 cycles. The long total
then grows to 25,260 cycles and the short total to 5,275, and both antennas
of a long occasion take about 598 us, so ``BUTTERFLIES`` stays at 2.

9 Sizes and margins
===================

9.1 Memories
------------

Each memory is sized by the largest set of points that must be held at
once, and the number of macros also follows from the accesses per cycle.

.. table:: Memory sizes

   ========== ============================================ ======== ==========
   Memory     Content                                      Words    Macros
   ========== ============================================ ======== ==========
   Capture    1,024 samples per antenna, for one long      2 x 1024 4
              occasion (839 > 512) or four short regions
              of 256
   Working    2,048 points of one antenna                  2048     4
   Kernel     2,048 points at 8-bit I and Q, two points    1024     2
              per word
   ========== ============================================ ======== ==========

The working banks also need four macros for their accesses, because the
two butterflies of a cycle read four points and write four, and a macro
gives one read (port 1) and one write (port 0) per cycle. The two kernel
banks let the two butterflies of a kernel pass read words j and j+1 in one
cycle. The ten macros hold 20 KB.

9.2 FIFO depth
--------------

The sample-to-core FIFO is written at most twice per 8 sample cycles
(130 ns). At CIC ratio 2 each antenna gives one FIR sample every 8 sample
cycles, and the Farrow step of at least 1.83 allows at most one output per
FIR sample. Over a repetition the 5 kHz format gives one word per 119 ns.
The core reads one word per cycle. The entries are needed for the
following:

- The pointer round trip (about three cycles of each clock, 85 ns) holds at
  most 2 words.
- A restart of the gated clock takes at most 4 core cycles (48 ns), one
  word at most, although by section 6.2 the clock is already running when
  the first word comes.
- The rest covers a stop of ``core_clk`` at its source. The 13 free entries
  of a 16-entry FIFO hold about 1.5 us at 119 ns a word (0.85 us at the
  burst rate) before the sample side drops the occasion.

A Gray pointer needs a power of two, and 8 entries would cover only
0.6 us, so the depth is 16.

The core-to-fronthaul FIFO is written at up to one bin per core cycle and
read at one per ``fh_clk`` cycle. Its pointer round trip is about three
cycles of each clock (96 ns), which is five bins at 20 ns. The same 16
entries cover that three times over, so the readout never throttles the
fronthaul.

9.3 Multipliers
---------------

The engine has two butterflies, and each has one complex multiplier with a
17-bit data operand and a 16-bit twiddle. A multiplier forms each rail
(``ac - bd`` and ``ad + bc``) as one sum of the 16 radix-4 Booth rows of its
two real products, in four stages. The kernel multiply shares these
multipliers, because Kq times 2^8 used as a twiddle at scale 2^15 gives
exactly the kernel results (section 3.8).

In the sample chain the compensation FIR forms, at CIC ratio 2, one output
per antenna every 8 sample cycles. With the symmetric taps folded and
h[1] = h[21] = 0, each output needs 11 products for I and 11 for Q, so the
two antennas need 44 products per 8 cycles and at least 6 multipliers. The
FIR has three per rail, which form one output in four cycles. The Farrow
resampler's Horner evaluation needs three products per output for I and
three for Q (the division by 6 is a constant multiply), at most 12 per 8
cycles, so at least 2 multipliers. It has one per rail. The CORDIC needs
none.

9.4 Occasion margins
--------------------

Back-to-back long occasions (formats 0 and 3) repeat every 1 ms. From the
last sequence sample of one to the first of the next lie the guard time
and the cyclic prefix, 96.875 us + 103.125 us = 200 us. Antenna 1's capture
region is busy until its load ends, 13,969 + 419 = 14,388 cycles (172.7 us)
after the last sample. With ``bin_ready`` high the next occasion therefore
finds its region free with at least 27 us to spare (35 us with the chain's
latency allowance). A fronthaul stall longer than that drops the next
occasion whole.

A short occasion keeps the core for 5,588 cycles (67.1 us) with
``bin_ready`` high, from antenna 0's load to the end of antenna 1's
readout of its last point. This is the sustained rate. Back-to-back A1
occasions at 30 kHz (two repetitions of 33.3 us and a 4.7 us prefix, 71.4 us)
are sustained with about 4 us to spare when each strobe comes after the
previous occasion's close (section 4.2), for example with CP_LEN 35 and
START_OFFSET 0 for a strobe on each occasion's first sample. Faster
occasions queue in the four regions per antenna, and the first one that
finds its region busy is dropped whole.

10 Timing budgets
=================

10.1 Core stage
---------------

At the slow corner (ss, 1.60 V, 100 C) the library gives about 1.31 ns for a
full adder (``fa_1``) and 1.44 ns for a 4-input mux (``mux4_1``) at a
0.22 ns input slew and a light load. The table below gives the budget of a
12 ns core stage between two scan flops.

.. table:: Core stage budget

   ======================================== ========
   Item                                     ns
   ======================================== ========
   Period                                   12.00
   Clock to output, sdfrtp, 5% derate       0.87
   Setup, scan flop                         0.70
   Setup uncertainty                        0.36
   Skew and clock derate, allowance         0.50
   Left for logic and wires                 9.57
   Six cells at 1.31 ns, 5% derate          8.25
   Left for wires                           1.32
   ======================================== ========

A core stage therefore holds at most six such cell delays, which is one
16-bit carry-lookahead adder with a little logic, or one 4-input mux with a
little logic. Eight cells would need 11.0 ns and leave nothing for wires.
The sample domain has 4.3 ns more per stage and keeps the same rule.

10.2 Multipliers and SRAM paths
-------------------------------

One rail of a complex multiply sums 16 Booth rows in a carry-save tree of
six full-adder levels (16, 11, 8, 6, 4, 3 and 2 rows) and ends in a 34-bit
carry-propagate add. With the Booth selection this is about 12 ns at the
slow corner before wires, and rounding and saturation follow. Each
multiplier is therefore split over four stages, each within the six-cell
rule.

SRAM read data is valid after the falling edge, so a read has half a cycle
in the macro. SRAM inputs are driven from registers placed at the pin
edge, and SRAM outputs are registered at the pin edge. The flow places
each of these pin registers before global placement, within the distance
that the macro's output capacitance limit allows, and fixes it there. A
route around a macro, or across the die between units, gets a cycle of
its own. The SRAM has only a typical Liberty view, so its arcs carry a 10%
derate and any figure that depends on them is an estimate.

Port 0 of every working bank faces away from the engine channel. The
lower banks have it on their bottom and left edges, and the mirrored upper
banks on their top and left edges. A write therefore passes two registers.
The engine's write multiplexer selects the butterfly result or the load
value for each bank into a channel register beside the engine (c12), and
the pin register at the port 0 edge copies it one cycle later (c13), so
only a register-to-register wire goes round the macro. Chip select,
address and data take the same two stages. The flow places each channel
register at the bank's edge that faces the channel. The load's writes
take the same path, and its last write reaches its bank before the first
pass reads that address.

The read port's address pins are also spread along the macro's edges, up
to 480 um of route from the channel. Each bank's read address and select
are therefore formed one cycle ahead into a channel register and copied
into the pin register in the cycle the read is issued, so the read
latency is unchanged.

The capture unit and the kernel port drive several macros from one set of
registers. Every capture bank gets its own copy of the registers that its
pin registers are computed from (the word valid flag, the occasion state,
the write stage's valid flag, bank and address, and the request queue),
and keeps its own write data register. The FIFO word that the four banks share stays one register,
since it is the end of the sample-to-core crossing. Every kernel bank gets its own copy of the kernel port's write
registers and of the engine's kernel read address and select. Each copy
loads the same next-state value on the same edge as its source, so the
behaviour is unchanged and no net spans a column of banks. The kernel
write registers clear only their chip select and write enable at reset,
so that a reset during a kernel write can touch no word but the one
addressed.

10.3 Constraints
----------------

Setup uncertainty is 0.36 ns and hold uncertainty 0.05 ns in both modes.
Cells and nets carry 5% early and late derates. Hold is checked at the slow
and fast corners. Port budgets are in the interface document. Each timing
exception has a written reason in the constraints.

11 Floorplan
============

11.1 Outline
------------

The outline is sized from the macro area and the measured cell area. One
macro is 683.10 by 416.54 um, so the ten take 2.845 mm2. The plan estimated
40,000 cells at 0.53 mm2 after scan, clock tree and repair. The first full
netlist has 72,236 cells, and after the scan-flop swap and placement repair
its cells and taps take 0.877 mm2 (placement run P2). At 46% utilization,
counting cells, taps and macros, the core needs (2.845 + 0.877) / 0.46 =
8.09 mm2, which at aspect 1.5 is about 3,484 by 2,323 um. The floorplan
rounds it up to 7,610 sites by 858 rows (3,500.60 by 2,333.76 um), leaving
about 1% for the clock tree and timing repair, inside a 10 um margin, so the
die is 3,520.84 by 2,355.52 um. The outline is fixed at RTL freeze from the
cell area measured then.

11.2 Regions and macros
-----------------------

Data flows from west to east. The regions below are placed from the data
flow, with coordinates from the core's south-west corner.

.. table:: Regions

   ================= ======================== ============================================
   Region            Place (um)               Content
   ================= ======================== ============================================
   West strip        x 0 to 744               sample-domain logic and the sample side
                                              of smp2core_fifo
   Capture column    x 764 to 1,447,          capture banks, antenna 0 lower,
                     y 60 to 2,265            antenna 1 upper
   Working cluster   x 1,628 to 3,120,        working banks in two rows, with the
                     y 591 to 1,659           engine in the channel between them
   Kernel row        x 1,628 to 3,120,        kernel banks
                     y 1,752 to 2,169
   South band        x 1,628 to 3,120,        permute unit, sequencer, APB registers
                     y 0 to 530               and kernel port
   East strip        x 3,180 to 3,500         output unit, fronthaul side of
                                              core2fh_fifo and fh_stream
   South-west corner                          root clock gate, its control and the
                                              reset synchronizers
   ================= ======================== ============================================

The plan's west strip (x 0 to 420 um) was sized before the sample chain
was measured. It holds 41,463 cells (0.43 mm2), so the capture column and
the working cluster were moved 300 um east and the strip widened to 744 um,
where the sample logic fills about a quarter of the area. The west
strip, the output unit's place in the east strip and the corner are
enforced. Every cell whose output reaches
sample-domain flops alone is held in the strip x 0 to 744 um, above y 30 um,
by an inclusive region during global placement. Without it the placer drew much of the sample chain towards its
configuration registers in the south band, and several thousand nets then
had to cross the capture column between its banks. In the same way,
the output unit's flops and every cell whose output reaches them alone
are held in x 3,180 um to the core's east edge, 30 um from its top and
bottom. Left free, the unit's input and alignment registers followed the
permute unit's load bus west, and its rounding path then crossed 1.7 mm
of the die to the bin registers in one cycle (Eboli-PRACH implementation
runs, section 32). With the unit in the strip, only its ports cross the
die: the load bus and the engine's read data and exponent into it, and
the read request and index back to the engine. The root gate
and the eleven flops on the ungated core clock are fixed beside the
core_clk pin before global placement. The other regions follow from the
macros and the pins.

The storage flops of smp2core_fifo are clocked by smp_clk but read from
the core side, so they are left out of the strip and the placer puts them
beside their read multiplexer east of the capture column. Only the write
bus then crosses the column. With 60 um gaps between the capture banks
the nets between the strip and the core could not pass them
(Eboli-PRACH implementation runs, section 15). Most of those nets cross at
the engine channel's height, so the middle gap is the widest (329 um after
snapping, against 129 um for the outer two), and the outer banks stand
about 40 um from the core's edges (Eboli-PRACH implementation runs,
sections 31 and 32).

The macros stand at the positions below (lower-left corners from the
core's origin). The floorplan script then snaps each one to the site grid
and raises it until its top edge lies 0.4 um above a line of the 6.9 um
global routing grid. The SRAM's obstructions then end 0.22 um below that
line, so the global router leaves the grid row of the pins along that edge
open (Eboli-PRACH implementation runs, section 32). The upper
working row and the kernel row are mirrored about the x axis (MX), so port
1 of each working and kernel bank faces the engine channel or the working
cluster.

.. table:: Macro positions

   ============ =========== ========== ===========
   Instance     x (um)      y (um)     Orientation
   ============ =========== ========== ===========
   u_cap_a0_0   764.0       40.0       R0
   u_cap_a0_1   764.0       586.0      R0
   u_cap_a1_0   764.0       1,330.0    R0
   u_cap_a1_1   764.0       1,877.0    R0
   u_work_0     1,628.0     591.0      R0
   u_work_1     2,437.0     591.0      R0
   u_work_2     1,628.0     1,242.0    MX
   u_work_3     2,437.0     1,242.0    MX
   u_kern_0     1,628.0     1,752.0    MX
   u_kern_1     2,437.0     1,752.0    MX
   ============ =========== ========== ===========

Macros may be mirrored but never turned by 90 degrees. They stand at least
60 um apart and sit flush with the core edge where they meet it.

11.3 Macro pins and channels
----------------------------

Port 0 of the SRAM has its pins on the bottom edge (din0, dout0, wmask0,
addr0[1:0]) and the left edge (addr0[8:2], csb0, web0, clk0). Port 1 has
them on the top edge (dout1, addr1[1:0], clk1), the right edge (addr1[6:2],
csb1) and the bottom edge (addr1[8:7]). Met1 to met4 are blocked over the
whole macro, so each bank needs registers on several edges, and every net
that goes round a macro runs in the channels beside it.

The channels that result are below.

.. table:: Channels

   ========================================= ============ ==========================
   Channel                                   Width (um)   Carries
   ========================================= ============ ==========================
   capture column to working cluster         181          load reads, capture port 1
   between the working rows                  234          engine and its registers
   between the working columns               126          port 0 of u_work_1, u_work_3
   between the capture banks                 179          strip to core nets, pins
   working to kernel row, south band to      60 or more   registers at the pin edges
   working cluster
   ========================================= ============ ==========================

11.4 Pins
---------

Each interface has its pins on the edge that faces its logic, as listed
below. Pins on the west and east edges are on met3, and pins on the south
edge on met2. Positions are from the core's origin.

.. table:: Pin placement

   ================== ========================== ===============================
   Edge               Place (um)                 Pins
   ================== ========================== ===============================
   west               within 80 of mid-height    iq_*, smp_clk
   east               within 80 of mid-height    bin_*, fh_clk
   south              x 1,370 to 2,815           apb_*, pclk
   south              x 200 to 1,100             test_mode, scan_en, scan_in,
                                                 scan_out
   south-west corner  x 10 to 60 on the south    core_clk, rst_n
                      edge
   ================== ========================== ===============================

12 Power grid
=============

The grid has the nets ``vccd1`` and ``vssd1`` and ends at met4, because
met5 belongs to the chip's straps. It uses met1 rails (0.48 um) along the
standard cell rows and met4 vertical straps (1.60 um wide, each net every
54.28 um), and the met4 straps are the block's supply pins. The straps stop
short of the SRAMs. Each SRAM has a ring with met3 horizontal and
met4 vertical sides, and the grid joins each ring with met4 straps that run
from the rows above and below onto the ring's met4 verticals. Signals use
met1 to met4 only, and no block wire is drawn on met5.

The static drop must stay within 3% of the supply on each rail, counting
5 mW for each SRAM. The analysis feeds the grid where the chip's met5
straps cross the met4 pins, at the pitch stated in the integration notes.
The 3% is the block's share, and the chip's own drop to those crossings
adds to it.

13 Scan
=======

Scan uses mux-D flops with asynchronous reset. Each chain stays inside one
clock domain, so no lockup latch is needed. The block has 16 chains, shared
out as below by the flop counts of the synthesized netlist (6,836 core,
7,584 sample, 74 fronthaul and 230 register flops), and each chain holds
at most 1,200 flops.

.. table:: Scan chains

   ========== ========== ========== ============
   Chains     Domain     Clock      Capacity
   ========== ========== ========== ============
   0 to 6     core       core_clk   8,400 flops
   7 to 13    sample     smp_clk    8,400 flops
   14         fronthaul  fh_clk     1,200 flops
   15         register   pclk       1,200 flops
   ========== ========== ========== ============

The first plan had 12 chains for 10,600 flops. The pipelined netlist has
14,724, which 12 chains of 1,200 cannot hold, so the ports were widened to
16. No chain ends on a synchronizer's first stage, so no scan
output follows a flop that samples another domain. Chains are stitched by
location after placement. Each domain is cut into one vertical strip per
chain with equal flop counts, each strip is walked along a Hilbert curve
from its south-west to its south-east corner, and crossed links are then
undone. On the first stitched placement this took 19% less scan wire than
a serpentine. In shift mode ``test_mode`` and ``scan_en`` are
1, all clocks run at 40 ns from the tester, the resets are held off and
the root gate is open. The scan ports have 4.0 ns input and output budgets
on their chain's clock. A shift simulation runs a pattern through every
chain, including patterns that toggle the soft-reset flops.

14 Verification figures
=======================

A bit-exact Python model gives the expected bins and tags. The
self-checking testbench compares each bin and tag, and prints the FIGURE
lines below, to which the specification's limits apply.

.. table:: Figures

   ======================= ========== ======================================== =========
   FIGURE                  Run        Definition                               Limit
   ======================= ========== ======================================== =========
   long_transform_cycles   workload   larger of the core cycles from the       15,000
                                      occasion's closing sample (section 4.2)
                                      to antenna 0's last bin, and from
                                      antenna 0's last bin to antenna 1's last
                                      bin
   short_transform_cycles  short      the same for a short occasion            3,500
   finish_ns               workload   ns from the occasion's closing sample    360,000
                                      to antenna 1's last bin
   ======================= ========== ======================================== =========

The testbench runs are below. A run passes only if each bin and tag that
leaves matches the model, apart from the drops that the run provokes.

.. table:: Testbench runs

   ========== =======================================================================
   Run        Content
   ========== =======================================================================
   workload   a long occasion at 5 kHz with both antennas, bin_ready high
   short      a short occasion at 30 kHz
   tones      single tones for N 839 and N 139
   random     random data for N 839 and N 139
   formats    1.25 kHz and 15 kHz formats, and 12 repetitions
   b2b_short  back-to-back short occasions with bin_ready throttled
   b2b_reps   pairs of back-to-back short occasions with two repetitions,
              bin_ready held low so that antenna 1's load starts 1 to 31 us
              into the next occasion's second repetition and meets its sums
              on the capture banks' read port
   engine_gap a tone at bin 0 for N 839 and N 139, with a kernel that is zero
              but for its last pair, so that the engine's last group alone
              sets the next pass's shift
   stall      bin_ready low for 100 us during back-to-back long occasions, with
              drops, CAP_OVERRUN and gaps in the occasion numbers checked
   resets     each reset alone in mid-traffic, each reset in every cycle of a
              FIFO transfer, and all resets at their minimum length alone and
              together from a random start state
   apb        register and kernel accesses during each reset and in the first
              cycle after each release
   stop       the core and sample clocks stopped and the core and fronthaul
              domains reset mid-stream
   ========== =======================================================================

The stop run plays short occasions and, in the middle of one, stops
``core_clk`` for 10 us, then ``smp_clk`` for 10 us (614 samples lost), and
then both, after which it resets the core and fronthaul domains. Every bin
and tag that leaves is compared with the reference model's, an occasion
cut by an event must raise the overrun flags that the run expects for it,
and the occasions after each event must match the model exactly. Its
figure, ``stop_recovery_cycles``, counts core cycles from the release of
the run's last reset to antenna 1's last bin of the first clean occasion,
with a limit of 50,000. The run is one of the testbench's runs, so
sign-off's gate-level simulation repeats it on the final netlist. P40's
sign-off gave 10,659 cycles on the RTL and 10,659 on the final netlist, in
each of its four seeds (1,946 bins checked). A shift simulation through all
chains and a four-state simulation in which no control output is unknown
after reset complete the checks.

15 Model accuracy
=================

The bit-exact model is checked against a floating-point DFT of the ideal
preamble, so that an error shared by the model and the RTL (a wrong window,
a wrong kernel or a wrong constant in this specification) is still found.
The check is ``model/check_float.py``. It exits with a nonzero status when a
bound below is missed.

15.1 Stimulus
-------------

Each antenna carries a Zadoff-Chu sequence of length N (root 25 on antenna
0 and root 113 on antenna 1) as a periodic band-limited signal that fills
all N bins. The cyclic prefix and the captured repetitions are sampled at
30.72 Msps, offset by 1.234567 MHz (PHASE_STEP removes the offset) and
rounded to 16 bits at 6000 / REPS rms. Unrelated Gaussian samples of the
same level fill 3,000 samples before the opening strobe and 600 samples
after the last repetition. START_OFFSET is 16 and OUT_SHIFT 0.

The formats below are checked.

.. table:: Checked formats

   ========== ======= ========== ====== ======== ==========
   Name       N       CIC_LOG2   REPS   CP_LEN   Prefix
   ========== ======= ========== ====== ======== ==========
   long1k25   839     3          1      198      3,168
   long5k     839     1          1      792      3,168
   short15k   139     2          2      36       288
   short30k   139     1          1      27       108
   ========== ======= ========== ====== ======== ==========

15.2 Reference and error
------------------------

The bins Y[m] of an antenna are scaled by 2^(E + KSHIFT) and compared with

.. code-block:: text

   X[m]  = G * REPS * 2^-OUT_SHIFT * A * Z[m] * exp(-j 2 pi m' d / N)
   G     = 1.646760                  (CORDIC gain, 14 iterations)
   d     = D * N / (2 R * REP_LEN)   (group delay D in output samples)

where Z is the float DFT of the Zadoff-Chu sequence, A its rms level and m'
the bin index taken in (-N/2, N/2). No other equalization is applied, so
the droop of the chain at the band edge counts as error. Three figures are
measured per antenna:

- the error, the energy of Y - X relative to the energy of X over all bins,
- the inner error, the same over the bins with abs(m') <= 0.3 N,
- the correlation, ``20 log10(abs(<X, Y>) / (norm(X) norm(Y)))``.

15.3 Bounds and results
-----------------------

The bounds hold for both antennas of each checked format. The table gives
the worst result over both antennas, measured with the stimulus above.

.. table:: Model accuracy

   ============ ========== =========== =========== ========== ===========
   Figure       Bound      long1k25    long5k      short15k   short30k
   ============ ========== =========== =========== ========== ===========
   Error        -25.0 dB   -27.72 dB   -29.30 dB   -28.50 dB  -29.88 dB
   Inner error  -35.0 dB   -37.43 dB   -37.88 dB   -40.41 dB  -41.12 dB
   Correlation  -0.05 dB   -0.006 dB   -0.004 dB   -0.005 dB  -0.004 dB
   ============ ========== =========== =========== ========== ===========

Over 16 further stimuli (root pairs 1/838, 400/129, 55/77 and 25/113, each
at offsets -4.9, 0, 1.234567 and 3.3 MHz) the worst error was -27.66 dB
and the worst inner error -37.33 dB, so the margin is at least 2.3 dB. The
error is set by the cubic Farrow interpolation, which loses 0.5 to 0.7 dB
in the outer fifth of the band, where the signal reaches 0.27 of the FIR
output rate. The inner error is set mostly by the 8-bit kernel. Its
quantization error is -40.0 dB of the kernel energy for N 839 and -44.2 dB
for N 139, and the transform alone (load to bins, against a float DFT of
the captured samples) shows about -41 dB and -46 dB on random data.

15.4 Planted faults
-------------------

The check must fail on a wrong window or a wrong kernel. Two faults can be
planted with ``--fault``. With ``kernel`` the kernel point of largest
magnitude is negated, and with ``late`` START_OFFSET is one larger than in
the stimulus (the window one input sample late). Every antenna of every
format then fails.

.. table:: Results with a planted fault

   ======== ================ ================ =============================
   Fault    Error            Inner error      Bound missed
   ======== ================ ================ =============================
   kernel   -18.4 to -22.6   -19.1 to -24.2   error, inner error, and the
                                              correlation on six antennas
   late     -9.2 to -11.7    -10.7 to -11.9   error, inner error, and the
                                              correlation on six antennas
   ======== ================ ================ =============================
