Power at the peak workload
==========================

The specification's goal for release 1.1 is at most 85.0 mW in sign-off's
power check: the halftone strip at the finest quantizer set with both passes
running and every SRAM accessed, at the slow corner, on the final netlist with
its extracted parasitics. Release 1.0 gave 92.62 mW. This record splits that
figure, chooses the changes from the split, and gives the result.

Release 1.0 by group and unit
-----------------------------

Run power-1.0 is sign-off's power check alone (``--only power``) on the layout
that ``make gds`` builds from commit bd585d5, whose figures equal release 1.0's
(make-signoff-3): 92.619 mW, the window from 703,938 to 751,578 ns of the
workload run. ``flow/power_breakdown.py`` splits its instance table. Flops keep
their unit's name through synthesis, and each clock buffer and gate is shared
among the registers and SRAMs below it. Synthesized logic is flat, so
combinational power is split by origin only.

================= ============ ========== ============= ======= ========
Unit              Sequential   Clock      Flops         uW per  Gated in
                  mW           network mW               flop    1.0
================= ============ ========== ============= ======= ========
``u_pct``         9.13         2.68       3,585         2.55    most
``u_quant``       6.99         3.56       1,878         3.72    none
``u_vlc``         5.58         2.34       1,455         3.84    none
``u_cbuf``        3.80         1.91       968           3.92    none
``u_ascan``       3.84         1.72       1,020         3.76    none
``u_pass1``       1.98         0.80       458           4.33    none
``u_rc``          1.87         0.82       468           4.00    none
FIFOs             1.66         0.74       814           2.0     most
all others        2.13         1.19       675
================= ============ ========== ============= ======= ========

================================== ======= ========================================
Group                              mW      Where it goes
================================== ======= ========================================
Sequential                         36.99   clock pins of 11,320 flops, above
Pads                               27.63   ``code_clk`` 10.17 into the board's
                                           10 pF at 100 MHz, each code data pad
                                           about 1.85, ``hst_credit`` 0.51
Clock network                      15.76   2,466 tree buffers and 145 gates, above
Combinational                      10.47   synthesized logic about 5.2, design
                                           repair 3.51, timing repair 1.57, hold
                                           0.17
SRAMs                              1.76    the macros' Liberty
Leakage                            0.11
================================== ======= ========================================

Two thirds of the chip's power is its clock: the flops' clock pins and the
tree that drives them. Five units that had no gates (quantizer, adaptive scan,
entropy coder, rate control and pass one) take 20.26 mW of sequential and
9.24 mW of clock network power, 32% of the chip, for 5,279 flops at 3.7 to
4.3 uW each, while the gated transform's flops take 2.55 uW each. In the
halftone window the code port paces pass two (44.5 bit/pixel, 99% of the
coefficients nonzero), so the quantizer and pass one wait for the coder most of
the time and their registers hold. This window is therefore not the peak; the
record "Repair of release 1.3's defects" measures one with both passes at full
rate. The pads are set by the interface: the
forwarded clock runs on every cycle and the data pads already switch under
bus-invert, so they are left as they are. Repair and hold cells take 5.25 mW,
of which design repair on the scan enable and reset trees takes nothing in the
window.

Changes chosen
--------------

================================== ==========================================================
Change                             Reason from the split
================================== ==========================================================
Register clock gating in the five  29.5 mW of clock power in registers that mostly hold; the
ungated units (RTL)                specification's section Register clock gating gives the
                                   groups, and design review R23 to R27 its faults and fixes
Clock tree to a 0.15 ns slew aim   13 buffer levels, of which 3 to 4 on each free branch only
and leaves up to 300 um            pad it to the slowest gated one; 2,125 buffers at the clock
                                   tree stage
================================== ==========================================================

Result of the gating and the tree
---------------------------------

Run power-1.1a is sign-off's checks power, slack, clocks and electrical on the
layout that ``make gds`` built from commit ebad092: the gated RTL and the new tree,
before decap, spare cells and shared ties, and with rate control's
configuration copy still gated (taken out again below, 49 flops). The same
split of its 68.60 mW:

================= ============ ========== ======= ============ ========== =======
Unit              1.0 seq. mW  1.0 clock  1.0 uW  power-1.1a   power-1.1a 1.1a uW
                               mW         /flop   seq. mW      clock mW   /flop
