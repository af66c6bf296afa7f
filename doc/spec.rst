=========================
Pherkad-JXR specification
=========================

Pherkad-JXR is a JPEG XR strip encoder in IHP SG13G2. It sits beside the SoC of
a multifunction printer, which sends scanned RGB tiles over a
source-synchronous host link and stores the coded strips that come back on the
same link. The core runs at 120 MHz and codes each strip in two passes. Pass
one transforms the pixels and measures each macroblock. Rate control then picks
a quantizer for each macroblock, and pass two quantizes, scans and entropy
codes it. Twelve 512x64 SRAMs hold two strips of coefficients, and pass one
fills one strip while pass two codes the other.

The chip is laid out flat as one level, ``pherkad_jxr``, with its pad ring. At
this size (about 60,000 instances and thirteen SRAMs) a hardened core would add
block views, edge antenna repair and a flat timing script without saving run
time. The host link also leaves only 3.5 ns inside the die, which is easier to
close with no block edge between the pads and the capture flops.

What the SoC sees at the pins (ports, registers, protocols, resets and test
modes) is given in the Pherkad-JXR interface document. This document covers the
design behind the pins.

Data flow
=========

A strip is 256 x 16 pixels, which is 16 macroblocks of 16 x 16. Each pixel
gives three coefficients (4:4:4), which makes 768 in a macroblock and 12,288 in
a strip. The SoC sends a strip macroblock by macroblock and block by block (see
Pixel order below), and the chip needs no line buffer.

============================ =============== ============ ======================================================================
Unit                         Module          Clock        Job
============================ =============== ============ ======================================================================
Host receive                 ``jxr_hrx``     hst_clk      Capture flops at the pads, credit return, pixel FIFO write side
Pixel FIFO                   ``jxr_afifo``   hst_clk, clk 16 x 26 bits, Gray pointers
Colour conversion            ``jxr_ccv``     clk          Lossless YCoCg-R, one pixel a cycle
Transform                    ``jxr_pct``     clk          First stage at LANES coefficients a cycle, second stage in its own datapath
Pass one                     ``jxr_pass1``   clk          Activity and bit estimates at four quantizer sets, into the quantizer map
Coefficient buffer           ``jxr_cbuf``    clk          Twelve SRAM wrappers, write packing, ping-pong control, read capture, read mux
Quantizer map                ``jxr_qmap``    clk          The 64x64 SRAM wrapper, two words a macroblock, two strips
Rate control                 ``jxr_rc``      clk          Configuration slots, quantizer index per macroblock, bias correction
Quantizer                    ``jxr_quant``   clk          LANES coefficients a cycle, written back in place
Adaptive scan                ``jxr_ascan``   clk          Scan order per component, nonzero map and coded-block flags
Entropy coder                ``jxr_vlc``     clk          Run-level coding with table adaptation, one nonzero coefficient a cycle
Bit packer                   ``jxr_pack``    clk          Codes into bytes
Code FIFO                    ``jxr_afifo``   clk, hst_clk 32 x 9 bits (byte and end of strip)
Code transmit                ``jxr_ctx``     hst_clk      Bus-invert, code credits, output flops, forwarded clock
Configuration ring           ``jxr_ring``    ring_clk     Ring segment, shadow registers, status capture, transfer to the core
Memory BIST                  ``jxr_mbist``   clk          March C- on all thirteen SRAMs through their BIST ports
Test access controller       ``jxr_tac``     clk          Test pin decode, BIST entry and exit, status pins
Resets, clock gates, syncs   ``jxr_rst``,    all          Reset synchronizers with test bypass, wrappers for clock gates and
                             ``jxr_icg``,                 synchronizers
                             ``jxr_sync``
============================ =============== ============ ======================================================================

The core is ``jxr_core`` under the chip top ``pherkad_jxr``, which holds the
pads. LANES is a parameter of ``jxr_core``, planned at 2 and accepted as 1, 2
or 4. The plan fixes it at the first synthesis to the value whose cell count
comes nearest 31,000. The first synthesis gave 54,742 cells at LANES = 1,
59,035 at 2 and 66,490 at 4, pads and SRAMs included, and none comes near that
figure. LANES = 1 doubles the macroblock time to 768 cycles and halves the
rate, and LANES = 4 gains nothing because the quantizer port holds pass two at
384 cycles. We therefore keep LANES = 2 and let the cell count follow. That
leaves about 3,000 cells below the specification's limit of 62,000 for the hold
and clock tree buffers of the layout.

Pass two runs in two stages that meet only through the coefficient bank. The
quantizer reads a macroblock, quantizes it, applies the adaptive scan and
writes it back in place in scan order, together with a map of its nonzero words
and its coded-block flags. The entropy coder starts a macroblock once the
quantizer has written back its first component, and then follows one component
behind. Each component of a macroblock lives in a RAM of its own, so the two
never meet on one RAM. The coder reads only the nonzero words and takes the
macroblock's nonzero count in cycles. A bank is released to pass one by
macroblock parity, which lets pass one start a strip while the coder finishes
the last macroblock of the previous strip in the other parity's RAMs.

Ping-pong control counts the macroblocks that each unit has started or finished
and the strips decided, and gives each unit a permission level for its next
macroblock n (strip ``t = n >> 4``, macroblock ``m = n & 15``):

=================== ====================================== =================================================
Permission          Condition                              Meaning
=================== ====================================== =================================================
pass one may start  (n - C) <= m + 17 - (m & 1)            Strip t-2 is coded in that parity's RAMs
quantizer may start P1 >= n + 1, D >= t + 1, C + 1 >= n    Pass one done, strip decided, coder one behind
coder may start     Q >= n + 1                             First component written back
rate control        P1 >= 16(t + 1) and Q >= 16t           Pass one done with strip t, quantizer in its last
                                                           macroblock of strip t-1
=================== ====================================== =================================================

P1 and C count finished macroblocks, Q the macroblocks whose first component
the quantizer has written back, and D decided strips. For the quantizer, n
counts the macroblocks it has started, because it reads macroblock n+1 while
its last writes of n are still in flight. The counters are 8 bits wide and
compared modulo 256, and all of them clear on ``rst_n`` and on ``hst_rst_n``.
No unit touches a RAM of macroblock n before it has seen its permission for n.

Coding
======

This section is normative for the reference model, the RTL and the testbench.
Where they disagree, the reference model decides. Arithmetic is on integers,
and ``>>`` on a signed value is an arithmetic shift (it rounds towards minus
infinity). ``bitlen(v)`` is the number of bits of v without leading zeros
(``bitlen(1) = 1``, ``bitlen(2) = bitlen(3) = 2``).

Pixel order
-----------

The SoC sends a strip as its 16 macroblocks from left to right. Each macroblock
goes as its sixteen 4x4 blocks in raster order (block j, block row j >> 2,
block column j & 3), and each block as its 16 pixels in raster order (pixel i,
row i >> 2, column i & 3). Pixel number n of a strip (0 to 4095) is therefore
in macroblock ``n >> 8``, block ``(n >> 4) & 15`` and position ``n & 15``. The
pixel word is ``{R, G, B}``, R in the top byte.

Colour conversion
-----------------

The conversion is the lossless YCoCg-R with a level shift on luma:

.. code::

   Co = R - B
   t  = B + (Co >> 1)
   Cg = G - t
   Y  = t + (Cg >> 1)
   Y' = Y - 128

