Closure on the layout that make signoff builds
==============================================

The first whole sign-off run judged a layout saved while the flow was still
changing (first-signoff). This record follows the chip from there to layouts
that ``make signoff`` builds from a clean checkout, class by class. Runs
``make-signoff-1`` (commit e66a07b) and ``make-signoff-2`` (commit d2650e3)
are such runs, each in a fresh clone with an empty build folder, eight
threads. make-signoff-2 gave SIGNOFF PASS, and the project's own checks passed
on its layout.

Setup: the quantizer's drain path
---------------------------------

The two failing endpoints of first-signoff (-0.086 ns at the slow corner in
func, capture and bist) were ``u_quant.queue_nonzero[1:0]``, at the end of a
path of about 70 cells::

    u_core.u_quant.drain_pos[0]$_DFFE_PN0P_/Q ... remap22636/Y ->
    u_core.u_quant.queue_nonzero[1]$_DFFE_PN0P_/D     -0.0860  slack (VIOLATED)

The drain picks the next one or two coefficients from the block ring in scan
order, assembles them into a word, and the OR of the word's 64 bits became the
queue's nonzero flag. That depth is more than one 120 MHz stage in this kit
carries with margin, and the placement was not at fault (the quantizer sits in
one piece in the east band). The flag always equals the OR of its queue entry,
so commit 1710a51 drops the two flag registers and takes the OR of the queued
word when it is written, a cycle later and off the drain path. Bench,
coverage, mutants and equivalence were run again and pass. The drain's own
word registers (``queue_data``) remain the quantizer's latest endpoints, at
+0.06 ns after routing.

Skew on clk reads 0.58 ns at the slow corner (0.77 ns with derates, sign-off's
``clock_skew_ns``). It comes from the SRAM clock pins and the leaf buffers in
the pin channels, not from the quantizer's side, and the tree is bounded by
``CTS_MAX_SKEW`` (0.25 ns of estimated skew at the tree step). It is left as it
is because the worst paths do not lie across it.

Flow against sign-off parasitics (R20)
--------------------------------------

On the layout of the previous session's flow, the flow read +0.084 ns and
sign-off +0.043 ns. Both extract with the same rules file, so we compared the
extractions net by net: the layout tool's own engine gave 3.4% more
capacitance on the median net than OpenROAD's (which sign-off runs), and the
endpoint slacks differed by -0.12 to +0.04 ns. The host link inputs and the
quantizer read pessimistic, the read mux optimistic. Sign-off scales the
capacitance of one nominal extraction by 1.12 and 0.88 for its corners, where
the flow used 1.11 and 0.89.

The fix (commit 54611df): the ECO and final stages write the DEF, extract it
with OpenROAD on the kit's rules and read the result at sign-off's corner
factors. The routed repair still extracts with the layout tool's own engine at
the nominal corner, and read 0.12 ns more slack than the new extraction on the
same database, so its margin dropped from 0.25 to 0.15 ns and the rounds after
it repair setup on the new extraction with a margin of 0.02 ns.

=============================== ===================== ===================== =====================
20 worst endpoints              previous flow         make-signoff-1        make-signoff-2
=============================== ===================== ===================== =====================
setup, flow minus sign-off      -0.121 to +0.040 ns   -0.002 to +0.001 ns   -0.002 to +0.000 ns
hold, flow minus sign-off       -0.001 to +0.014 ns   0.000 ns              0.000 ns
worst setup, flow / sign-off    +0.084 / +0.043 ns    +0.045 / +0.045 ns    +0.050 / +0.050 ns
=============================== ===================== ===================== =====================

``make correlation`` writes the whole table for every run of ``make signoff``.
The first rows of the two runs::

    before                                                 flow sign-off    gap
    u_core.u_cbuf.c_rdata[40]$_DFF_P_/D                   0.084    0.043 +0.040
    u_core.u_hrx.data_q[20]$_DFF_P_/D                     0.051    0.151 -0.100
    u_core.u_quant.queue_nonzero[0]$_DFFE_PN0P_/D         0.089    0.196 -0.107
    after
    u_core.u_pass1.word_bits[0][6]$_DFF_P_/D              0.045    0.045 -0.001
    u_core.u_quant.queue_tag[1][6]$_DFFE_PN0P_/D          0.057    0.057 +0.001
    u_core.u_cbuf.c_rdata[61]$_DFF_P_/D                   0.056    0.057 -0.001

Capacitance and slew
--------------------

The two nets over 300 fF in first-signoff are gone on the new layouts, and
make-signoff-1 found no pin over its capacitance limit. Its electrical check
failed on 55 SRAM mask pins (``A_BM``) over the 0.595 ns slew limit, up to
1.106 ns. Their net is the tie net of the bit masks, which the new tree builder
had taken for a high-fanout signal: its kept buffers stopped the tie cells from
being split. Commit 9e6d43b leaves nets driven by a tie cell to the tie cells.