================= ============ ========== ======= ============ ========== =======
``u_quant``       6.99         3.56       3.72    2.00         0.98       1.06
``u_vlc``         5.58         2.34       3.84    1.53         0.72       1.05
``u_ascan``       3.84         1.72       3.76    0.10         0.17       0.10
``u_pass1``       1.98         0.80       4.33    1.41         0.48       3.08
``u_rc``          1.87         0.82       4.00    0.36         0.24       0.77
``u_pct``         9.13         2.68       2.55    9.04         2.10       2.52
``u_cbuf``        3.80         1.91       3.92    3.74         1.89       3.87
================= ============ ========== ======= ============ ========== =======

================== ========= ============ ==========
Group (mW)         1.0       power-1.1a   Change
================== ========= ============ ==========
Sequential         36.99     21.94        -15.05
Clock network      15.76     8.16         -7.60
Combinational      10.47     9.11         -1.36
Pads               27.63     27.64        0
SRAMs              1.76      1.76         0
Leakage            0.11      0.10         0
Whole chip         92.62     68.60        -24.02
================== ========= ============ ==========

The five units' registers fell from 29.5 to 8.0 mW. The adaptive scan's flops
load only when the quantizer completes a block, and now take 0.10 uW each.
Pass one keeps about 200 pipeline flops that load on every cycle and have no
enable to gate, so it gains least. The clock network fell by half, from the
gates and from the tree with fewer levels (2,466 buffers in 1.0, 2,495 here,
but most of them now below a closed gate). Design and timing repair fell from
5.08 to 4.27 mW. The pads are unchanged, as expected.

The same run missed setup by 0.022 ns at one endpoint, a read mux register
(``u_cbuf.q_source_capture[2]`` to ``u_cbuf.q_rdata[62]``, through a chain of
four ``inv_1`` repeaters on the select and an ``a22oi_1`` driving 164 fF). The
flow's routed ECO had stopped after two rounds at -0.023 ns, so it now runs up
to four rounds while setup or hold misses.

One fault showed in the bench before this layout was built. With rate
control's configuration copy gated, the random-start run (``resets_random``)
failed in 4 of 12 start states (seeds 4, 5, 9 and 11): the first strip after
power-up began with a wrong byte. Swapping release 1.0's modules back one at a
time placed it in rate control, and putting that one group back on its load
mux alone cleared it in 16 of 16 start states. The copy and its valid flag are
read at once after reset (``core_need_cfg``) and their gate stays closed while
the reset is held.

The cause was traced later (run rc-trace, with the gated copy of commit
8556985's parent, whose RTL differs from release 1.1's in this module alone,
and three display lines on ``clk_rst_n``, ``cfg_valid`` and ``current``). The
simulator, started from random values at seeds 1 to 16, failed at seeds 8, 11
and 14 with the same wrong first byte. In each of them ``clk_rst_n`` started
low, so it had no falling edge, and the gate's latch started closed, so the
gated clock had no rising edge: the register's process, which runs on either
edge, never ran, and ``cfg_valid`` came out of the 7.2 us reset at its start
value 1. In 10 of the 16 starts ``current`` kept its start value in the same
way, which is harmless while ``cfg_valid`` is 0. With the copy on its load
mux, the free-running clock runs the reset branch at every edge while the
reset is low. In silicon the reset pin clears the flop by its level, edge or
none, so the gated form is not wrong there; the fault is one of the simulation
model at power-up. Other gated groups meet the same start in the simulation,
and the random-start run passes with them at all 16 seeds; that each is written
before it is read is inferred from that, not traced. The seeds differ from
those of the first runs, whose start states were drawn another way. The group
is 49 flops that load once a strip, so it stays ungated.

The release layout
------------------

Decap, spare cells and shared ties came next (commit f40fabd's flow, with the
configuration copy ungated), and the routed ECO now takes more rounds where
setup misses. Sign-off's power on that layout (run power-1.1b, commit 423b924's
flow) is 69.68 mW, 1.08 mW above power-1.1a:

================== ============ ========== ==========================================
Group (mW)         power-1.1a   release    Cause
================== ============ ========== ==========================================
Sequential         21.94        22.14      49 configuration flops ungated again
Clock network      8.16         8.85       2,557 tree buffers against 2,495; not
                                           traced further
Combinational      9.11         9.30       design repair 3.22 to 3.44 mW
Leakage            0.10         0.13       131,300 decap cells
Whole chip         68.60        69.68
================== ============ ========== ==========================================

The release layout is 22.94 mW (24.8%) below release 1.0 and 15.32 mW below
the specification's goal of 85.0 mW. Run make-signoff-4 judges it whole.