Y' lies in -128 to 127, Co and Cg in -255 to 255. Components are numbered 0
(Y'), 1 (Co) and 2 (Cg). For example, R, G, B = 128, 64, 32 gives Co = 96, t =
80, Cg = -16, Y = 72 and Y' = -56.

Transform
---------

We use the two-stage core transform of the standard without the overlap filter.
Its three lifting steps work in place on four variables:

.. code::

   T_h(a, b, c, d, R):
       a += d;  b -= c
       t1 = (a - b + R) >> 1
       t2 = c
       c = t1 - d
       d = t1 - t2
       a -= d
       b += c

   T_odd(a, b, c, d):
       b -= c;  a += d
       c += (b + 1) >> 1
       d = ((a + 1) >> 1) - d
       b -= (3*a + 4) >> 3
       a += (3*b + 4) >> 3
       d -= (3*c + 4) >> 3
       c += (3*d + 4) >> 3
       d += b >> 1
       c -= (a + 1) >> 1
       b -= d
       a += c

   T_oddodd(a, b, c, d):
       b = -b;  c = -c
       d += a;  c -= b
       t1 = d >> 1;  t2 = c >> 1
       a -= t1;  b += t2
       a += (3*b + 4) >> 3
       b -= (3*a + 3) >> 2
       a += (3*b + 3) >> 3
       b -= t2;  a += t1
       c += b;  d -= a

The 4x4 transform runs them in this order on x0 to x15, a 4x4 array in raster
order:

.. code::

   FCT4x4(x):
       T_h(x0, x3, x12, x15, 0)
       T_h(x5, x6, x9, x10, 0)
       T_h(x1, x2, x13, x14, 0)
       T_h(x4, x7, x8, x11, 0)
       T_h(x0, x1, x4, x5, 1)
       T_odd(x2, x3, x6, x7)
       T_odd(x8, x12, x9, x13)
       T_oddodd(x10, x11, x14, x15)

The first stage runs FCT4x4 on each 4x4 block of each component. Its x0 is the
DC value of the block and x1 to x15 are its 15 HP coefficients, kept in index
order. The second stage runs FCT4x4 again, per macroblock and component, on the
16 DC values placed by block number (x[j] is the DC of block j). Its x0 is the
DC coefficient of the macroblock and x1 to x15 are its LP coefficients. These
16 outputs form the LP block, positions 0 to 15.

For any 8-bit input, a stored coefficient lies within -4,080 to 4,080, and
16-bit two's complement holds it with room to spare. Values inside the lifting
steps can need 18 bits.

Coefficient layout
------------------

One macroblock component is a 256-entry array A, stored as 64 words of four
16-bit coefficients. Word w holds A[4w] to A[4w+3], with A[4w+k] in bits 16k+15
to 16k.

=========== =========================================== ==================================================
Entries     After pass one                              After pass two
=========== =========================================== ==================================================
A[0..15]    LP block, positions 0 to 15                 Quantized LP block, positions 0 to 15
A[16+15j+p] HP coefficient p+1 of block j               Quantized HP coefficient of block j at scan position p
=========== =========================================== ==================================================

Here j is 0 to 15 and p is 0 to 14. Scan position p refers to the scan order
that was used for block j (see Adaptive scan). Macroblock m of strip t is held
in bank ``t & 1``, RAM ``2c + (m & 1)`` for component c, words ``(m >> 1)*64``
to ``(m >> 1)*64 + 63``. Strips are counted from 0 after each ``rst_n`` and
``hst_rst_n``.

Quantization
------------

The configuration gives four quantizer parameters QP[0] to QP[3], 8 bits each.
Index k selects quantizer set k. The step follows the index mapping of the
standard in its 8-bit form:

============= ================== ==================
QP            man                exp
============= ================== ==================
0 to 15       max(QP, 1)         0
16 to 255     16 + (QP & 15)     (QP >> 4) - 1
============= ================== ==================

The step is ``man << exp`` and ``R[man] = ceil(65536 / man)`` for man 1 to 31.
A coefficient c is quantized with

.. code::

   A = |c| + (step >> 1)
   q = ((A >> exp) * R[man]) >> 16
   result = -q if c < 0, else q

and a decoder restores ``sign * q * step``. QP 0 and 1 are lossless. For
example, QP 0x30 gives man 16, exp 2 and step 64, and c = -100 gives
``A = 132``, ``q = (33 * 4096) >> 16 = 2`` and a result of -2.

Pass one estimates
------------------

For each of the four sets, ``e_k = exp_k + floor(log2(man_k))``, so that
``2^e_k <= step_k``. Over all 768 stored coefficients c of the macroblock, LP
and HP of all three components:

.. code::

   v         = |c| >> e_k
   bits_k(c) = 0 if v == 0, else 3 + 2*bitlen(v)
   est[k]    = min(65535, 53 + sum of bits_k(c))

Activity is taken over the 720 HP coefficients only:
``act = min(65535, sum of min(|c|, 255))``. Pass one writes two quantizer-map
words for macroblock m of strip t: word ``2*(16*(t & 1) + m)`` holds act in
bits 15 to 0 (the rest zero), and the next word holds
``{est[3], est[2], est[1], est[0]}`` with est[0] in bits 15 to 0. Each word is
written exactly once a macroblock.

Rate control
------------

Rate control decides strip t before its pass two, from the budget B of the
strip (16 bits, from the configuration), est[m][k] and act[m]. It keeps a
signed bias, saturating to -65,535 and 65,535, which is 0 after ``rst_n`` and
after ``hst_rst_n``. SHARE is 2,560 bits, what the code port moves in one
384-cycle macroblock time, and CAP is 256 bits, the 32 bytes of the code FIFO.

.. code::

   target  = clamp(B - bias, B >> 1, min(65535, B + (B >> 1)))
   S_k     = sum over m of est[m][k]
   b       = smallest k in 0..3 with S_k <= target, else 3
   mean    = (sum over m of act[m]) >> 4
   backlog = 0
   for m in 0..15:
       if act[m] > mean + (mean >> 1):  pref = min(b + 1, 3)
       elif act[m] < (mean >> 1):       pref = max(b - 1, 0)
       else:                            pref = b
       q = smallest k in pref..3 with max(0, backlog + est[m][k] - SHARE) <= CAP, else 3
       backlog = max(0, backlog + est[m][q] - SHARE)
       qidx[m] = q
   E13 = sum over m in 0..13 of est[m][qidx[m]]

Before deciding strip t+1, rate control updates the bias from strip t:

.. code::

   err  = C13(t) - E13(t)
   bias = saturate((bias + err) >> 1)

C13 is the exact number of bits of macroblock records 0 to 13 of strip t (the
strip header is not counted). Rate control takes the size of strip t as C13
plus the estimates of macroblocks 14 and 15, which the coder may not have
finished, so the error against the full estimate is C13 - E13. The first strip
after a reset has no update. Rate control uses only fixed points. Macroblocks 0
to 13 are always coded before the quantizer finishes macroblock 15, and the
decision of strip t+1 waits for C13(t) if it has not arrived, so credit timing
at the code port never changes a byte of the output.

Adaptive scan
-------------

Each component has its own scan state: an order (a permutation of HP indices 1
to 15) and 15 counts (8 bits, saturating at 255). At the start of a strip all
three states are reset to

.. code::

   order = 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15
   count = 0 (all)

Block j of component c, in macroblock order and then block order, is written in
the order current for c. After each block, all-zero blocks included, the state
is updated in two steps. First, count[p] is incremented (saturating) for each
scan position p whose quantized coefficient is nonzero. Then, with
``g = bc & 1``, where bc is the number of blocks of this component finished
earlier in the strip, the pairs (p, p+1) for p = g, g+2, g+4 and so on up to
p+1 = 14 are compared, and the (order, count) entries of a pair are swapped
where ``count[p+1] > count[p]``. All pairs of one step are compared on the
counts from before the swaps of that step. So g = 0 compares (0,1), (2,3) up to
(12,13), and g = 1 compares (1,2), (3,4) up to (13,14).

Bitstream
---------

A strip is coded as below, MSB first in each byte. The last byte carries
``code_eos``.

.. code::

   strip = QP[0] QP[1] QP[2] QP[3]     8 bits each
           MB(0) .. MB(15)
           zero bits up to a byte boundary
   MB    = qidx                        2 bits
           COMP(0) COMP(1) COMP(2)
   COMP  = lpflag                      1 bit
           [LP symbols, if lpflag]
           cbp                         16 bits, block 0's flag sent first
           [HP symbols of each block whose flag is set, block 0 first]

lpflag is 1 when any quantized LP position is nonzero, and block j's flag in
cbp is 1 when any of its quantized HP coefficients is nonzero. A block has one
symbol for each nonzero coefficient, in position order for LP (0 to 15) and in
scan order for HP (0 to 14). A nonzero value v with ``run`` zeros before it in
the block, and L = 1 when it is the last nonzero of the block, is coded as:

.. code::

   idx = L + 2*(|v| > 1) + 4*min(run, 3)
   VLC(idx) from the current table of the context
   (run - 3) in 4 bits,     if run >= 3
   EG0(|v| - 2),            if |v| >= 2
   sign, 1 for negative

EG0 is the order-0 exp-Golomb code. With ``x = |v| - 1`` and
``n = bitlen(x) - 1`` it is n zero bits followed by x in n+1 bits.

The three tables are canonical codes. The symbols of a table are sorted by
length and then by idx, the first gets the all-zero code of its length, and
each next code is ``(previous code + 1) << (its length - previous length)``.
That gives:

=== ============ ============ ============
idx T0           T1           T2
=== ============ ============ ============
0   ``00``       ``000``      ``0110``
1   ``01``       ``001``      ``0111``
2   ``100``      ``010``      ``000``
3   ``1010``     ``0110``     ``001``
4   ``1011``     ``0111``     ``1000``
5   ``11000``    ``1000``     ``1001``
6   ``11001``    ``1001``     ``010``
7   ``110110``   ``10110``    ``1010``
8   ``11010``    ``1010``     ``1011``
9   ``110111``   ``10111``    ``111000``
10  ``111000``   ``11000``    ``1100``
11  ``1110100``  ``110100``   ``1101``
12  ``111001``   ``11001``    ``111001``
13  ``1110101``  ``110101``   ``111010``
14  ``11101100`` ``110110``   ``111011``
15  ``11101101`` ``110111``   ``111100``
=== ============ ============ ============

Written as lengths, T[t][idx] is the code length of idx in table t.

Table adaptation
----------------

There are two contexts, LP for the LP symbols and HP for the HP symbols. Both
are shared by the three components and all macroblocks of a strip. A context
holds a table number t (0 to 2) and two discriminants du and dd, which saturate
to -64 and 63. At the start of a strip t = 1 and du = dd = 0. After a symbol
idx has been coded with table t:

.. code::

   if t < 2: du = sat(du + T[t][idx] - T[t+1][idx])
   if t > 0: dd = sat(dd + T[t][idx] - T[t-1][idx])
   if t < 2 and du >= 8:     t = t + 1;  du = 0;  dd = 0
   elif t > 0 and dd >= 8:   t = t - 1;  du = 0;  dd = 0

du does not change while t = 2, nor dd while t = 0.

Restart rules
-------------

Scan states and coder contexts restart with each strip. Rate control's bias
returns to 0 at ``rst_n`` and ``hst_rst_n``. The bytes of a strip therefore
depend only on its pixels, its configuration and, through the bias, the strips
coded since the last reset. A strip that the SoC resends after ``hst_rst_n`` is
coded exactly as if it were the first strip after a reset.

Throughput
==========

A macroblock takes 768/LANES cycles in each pass, or in pass two its nonzero
count if that is larger. The coder sends the header fields in the same words as
its symbols, so a macroblock whose three components all have LP and HP symbols
takes exactly its nonzero count. Only a component with no LP or no HP symbols
adds cycles of its own, up to 4 a macroblock (and one for the QP header of the
strip). At LANES = 2:

====================================== ================================
Step                                   Cycles a macroblock (clk)
====================================== ================================
Host link at 100 Mpixel/s              307 (256 pixels in 2.56 us)
Colour conversion                      256
Transform, first stage                 384
Transform, second stage                under 170, in its own datapath
Pass one estimates                     384, alongside the transform
Quantizer and adaptive scan            384
Entropy coder                          nonzero count, up to 4 more
====================================== ================================

So the macroblock time is 384 cycles while at most half the coefficients are
nonzero (the unit testbench measures 384.0 cycles for the 320-nonzero
macroblock of the design review and 384.1 for one with 384 nonzero). A strip
takes 16 x 384 = 6,144 cycles plus the stall for the strip decision, which the
specification allows up to 64, so 6,208 cycles at most. At 120 MHz that is
4,096 pixels in 51.7 us, or 79.1 Mpixel/s at the least (79.17). At LANES = 4
the quantizer still needs a read and a write of each word on one single-port
RAM, which keeps pass two at 384 cycles, and the host link and colour
conversion would limit pass one.

On the RTL the workload run measures 6,144 to 6,146 cycles a strip in the
steady state:

========================= ============== ===============
Run                       Figure         Measured
========================= ============== ===============
workload, photo strips    mpixel_per_s   79.99
workload, text strips     Mpixel/s       80.01
r5r6                      cycles a MB    384.0
========================= ============== ===============

Strip decision
--------------

Rate control decides strip t+1 as soon as pass one has finished it and the
quantizer has written back the first component of the last macroblock of strip
t. That is about 256 cycles before the quantizer needs the decision, and the
coder has finished macroblock 13 of strip t by then, which means C13(t) is
known. Rate control adds the four sums S_k and the activity total while pass
one writes the quantizer map. The decision then only updates the bias and
target, picks b, and reads the strip's 32 map words (one a cycle, two cycles of
latency) with the 16-step backlog loop running behind the reads. In the unit
testbench the done strobe comes in cycle 36, counting the first cycle of the
permission as 1. The map macro has one port, and a pass-one write wins over a
rate-control read in the same cycle, which rate control then repeats. Pass one
writes two words a macroblock, so at most two reads repeat, and the decision
ends in cycle 38 at the latest. It is therefore hidden behind the last
macroblock of the strip, and the quantizer does not wait for it after the first
strip (the unit testbench shows no stall even with a 64-cycle decision). The
6,208 cycles above keep the 64 that the specification allows. This assumes that
C13(t) has arrived, which it does 10 to 20 cycles after the coder finishes
macroblock 13.