Cell growth (R21)
-----------------

Cells by origin, from ``flow/cell_origins.py`` on the final netlists (fill and
tap cells left out):

==================== ============== ============== ==============
Origin               first-signoff  make-signoff-1 make-signoff-2
==================== ============== ============== ==============
synthesis            55,071         52,895         54,156
ties                 2,427          4 [1]_         2,426
timing repair        7,968          8,962          8,177
design repair        6,507          4,420          4,671
planned trees        0              3,439 [1]_     2,401
clock trees          3,310          2,526          2,466
hold                 1,031          1,058          1,319
pad ring             78             78             78
antenna diodes       16             14             0
scan, macro pins     4              8              9
placed, all          76,412         73,404         75,703
==================== ============== ============== ==============

.. [1] The tree of the bit masks' tie net, removed again by commit 9e6d43b.

The synthesized netlist has 58,763 cells with the pads. Two nets were left to
repair and came out as long chains: the scan enable (11,473 loads) with 2,364
buffers up to 30 deep, and the core reset behind its scan bypass (5,399 loads)
with 1,035 buffers up to 23 deep, which put the reset's recovery path through
30 cells. Commit 2b41946 builds every signal net of 1,000 loads or more as a
tree at placement, in groups of eight by location with a buffer at each
group's centre, and keeps its two lower levels from the repairs. The cells'
fanout limit of 8 sets such a tree at about one buffer for seven loads (1,641
and 773 here), so the count cannot fall much further. In make-signoff-2 the scan enable
takes 1,728 buffers at most 14 deep and the reset 875 at most 25 deep, against
2,364 (30 deep) and 1,035 (23 deep) before. The remaining depth is repair on
the top levels of the trees, where their nets cross the die. The placed count
fell by 700 cells only, because the fanout limit and the tie cells fix most of
it. The hold cells rose by 288, which was not looked into.

Timing repair (about 9,000 cells) is mostly the drain path above and the read
mux from the capture flops to the east band, about 1 mm of wire per bit. It
was not planned further in this round.

Power window (R22)
------------------

The power check reads the workload's activity from 703,938 to 751,578 ns, the
overlap of pass one on halftone strip 1 and pass two coding strip 0 at the
finest set (44.5 bit/pixel, 99% of coefficients nonzero). ``make power-window``
gives the access duty of each SRAM in that window and its power, which comes
from the macros' own Liberty (internal power tables), not from an estimate.
From make-signoff-2 (make-signoff-1 read the same to the digit):

=================== ============ =========== ============ =============
SRAM                select       read        write        power mW
=================== ============ =========== ============ =============
bank 0, RAMs 0 to 5 5.6 to 9.0%  3.4 to 5.6% 2.2 to 3.4%  0.10 to 0.14
bank 1, RAMs 0 to 5 8.0 to 8.7%  0           8.0 to 8.7%  0.17 to 0.18
quantizer map       0.5%         0           0.5%         0.004
=================== ============ =========== ============ =============

Bank 0 holds strip 0, which the quantizer reads and writes back and the coder
reads; bank 1 takes strip 1 from pass one. The quantizer map is written once a
macroblock and read only at strip boundaries, outside the window. The 13 SRAMs
draw 1.76 mW of the 92.6 mW. We took the duty to be set by the data flow (one
word of a component per access, 384 cycles a macroblock), so that a denser
image could not raise it. That was not measured and did not hold: in this
window the code port paces pass two, which runs less than half the time, and a
halftone coded within the port's rate keeps both passes and every SRAM busy
(record "Repair of release 1.3's defects", section Power windows).

Clock trees and the port rule
-----------------------------

On one layout of the previous session the clock-tree check read 0.328 ns
between a host-link register and the mean of the 39 port registers, against
300 ps. Its cause was the ECO's useful skew, which may put up to three buffers
in front of a register's clock pin and had taken a port register. Commit
54611df keeps the port registers out of useful skew. The clock-tree check read
0.116 ns slow and 0.043 ns fast on make-signoff-1, and 0.108 ns slow and
0.031 ns fast on make-signoff-2.

Density fill
------------

make-signoff-1 still had the metal-only fill: AFil.g, GFil.g, M2.j, M2Fil.h (4
windows) and M5Fil.h (9) failed, and that run also ran the kit's extra rules
(lost from the configuration with the crossing entries, commit e2a2d64), which
found nothing else in 70 minutes.

The kit's fill script was tried for Activ and GatPoly on this die: flat, it
grew past 30 GB and was stopped; in deep mode it had not finished after 40
minutes. Its metal fill stays in the flow, run in place from the PDK, and
``flow/fill.py`` adds Activ and GatPoly patterns outside the cell outlines and
tops up the metal bins that the kit's fill leaves under 45% (commit d95e76b).
make-signoff-2 passed DRC with no marker (the 922 bond pad markers, which the
deck does not count, aside), and LVS.

