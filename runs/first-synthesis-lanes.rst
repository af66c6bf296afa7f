First synthesis and the choice of LANES
=======================================

The whole chip was synthesized flat at the slow corner (1.08 V, 125 C) with
the project's synthesis script and flow constraints, once for each accepted
LANES value, on the RTL of commit a36fcc6. Cell counts include the 78 pads and
13 SRAMs. Standard-cell area is the total less 1.852 mm2 of SRAM and
1.123 mm2 of pads.

===== ======= ========= ============ ================ ====================
LANES Cells   Registers Total area   Standard cells   Macroblock time
===== ======= ========= ============ ================ ====================
1     54,742  11,188    3.920 mm2    0.945 mm2        768 cycles (40 Mpixel/s)
2     59,035  11,321    3.968 mm2    0.993 mm2        384 cycles (80 Mpixel/s)
4     66,490  11,740    4.052 mm2    1.077 mm2        384 cycles (the quantizer port)
===== ======= ========= ============ ================ ====================

Per unit at LANES = 2, from the units' own synthesis runs: jxr_quant 12,472,
jxr_pct 12,032, jxr_vlc 7,847, jxr_ascan 6,301, jxr_cbuf with its twelve
wrappers 6,071, jxr_rc 3,281, jxr_pass1 2,928, jxr_pack 1,469, the link units
2,956 together, the rest under 300 each.

No value comes near the planned 31,000 cells. The nearest, LANES = 1, doubles
the macroblock time, so the sustained rate falls to 40 Mpixel/s against the
specification's goal of 79 Mpixel/s. LANES = 4 buys nothing, because a word of
the quantizer's single-port RAM needs a read and a write, which holds the
quantizer to 384 cycles a macroblock at any LANES above 2. We keep LANES = 2,
the smallest value that meets the throughput goal, and let the cell count
follow. It stays below the specification's limit of 62,000 cells, with about
3,000 left for the hold and clock-tree buffers of the layout.

Most of the growth over the plan is storage that the algorithm or the plan
fixes: the three scan states (540 flops), the double-buffered side
information for the coder (480), the quantizer's block ring (1,032), the
coder's word queue (about 700), and the second stage's DC and first-layer
results (about 1,100 bits). Clock gates on that storage already removed about
5,500 cells.