Entropy coder loop
------------------

Table adaptation is the one loop that must close in a cycle, because the table
for symbol k+1 depends on the update after symbol k. Everything that feeds it
is computed in earlier stages: idx from run, level and last, and from idx the
length differences between neighbouring tables (T0 - T1 and T1 - T2). The loop
then holds only a select by the current table, two 7-bit saturating adds, two
compares with 8 and the table update. That is about 10 gate levels, roughly 2.5
ns at the slow corner against 8.08 ns after uncertainty (an estimate until the
first synthesis). The code word itself is looked up beside the loop from the
registered table number, and does not feed back.

Code port and code FIFO
-----------------------

The code port moves a byte every hst_clk cycle, 800 Mbit/s, which is 10.1 bits
a pixel at 79.17 Mpixel/s and 41,386 bits in a strip time. A strip keeps the
rate only if it fits that. The default budget of 40,960 bits leaves 426 bits
for the 32-bit header, padding and estimate error, and a budget set above
41,386 slows the chip to the rate of the port.

The port drains 2,560 bits (SHARE) in one macroblock time. Rate control's
backlog loop carries the bits that each macroblock codes above SHARE into the
next and picks the quantizer so that the carried amount never exceeds CAP. With
exact estimates the coder then finishes each macroblock with at most CAP bits
still waiting for the port, and a FIFO of CAP bits holds them without stopping
the coder. We therefore size the code FIFO at 32 bytes and set CAP to 8 x 32 =
256 bits. A larger spread between neighbouring macroblocks, as in alternating
dense and sparse text, is pushed into the coarser sets by the same rule instead
of into the FIFO.