On the previous flow's layout the fill raised the global densities from
31.8% to 38.4% (Activ, at least 35%), 13.1% to 18.2% (GatPoly, 15%) and 34.0%
to 36.0% (Metal2, 35%), and cleared the 22 window markers. Metal2 keeps less
than one point over its global minimum, because the pad ring, a quarter of the
die, is kept free of fill. The fill is not in the extracted parasitics, which
come from the DEF, so its effect on timing is not counted.

Unconnected supply
------------------

The floorplan and scan check, which CI runs on the placed DEF, stops on a
supply pin without a net. It was seen to fail on a copy of the placed DEF with
the ``VDDARRAY!`` pins dropped from the VDD net::

    FAIL  supplies                 13 unconnected, such as {u_core.u_cbuf.u_bank\[0\].u_ram\[0\].u_macro/VDDARRAY!} ...

with exit status 1, while every other item passed.

The layout picture
------------------

The earlier README picture read as if RAMs 1 and 2, and RAMs 3 and 4, were
pairs around dark pin channels. It showed the floorplan that
``flow/floorplan.tcl`` builds, but its labels misled: they were OpenROAD's
instance names, clipped at the macro centres, and the dark strips are the two
hard placement blockages (71.82 um tall, across both columns) between the backs
of RAMs 1 and 2 and of RAMs 3 and 4. In the DEF the even RAMs are placed
mirrored (MX) with their pins on the top edge and the odd RAMs in R0 with their
pins on the bottom edge, so RAMs 0 and 1, 2 and 3, 4 and 5 face each other
across the 272 um pin channels. The pictures are now drawn with labels of
their own (bank, RAM, channel), and a second picture shows the array with the
channel logic, the read capture flops and the read mux registers.

Runs
----

make-signoff-1
~~~~~~~~~~~~~~

SIGNOFF FAIL: 24 checks passed. Slack passed in every mode (setup +0.045 ns,
hold +0.072 ns), and so did LVS, IR (0.25%, 2.7 mV at 92.4 mW), clocks,
gatesim, equivalence and mutants. It failed crossings (the lost entries),
electrical (the tie net), record (the pending row that no longer failed),
slack (likewise) and DRC (density, listed). The project's own checks all passed
on its layout: scan shift with the SRAMs idle (0 of 91 pins active in 47,272
shift edges), BIST clean and with a fault in each of the 13 SRAMs, the
four-state run on the final netlist, clock trees, EM (worst 40.4% of the limit,
Metal1), correlation (largest gap 2 ps) and the power window.

make-signoff-2
~~~~~~~~~~~~~~

SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and
record had nothing to judge (the record was written with ``--record``, and
runs/signoff.csv holds it). Setup +0.050 ns and hold +0.077 ns at their corners
in every mode, DRC 0 and LVS clean, static drop 0.25% (2.70 mV) at 92.6 mW,
58,730 cells synthesized and 75,612 placed (59.1%), die 9,199,089 um2. The
project's checks all passed on the same layout:

================ ==========================================================
Check            Result
================ ==========================================================
floorplan, scan  every item, the starting utilization 52.9% of the frozen core
scan shift       chains of 5,239, 5,240 and 841 flops, no wrong bit, every
                 SRAM select and enable low in 47,272 shift edges, the word
                 written in capture read back
BIST netlist     clean in 10,253 cycles; a planted fault found in each SRAM
four-state       no control output unknown after reset, 8,192 pixels coded
clock trees      port registers within 0.108 ns (slow) and 0.031 ns (fast)
EM               worst VDD 40.1% (Metal1), VSS 53.2% (Metal1) of the limit
correlation      largest gap between flow and sign-off 2 ps
power window     every SRAM accessed, 1.76 mW of 92.6 mW
================ ==========================================================

Not run here: the kit's extra DRC rules (left out at this size, as a release
does), and any check of the hand-off views, which ``make signoff`` did not
build at that commit.

Release bars
~~~~~~~~~~~~

``signoff run --release`` on the same layout (its own output folder, eight
threads, 52 minutes) gave ``SIGNOFF PASS pherkad_jxr: 30 passed``, with frozen,
rebuilt, levels and faults not applicable and the kit's extra rules left out,
as a release of over 10,000 cells does. ``make views`` and ``make pinout``
(commit 89841a3, whose flow stages are those of d2650e3) then built the
hand-off views from that layout and read each one back.

make-signoff-3
~~~~~~~~~~~~~~

The release run, ``make signoff`` from a clean clone of commit 6ab1e3d on a
new machine, gave SIGNOFF PASS with every figure equal to make-signoff-2, and
the release bars passed on its layout. Its record is "Release 1.0:
make-signoff-3 and the release bars".