Two effects eat into this. The synchronizer on the read pointer hides up to 4
bytes of free space from the write side, about 5 clk cycles of port time. The
usable depth is then about 28 bytes against the 32 that CAP assumes, and a
macroblock that ends with the full CAP waiting can stall the coder for those
few cycles. Estimate error moves the coded size away from the estimate, and the
bias corrects the target of the next strip for it but not the FIFO spread
inside a strip. At the coarse sets the estimate runs about 30% below the coded
size (the reference model on random strips gives about 1,780 against 2,500 bits
a macroblock), so a strip coded near its budget can spread more than CAP and
stall the coder. The photo and text cases code far below SHARE. A burst inside
one macroblock can also stall the coder for a few cycles, and the workload run
measures what that costs.

Pixel FIFO and credits
----------------------

The pixel FIFO has 16 entries, and the link grants one credit per free entry.
The round trip of a credit is about 10 hst_clk cycles in the chip (pixel
capture, write pointer to clk, read, read pointer back to hst_clk, credit flop)
plus the time that the SoC takes. With 16 credits the link runs at the full 100
Mpixel/s while the SoC answers a credit within about 6 cycles, and the core
needs only 79.

Memories
========

======================================= ==================================== ======================================================
Instance                                Macro                                Use
======================================= ==================================== ======================================================
``u_cbuf.u_bank[0..1].u_ram[0..5]``     ``RM_IHPSG13_1P_512x64_c2_bm_bist``  Bank = strip parity, RAM = 2 x component + macroblock
                                                                             parity. One RAM holds eight macroblocks of one component
``u_qmap.u_ram``                        ``RM_IHPSG13_1P_64x64_c2_bm_bist``   Two words a macroblock, 16 macroblocks, two strips
======================================= ==================================== ======================================================

The capacities match exactly: 12 x 512 x 64 bits is two strips of 12,288 16-bit
coefficients, and 64 words is 2 x 16 x 2. Pass one writes one bank while pass
two reads and rewrites the other.

Each macro sits behind a wrapper (``jxr_sram512x64``, ``jxr_sram64x64``). The
wrapper ties A_DLY high as the macro datasheet recommends (Macro Interface
Signal List) and ties A_BM and A_BIST_BM high, because all writes are whole
words. It drives the BIST port and holds the read capture register at the pin
edge of the macro. BIST writes its data background through a two-bit pattern
(data bit i is pattern bit i & 1), which the wrapper expands by wiring alone.
Only a few BIST nets cross the array.

SRAM read budget
----------------

The clock to output of the macro is long. The capture register therefore sits
at the pin edge and the twelve-way read mux works on registered data one cycle
later. Read data of the coefficient buffer is valid three cycles after the
request (the macro samples, the capture register, the mux register), and that
of the quantizer map two cycles after it.

============================================================== ==========
Item                                                           ns
============================================================== ==========
Clock period                                                   8.333
Setup uncertainty                                              -0.25
A_CLK to A_DOUT, slow corner, 0.1 to 0.2 ns clock slew         6.47 to 6.50
With 5% derate (6.48 x 1.05)                                   6.80
Left for the wire and the setup of the capture register        1.28
============================================================== ==========

The clock-to-output figures are the kit's slow Liberty of the 512x64 macro
(rise, 5 to 10 fF). The 64x64 macro is faster (5.18 to 5.24 ns). The setup of
the capture register and a short wire take about 0.3 ns, which leaves about 1.0
ns of slack at the slow corner. The layout does not reach this yet. The first
placement (run record "First placement") left the capture flops about 800 um
from the macro pins, which cost the path 0.9 ns of buffers and wire and missed
it by 0.11 ns (0.24 ns after the clock-tree trial). The capture flops must be
placed at the pins before global placement, and the SRAM clock can arrive
early.

The hold time of the macro on A_DIN is 1.05 ns at the slow corner and 0.41 ns
at the fast one, with a negative setup, against a flop clock-to-Q of 0.40 and
0.15 ns. Its clock pins are therefore planned early against the write registers
(useful skew, which also helps the read), or the shared write buses get their
delay once before they fan out. The cells for this are counted in the channels.

Clocks
======

============ ====================== ========== ======================== =============================================
Clock        Source                 Period     Setup / hold uncertainty Reaches
============ ====================== ========== ======================== =============================================
clk          pad ``clk``, south     8.333 ns   0.25 / 0.05 ns           Core and all SRAMs (A_CLK and A_BIST_CLK)
hst_clk      pad ``hst_clk``, west  10 ns      0.30 / 0.05 ns           Host capture, FIFO sides, code transmit
code_clk     from hst_clk, east     10 ns      0.30 / 0.05 ns           The SoC, which captures all link outputs
ring_clk     pad ``ring_clk``,      100 ns     3.0 / 0.05 ns            Configuration ring
             south
============ ====================== ========== ======================== =============================================

The three source clocks are mutually asynchronous. In scan shift all clock pads
run at 25 MHz (40 ns, 1.2 ns setup uncertainty). Each crossing goes through a
``jxr_sync`` (two flops) or an asynchronous FIFO with Gray pointers, and the
configuration word crosses by request and acknowledge while it is held still.

Transitions
-----------

The library allows 2.5 ns on a data pin, the last point of its delay tables.
Release 1.1 had no limit of its own, and its worst setup path ran at 1.0 to
1.5 ns edges, where two cells (a ``nand3_1`` and an ``a21oi_1``) took 3.3 ns
of the period between them. From release 1.2 every pin is held to 1.0 ns, an eighth of the
8.333 ns period rounded down. That lies inside the tables' 1.26 ns point, so
that no delay is read off the coarse span from 1.26 to 2.5 ns. The layout
repairs to it with a 20% margin, and sign-off judges it on every pin that clk
data reaches in the functional and capture modes. The output pads' edges into
the board's 10 pF are the pads' own (3.75 ns for a 16 mA pad at the slow
corner) and are given in the integration notes. The clock trees keep their own
aim of 0.15 ns.

Clock trees
-----------

clk is built from the south pad with a trunk to the core centre, and leaves in
the channels for the SRAM clock pins. hst_clk is built from the west pad, with
branches to the west band and one trunk to the east band, balanced so that each
register on a host-link port lies within 300 ps of the mean arrival at both
corners. ring_clk is a small tree in the south band. Clock gates are
``sg13g2_slgcp_1`` behind ``jxr_icg``, with the test enable driven by the
core's gated scan enable.

Release 1.1 builds the clk tree to a clock-pin slew of 0.15 ns at the slow
corner with leaf clusters up to 300 um across. The tree builder's own aim of
84 ps kept each buffer's branch short, so the tree ran 13 to 14 levels deep,
and the free branches were padded with buffers in series to match the gated
ones. The new tree runs 8 to 10 levels.

The clock-tree trial of the first placement (run record "First placement")
gives clk an insertion delay of 4.51 to 4.61 ns at the slow corner with 108 ps
of skew. The tool reports 584 ps of skew on hst_clk, but the 39 registers on
host-link ports lie within 67 ps (slow) and 25 ps (fast) of their mean, well
inside the 300 ps that we ask.

Register clock gating
---------------------

A register group of eight or more flops that loads under one enable gets its
clock through a ``jxr_icg``, and then loads on every edge of that gated clock.
The FIFOs and the transform did this from the start. Release 1.1 extends it to
the quantizer, the adaptive scan, the entropy coder, rate control and pass one,
where release 1.0 held about 5,900 flops in feedback muxes that were clocked on
every edge while they rarely loaded (the power record "Power at the peak
workload" gives the split). The chip then has 269 gates, and 8,360 of
its 11,320 flops sit behind one.

Three rules keep the gated registers cycle-exact with the ungated ones:

- A gate's enable is the group's load condition or the flush or any clear
  that must reach the group. Rate control's estimate sums, for example, are
  cleared by the strip decision while pass one writes the other half of the
  map, so their gate opens on either.
- Every enable must settle before the rising edge at the gate, whose clock
  comes up to about 0.8 ns ahead of its registers' at the slow corner. All
  enables meet that with over 1.5 ns to spare, so none is registered a cycle
  early. The quantizer's queue and word assembly, whose load condition ends
  its drain path, are gated on any ring buffer being full, which comes from
  flops, and keep their load muxes.
- Asynchronous resets are unchanged, so a reset acts with the gate closed.
  Rate control's configuration copy stays on its load mux. Gated, it held
  a value from a random start past reset in the bench's random-start run,
  and the first strip took a wrong configuration: where the reset starts low
  and the gate starts closed, the simulation sees neither a reset edge nor a
  clock edge, although silicon clears the flop by the reset's level (see the
  run record "Power at the peak workload").

The gate's test enable is the core's gated scan enable, which is high only in
scan shift, so the chains shift through gated registers and capture and BIST
see the functional enables. The tree builder buffers below every gate, so no
gate drives registers directly.

============ ===== ===== ======================================================================
Module       Gates Flops Groups and their enables
============ ===== ===== ======================================================================
jxr_quant    70    1,820 ring buffer slots and their tags by lane writes, ring order by block
                         completion, pipeline stages by stage valid, read return tags, input
                         word, parameters per parity, port and side outputs by read or write,
                         queue and assembly while a ring buffer is full
jxr_ascan    15    1,020 scan order and counts per component, nonzero map and coded-block flags
                         per parity and component
jxr_vlc      24    1,398 token queue per entry (word and token), walker loads, each pipeline
                         stage by its move, output word, contexts on their updates or flush
jxr_rc       11    331   slot per parity, estimate and activity sums per half (with the strip
                         decision's clear), backlog, bias, pick state
jxr_pass1    4     226   running sums (with flush), map write data, held estimates
============ ===== ===== ======================================================================

Host link timing
----------------

Each host-link input arrives up to 6.5 ns after hst_clk at its pad and is
captured on the next edge, which leaves 3.5 ns inside the die. Each capture
flop therefore sits next to its pad, and hst_clk reaches it through a short,
balanced tree. Hold at the fast corner needs the data path to be slower than
that tree, which delay cells on the data inputs give, and the setup slack after
them is about 1.4 to 2 ns.

The outputs and code_clk leave through identical 16 mA pads into the same 10
pF. Their pad delays therefore cancel except for the rise and fall difference
and the 5% derate. That leaves hold against code_clk about 0.4 ns short at both
corners (the pad rises in 1.84 ns and falls in 1.50 ns at the fast corner, so
0.95 x (0.15 + 1.50) - 1.05 x 1.84 - 0.05 = -0.41 ns). Each output therefore
gets about 0.5 ns of delay between its flop and its pad at the fast corner,
which costs about 1.2 ns of the 2.3 ns setup slack at the slow one. The output
flops of the code port sit under one parent buffer of the hst_clk tree beside
the code_clk driver, and the code-port pads are packed at minimum pitch around
code_clk (80 um pads, 2 um apart). After the first clock tree the code_clk
paths meet setup by only 8 ps and hold by at least 0.10 ns, so this margin is
the one to watch through routing.

Resets
======

Each reset asserts asynchronously in the domain that it clears and is released
through a synchronizer in that domain. Where a reset must also clear state in
another domain that keeps running, it is synchronized into that domain on
assertion too and applied there as a synchronous clear, so that no flop of a
running domain is torn by an asynchronous edge. Data registers that another
domain may be sampling (the pending configuration copy, FIFO storage) are never
reset, only the flags and pointers that qualify them. A crossing is cleared on
both sides by the reset of either side.

============== =========================================================== ===================================================
Reset          Clears                                                      What it does alone
============== =========================================================== ===================================================
``rst_n``      Core, host link logic, both FIFOs, the ring's pending copy  Restarts the core and empties both FIFOs. The link
                                                                           then ignores pixels and code credits and grants no
                                                                           credit until it has seen ``hst_rst_n``, because the
                                                                           SoC may still hold credits from before
``hst_rst_n``  Host link, both FIFOs, all strips not sent in full          Clears credits. The core discards every strip whose
                                                                           last byte has not been sent, frees both banks and
                                                                           both halves of the quantizer map, sets the bias to 0
                                                                           and records the first discarded strip for the SoC
``ring_rst_n`` Ring shift register, shadow registers, ring flags           Returns the ring to its defaults. The core keeps the
                                                                           configuration it holds
============== =========================================================== ===================================================

Inside the core, ``jxr_rst`` makes the clk-domain reset (asynchronous from
``rst_n``, released by two flops) and a clk-domain flush, which is
``hst_rst_n`` synchronized into clk and held until 4 clk cycles after its
synchronized release. The host link's reset is asserted by either pin
(``hst_rst_n`` or ``rst_n``) and released in hst_clk. The armed flag of the
link and its count of strips sent are reset by ``rst_n`` alone, and the record
of the first discarded strip follows the counter while ``hst_rst_n`` is low.
``rst_n`` is also synchronized on assertion into ring_clk, where it drops the
pending copy. In scan mode each internal reset is its raw pin.

Minimum lengths
---------------

A reset must stay low until each synchronous clear that it drives has been
sampled and acted on. A synchronizer samples a falling edge at the latest two
edges after it (one period for the edge to come, with setup, and one more for
the second stage), and the clear acts on the third. One more period of margin
covers a pin edge that arrives just after a sampling edge.

============== ================================== ================================= ==================
Reset          Slowest domain it clears            Cycles of that clock              Minimum low time
============== ================================== ================================= ==================
``rst_n``      ring_clk (pending copy)             4 ring_clk cycles                 400 ns
``hst_rst_n``  clk (flush) and hst_clk (snapshot)  8 of each, the longer being        80 ns
                                                   hst_clk
``ring_rst_n`` ring_clk                            4 ring_clk cycles                 400 ns
============== ================================== ================================= ==================

``hst_rst_n`` needs only three edges of clk and of hst_clk, and we ask for
eight of each, so that its flush and its snapshot of the strip counter are safe
with margin. ``ring_rst_n`` clears only its own domain, but its 4 cycles also
let the acknowledge from the core fall and pass its synchronizer in the ring
before the first request after the release. All clocks must run during a reset.
The resets may overlap in any way and be released in any order. The interface
document gives what each port does after each release.

Modes and test
==============

The mode comes from ``test_mode[1:0]`` and ``scan_en``, which the interface
document specifies. All flops but the spare cells and the macros' BIST enable
flop (below) are scan flops, in three chains: chains 0 and 1 in the clk
domain, balanced, and chain 2 through the hst_clk domain and then the ring_clk
domain, with a lockup latch at the change. Chains are stitched by
placement after the first global placement. Once the clock tree is built, each
chain is ordered again so that the flops of one clock leaf follow each other,
and no chain ends on a synchronizer's first stage. scan_en gets a buffer tree,
and the interface document gives the modes in which it is ignored. In scan mode
the reset synchronizers are bypassed so that the reset pins control each flop
directly.

Memory BIST runs March C- at 120 MHz on all thirteen SRAMs in parallel, twice:
once with a solid background (00/11) and once with alternating bits (01/10).
The 64x64 macro is tested at addresses 0 to 63 of each march element, in the
same order. That is 2 x 10 x 512 = 10,240 operations, and done rises about
10,250 clk cycles (85 us) after the release of ``rst_n`` (10,255 in the bist
run). The test access controller holds MEN and BIST_MEN low for a cycle before
and after BIST_EN changes, as the macro datasheet requires (Operation Tables),
and keeps the functional units idle in this mode.

All thirteen macros take ``A_BIST_EN`` from one flop of the test access
controller, with no gate after it, and it is the only functional flop that the
scan chains leave out. It copies the BIST enable register while ``test_mode``
is not 01. In scan mode its input is low, so neither shift nor capture can
change it, whatever the chains load into the register, and the scan check
captures with a 1 loaded to show it.

Memory BIST is left with ``rst_n``, which may fall between any two clk edges
and during which ``test_mode`` and ``scan_en`` may change in any order. The
march's enables are cleared by the reset at once, but ``A_BIST_EN`` falls only
at a later clk edge. The register is cleared synchronously by ``rst_n`` seen
through a two-flop synchronizer, which has no reset of its own, and the output
flop follows a cycle later. ``A_BIST_EN`` therefore falls at the fourth clk
edge after ``rst_n`` (the fifth if the synchronizer's first stage resolves
late), with no access at the edges before and after it, and the clocks run
during a reset. A change of ``test_mode`` to 01 in the reset reaches the output
flop at the next clk edge, when the enables are already low. At the release
the controller waits for the synchronizer before it enters BIST, and one clk
edge with no access separates the rise of ``A_BIST_EN`` from the first BIST
access. The macros' timing views hold no check on ``A_BIST_EN``, so the
project's own check requires each edge to reach every macro within one clk
period, less the setup uncertainty, at the slow corner.

Timing exceptions
-----------------

Sign-off times the four modes with their own constraints. Functional, capture
and BIST share the clocks, port delays and exceptions of the functional
periods, and scan shift has its own. The reset pins get a zero input delay on
clk only as a start point for their bound, so the crossing bound from clk
starts at the clk registers and leaves the reset pins' paths to their own row.
It also starts at the test pins, because the layout flow times them as live
inputs on clk.

The table gives every exception with the endpoints that it covers, as the
timer reports them at the slow corner on the layout of run make-signoff-11
(commit 5589f6f). A bound and the hold or removal exception beside it cover
the same endpoints and share a row. For a case analysis the count is that of
the endpoints whose worst path changes when that line alone is left out, as
counted on release 1.2's layout (run exception-cover). Sign-off counts 30
exceptions (12 path exceptions and 18 case analyses) and, adding up each path
exception's endpoints in each mode, 40,892 excepted endpoints against
110,611 timed ones. Within a row the counts of each kind are release
1.2's, measured there, less the 70 status copy flops and the BIST enable
register that no longer take a reset, and with the new BIST enable
synchronizer, registered drop and ``pending_loaded`` added. They add up to
each row's total as measured here.

==================== ================ ====================================== ==========================================
Exception            Value and modes  Endpoints                              Why the set is right
==================== ================ ====================================== ==========================================
Crossings from clk   8.333 ns bound,  25 (15 in bist, where the code port is Listed crossing schemes, which sign-off's
                     no hold check,   idle): first stages of the code FIFO's crossing check finds in the netlist: a
                     in func, capture write pointer (6) and the pixel FIFO's ``jxr_sync`` first stage, or a FIFO word
                     and bist         read pointer (5) synchronizers, the    that is read only once the synchronized
                                      code port's 10 output registers, which write pointer shows it written. The bound
                                      take a code FIFO word, and the ring's  keeps the bits of a Gray pointer within
                                      synchronizers of ``cfg_ack``,          one period of each other.
                                      ``cfg_valid`` and BIST done and fail
Crossings into clk   8.333 ns bound,  86 (60 in bist, where the colour       As above. The pending copy stays still
                     no hold check,   converter is idle): first stages of    from a ring cycle before ``cfg_req`` rises
                     in func, capture the pixel FIFO's write pointer (5),    until the synchronized acknowledge.
                     and bist         the code FIFO's read pointer (6) and
                                      ``cfg_req`` synchronizers, the colour
                                      converter's 26 input registers, which
                                      take a pixel FIFO word, and rate
                                      control's 48-bit copy of the ring's
                                      pending configuration
hst_clk to ring_clk  10 ns bound, no  34: 33 bits of the ring's status       The first discarded strip follows the
                     hold check, in   synchronizer (sent-strip count in Gray count only in the first hst_clk cycles
                     func, capture    code, first discarded strip, overrun)  after ``hst_rst_n`` falls, and a status
                     and bist         and the scan input of chain 2's first  load within 4 ring_clk cycles of that may
                                      ring_clk flop                          read any value (interface, Status word).
                                                                             The scan input is unused while scan_en
                                                                             is low, but the layout flow times scan_en
                                                                             as a live input and needs the bound.
Reset pins           8.333 ns bound,  5,690 (2,975 in bist): the reset       Outside mode 01 a pin's rise reaches its
                     no removal       inputs of 5,400 clk flops (2,685 in    flops only through an AND with its
                     check, in func,  bist, where the held flush stops the   synchronizer's output, which the low pin
                     capture and bist clocks of the rest in the quantizer,   clears and which rises two clock edges
                                      the entropy coder and rate control),   after the release (``jxr_rst``). The pin's
                                      160 hst_clk and 124 ring_clk flops,    own path therefore only asserts, and the
                                      the data inputs of the synchronizers   release is timed from the synchronizer.
                                      of the flush, the ring's clear and the ``make reset-proof`` proves that by
                                      BIST enable's clear, and the pins' 3   k-induction outside mode 01, and its
                                      bond pads
                                                                             control run in mode 01 fails. The three
                                                                             data inputs are listed crossings. In
                                                                             capture the pins are released before the
                                                                             shift, with the clocks stopped
                                                                             (integration notes, Scan protocol). The
                                                                             bond pads need no bound, but leaving them
                                                                             out changes what the layout flow builds.
Reset pins in shift  8.333 ns bound,  5,690: as in func                      In mode 01 each pin reaches every flop
                     no removal                                              directly. The tester releases the pins
                     check, in shift                                         before the first shift and keeps them high
                                                                             through it (integration notes, Scan
                                                                             protocol).
BIST status          40 ns bound, no  2: done and fail on ``scan_out[0]``    Done and fail are sticky until ``rst_n``,
                     hold check, in   and ``scan_out[1]``                    and done rises only after the last compare
                     bist                                                    has come back, so fail is final by then
                                                                             (``jxr_mbist``). The tester strobes fail
                                                                             40 ns or more after it sees done
                                                                             (integration notes, Memory BIST). The
                                                                             testbench's BIST tests check fail 4 cycles
                                                                             after done and both pins 200 cycles later.
``test_mode[1:0]``   00 in func, 01   func 53 (bit 0) and none (bit 1),      test_mode changes only while ``rst_n`` is
                     in shift and     capture 5,743 and shift 7,713 for each low (interface, Test modes).
                     capture, 10 in   bit, bist 10,550 and 10,548
                     bist
``scan_en``          1 in shift, 0 in shift 1,970, capture 1,406, none in    Outside mode 01 the test access controller
                     the other modes  func and bist                          gates scan_en with the mode. In capture
                                                                             the tester holds it low through the
                                                                             capture pulses.
``scan_in[2:0]``     0 in func and    none                                   scan_in reaches only the scan inputs of
                     bist                                                    the chains' first flops, which are unused
                                                                             while scan_en is low, so its value does
                                                                             not matter.
==================== ================ ====================================== ==========================================

Floorplan
=========

The core is square, sized so that standard cells and macros fill 53% of it at
the start (synthesized cell area plus macro area, over core area). The die adds
the core ring, the pad ring, the bond pads and the seal ring.

=============================================== =============================================== =============
Item                                            Arithmetic                                      Figure
=============================================== =============================================== =============
512x64 macro                                    784.48 x 191.34 um (kit LEF)                    150,102 um2
64x64 macro                                     784.48 x 64.36 um (kit LEF)                     50,489 um2
Macros                                          12 x 150,102 + 50,489                           1.852 mm2
Standard cells, first synthesis at LANES = 2    3.968 mm2 total, less macros and 1.123 mm2 pads 0.993 mm2
Core area                                       (1.852 + 0.993) / 0.53                          5.37 mm2
Core side                                       square root of 5.37 mm2                         2,317 um
Core ring and clearance                         4 + 10 + 5 + 10 + 7 um                          36 um a side
Pad cell depth                                  sg13g2 pad cells, 80 x 180 um (kit LEF)         180 um
Bond pad and seal ring                          70 + 70 um                                      140 um
Die side                                        2,317 + 2 x (36 + 180 + 140)                    3,029 um
Pad row between corners                         3,029 - 2 x 140 - 2 x 180 (corner 180 x 180)    2,389 um
Longest row (west, 24 pads)                     24 x 80 um                                      1,920 um
=============================================== =============================================== =============

Releases 1.0 and 1.1 use this outline, a core of 2317.44 x 2320.92 um on the
placement grid in a 3,033 um die. Release 1.1's clock gating took the
synthesized netlist from 58,730 to 50,621 cells, so that it filled that core to
only 51.6% at the start. Release 1.2 sizes the core again, from release 1.1's
netlist, with the same pad band:

=============================================== =============================================== =============
Item                                            Arithmetic                                      Figure
=============================================== =============================================== =============
Cells and macros, release 1.1 netlist           synthesized cell area plus macro area           2,776,521 um2
Core area                                       2,776,521 / 0.53                                5.239 mm2
Core side                                       square root of 5.239 mm2                        2,288.8 um
Core on the placement grid                      4,769 sites of 0.48 um, 605 rows of 3.78 um     2289.12 x 2286.90 um
Starting utilization                            2,776,521 / (2289.12 x 2286.90)                 53.0%
Die side                                        2,289 + 2 x 356, and the 4 um that the first    3,005 um
                                                outline kept for rounding
Pad row between corners                         3,005 - 2 x 140 - 2 x 180                       2,365 um
West pitch (24 pads)                            2,365 / 24                                      98.5 um
South pitch (22 pads), north west half (11)     2,365 / 22, 1,182.5 / 11                        107.5 um
North east half (4)                             1,182.5 / 4                                     295.6 um
East (17 pads, packed around ``code_clk``)      80 um cells with 2 um gaps                      82 um
=============================================== =============================================== =============

The die is 9,030,025 um2. The pads keep their order, sides and groups, so each
pad moves along its side by at most the 28 um that the shorter row takes from
the side, and the six VDD and six VSS pads keep their places in the order. The
west row's 24 pad cells of 80 um leave 18.5 um between neighbours (19.7 um on
the 3,033 um die), and each 70 um bond pad lies within its own cell's width.

Inside the core the SRAM columns keep their 140 um gap and their channels, so
only the bands shrink. Across, the west and east bands lose 14 um each (290 um
against 304 um). Down, the three row pairs and the quantizer map take
2,028.88 um, and the four bands between them are 64.26 um on the row grid
(71.82 um before). The floorplan script derives every one of these from the
netlist and the settings and prints them.

The plan started from an estimate of 0.66 mm2 of cells (31,000 cells), which
gave a core of 2,177 um. The cell area above is that of the first synthesis
(run record "First synthesis and the choice of LANES"), and the figures move
with it as the design changes. The floorplan script computes the core from the
netlist itself and rounds it to the placement grid. The pads of each side fit
their row, the west side with 445 um to spare on release 1.2's die (469 um on
the first outline).

The data flows from west to east:

* West band: host capture flops against the west pads and, at the north-west
  corner, against the north pads; the pixel FIFO, colour conversion, the
  transform and pass one.
* Centre: the twelve coefficient SRAMs in two columns of six (bank 0 west,
  bank 1 east), paired face to face in three row pairs, one for each
  component (Y at the south). Within a pair the even macroblock parity is
  below and mirrored (MX), so that all four pin edges face one horizontal
  channel. Write data enters the channels from the west band and registered
  read data leaves them to the east.
* East band: the read mux, quantizer, adaptive scan, entropy coder, bit
  packer, code FIFO and code transmit, against the code port pads.
* North band: the quantizer map SRAM, rate control and the BIST controller.
* South band: the configuration ring, the test access controller and the
  reset logic near their pads. clk enters at the south centre.

Macros keep R0 or MX, sit on the manufacturing grid and have halos. The chip's
pins are pads, so no pin placer is used. The pad order is the inherited pinout,
given in the interface document.

Channels
--------

A channel serves four macros, one pair in each column, and holds their write
packing, read capture registers and BIST expansion. Its height comes from the
signal nets on the pins of its four macros, counted by the floorplan script
from the netlist. Ties are left out, because their cells sit at the pins. Each
macro brings about 140 nets of its own (data in 64, data out 64, address 9,
three enables), and the BIST port adds about 16 shared by all four (the two-bit
pattern, address and enables), which made 576 in the first netlist. Each read
data net counts twice, because the word that its capture flop registers leaves
the channel east as a net of its own, so the script counts 832 in releases 1.1
and 1.2. Metal3 and Metal5 run horizontally at a 0.42 um pitch, 4.76 tracks per
um for the two, and 65% of them go to these nets (3.10 a um), the rest to pin
access and the cells:

.. code::

   channel = 832 / 3.10 = 268.8 um, 272.16 um on the row grid (at least 60 um)

As a check, the busiest cut of a channel, at the gap between the columns,
carries about 360 nets: the 128 registered read bits of the west pair going
east, the two 64-bit write buses of pass one going to the east pair, the
quantizer's 64-bit write-back bus going to the west pair, and about 40
addresses and enables. They need 116 um at the same share, so the pins set the
height. The cells of a channel (256 capture flops, write muxes, hold delay
cells and BIST expansion, about 30,000 um2) fill only 30 um of rows at 60% over
its 1,600 um length. The channels carry no placement blockage, because a
partial one kept the placer out of them and pulled the capture flops away from
the pins.

The columns then stack up as three pairs of 2 x 191.34 um of macros and a
272.16 um channel, with the quantizer map (64.36 um) against the north edge.
On release 1.2's core:

.. code::

   3 x (2 x 191.34 + 272.16) + 64.36 = 2,028.88 um of the 2,286.90 um core
   (2,286.90 - 2,028.88) / 4         = 64.5 um for each of the four bands between

The script rounds the bands down to 64.26 um on the row grid. Across, two
macros and a 140 um gap between the columns take 1,708.96 um, which leaves the
west and east bands 290 um each. The gap between the columns has a soft
blockage and is left to routing, and the macro halos are 10 um. These figures
follow the netlist, and the floorplan script prints the counts and heights
that it used.

Power grid
==========

There is one domain, VDD and VSS, with the SRAMs' VDDARRAY joined to VDD. A
core ring on TopMetal1 and TopMetal2 is fed from the six VDD and six VSS core
pads. A mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) straps covers
the whole core, the SRAMs included. Metal5 straps cross each SRAM's Metal4
supply pins, and the Metal1 rails of the standard-cell rows reach TopMetal1
through via stacks.

The first estimate of the peak workload's power is 150 to 250 mW. At 1.25 times
250 mW and 1.08 V that is 289 mA a rail. The limits follow from the
specification's 2% drop at 1.25 times the power (21.6 mV a rail, or 1.6% at the
measured power) and from 70% of the DC current limits in the kit's technology
LEF. That LEF gives the limit per um of width for a wire and per cut for a via,
as the SG13G2 Process Specification lists them (section 2.15, Maximum Current
Densities):

============ ========================= ============== =============
Layer        DC limit                  70%            Sheet (ohm)
============ ========================= ============== =============
Metal1       1 mA/um                   0.7 mA/um      0.135
Metal2-5     2 mA/um                   1.4 mA/um      0.103
TopMetal1    15 mA/um                  10.5 mA/um     0.021
TopMetal2    16 mA/um                  11.2 mA/um     0.0145
Via1-4       0.4 mA a cut              0.28 mA        20 a cut
TopVia1      1.4 mA a cut              0.98 mA        4 a cut
TopVia2      10 mA a cut               7 mA           2.2 a cut
============ ========================= ============== =============

The grid is:

================================ ================================================ ==============================
Item                             Size                                             Reason
================================ ================================================ ==============================
Core ring, each net              10 um on TopMetal1 and TopMetal2, 5 um apart,    The west pad's 85 mA one way
                                 4 um from the core                               is 8.5 mA/um. The kit's TM2.bR
                                                                                  asks 5 um beside lines over
                                                                                  5 um wide
TopMetal1 straps                 5 um, 60 um pitch a net                          Drop, below
TopMetal2 straps                 5 um, 60 um pitch a net                          Drop, below
Metal5 over each SRAM            2 um, 20 um pitch a net                          Reach the Metal4 pins
Metal1 rails                     0.44 um, each row (the library's)                Fixed
Pad to ring                      the pad's 70 um core-side pin, both top layers   Current of its pad
TopVia2 arrays, ring corners     25 cuts in the 10 x 10 um overlap                85 mA needs 13 at 7 mA a cut
================================ ================================================ ==============================

The chip is one flat level, so no share of the drop budget goes to another
level. We checked the grid with a first resistive model of one rail: the mesh
as a sheet of 12.5 um cells over the 2,317 um core, the ring on its edge, the
six pads of the rail where the floorplan places them (the north pads in two
groups, the east pads packed), and 289 mA drawn evenly over the core and 2.5
times as densely in the west band.

============================================ ================== ====================
Result at 1.25 times, per rail               First model        Limit
============================================ ================== ====================
Drop, pads to the farthest strap crossing    7.4 mV             21.6 mV
Drop, strap to Metal1 rail (hot spot x3)     about 1.3 mV       with the above
Strap current, TopMetal2 / TopMetal1         3.6 / 2.5 mA/um    11.2 / 10.5 mA/um
Ring current, largest segment                31 mA (3.1 mA/um)  10.5 mA/um
West pad / others                            66 / 37 to 50 mA   sized for 85 mA
============================================ ================== ====================

The mean pad current is 48 mA, but the pads do not share it evenly. The west
pad feeds the band of the host link and half of the west ring alone. Its ring
segment and via arrays are therefore sized for at least 85 mA, and the
connections of each pad follow from the per-pad currents of the drop analysis,
not from the mean. Wider straps (10 um at 100 um) would drop 5.5 mV instead of
7.4, and the margin that we keep now covers the power estimate, which is only a
first figure until the workload run gives the activity.

Note that the grid generator joins the core ring to the core supply rails of
the pad ring at every pad, not only at the supply pads, so some supply current
also reaches the core through the rails of the signal pads. The model above
leaves that path out. The drop analysis includes it, and its per-pad currents
are the ones that count.

The peak workload is a screened colour halftone with both passes at their full
rate and every SRAM busy. At the finest set of all (QP 0) the halftone codes
about 44 bits a pixel, 4.4 times what the code port carries, so the port paces
pass two and the core works in bursts while the code FIFO drains. The workload
therefore codes the halftone at the finest QP at which every macroblock still
takes 384 cycles and a strip stays within the port's rate, QP 0x3C in all four
sets (about 6.6 bits a pixel, 43% of the coefficients nonzero). Over five
strips pass one of each strip then runs beside pass two of the one before, and
the power window runs from the later of strip 1's first pixel and strip 0's
first byte to the earlier of strip 4's last pixel and strip 3's last byte. The
window of the QP 0 halftone, where both passes overlap but the port paces them,
is measured too, and the larger power of the two is the peak workload's.

The local part of the drop is small. A Metal1 rail feeds two rows (7.56 um) and
is reached at 60 um intervals from both sides. At three times the mean current
density over the cell area (0.25 uA per um2) it carries 0.06 mA at each stack
(0.13 mA/um, under 0.7) and drops 0.3 mV. The via stack under a 5 um strap has
a row of about 10 cuts a level (0.011 mA a cut) and adds about 1.0 mV.

Verification
============

The reference model is the authority on the output, bit for bit. The
self-checking top-level testbench is written from this document and the
interface document, and checks each strip against the model.

================== ======================================================================
Run                What it covers
================== ======================================================================
workload           Phase one: four or more strips of photo-like and mixed text content at
                   the default set, at most half the coefficients nonzero and within the
                   budget; prints ``FIGURE mpixel_per_s`` with bits a pixel and the nonzero
                   fraction. Phase two: a screened colour halftone at the finest set, which
                   the code port paces. Phase three: the halftone at QP 0x3C over five
                   strips, with both passes at full rate and every SRAM busy, for the
                   power window
resets             Each reset alone, in mid-traffic, and an access in the first cycle after
                   each reset ends
hstrst             ``hst_rst_n`` in each phase of a strip, the SoC resending from the
                   status word, and both release orders against ``rst_n``
resets_random      Resets at their minimum length, alone and together, from a random start
                   state and in every cycle of a transfer between clocks
credits            Credit timing at both ports, credits across resets, pixels sent without
                   a credit, code credits held at zero
ring               ring_ld against the core's strip-start copy and between the passes, a
                   second ring_ld while a transfer is pending, configuration written under
                   ``rst_n``
r5r6               The dense macroblocks of the design review, 384 cycles each, and the
                   gap of the coder at each strip start
bist, bist_fault   March C- on all SRAMs, and a fault seen as fail
scan_func          Test pins at each code, scan_en high outside scan mode
================== ======================================================================

The reference model has its own unit tests (model tests). The project's own
scripts cover scan shift through each chain on the final netlist, a
four-state simulation in which no control output is unknown after reset,
floorplan and layer rules, clock skew and insertion delay, and
electromigration from the current files of the drop analysis.
