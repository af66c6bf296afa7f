Scan chains by clock leaf
=========================

Release 1.1's layout database holds 1,622 cells named by hold repair (its
release notes give 1,660), and most of them pad scan shift hops and register
paths between leaves of the clk tree. The chains were stitched by location
right after the first global placement, before the tree existed. With clusters
of at most eight sinks the tree on the release 1.2 outline has 1,809 leaf nets
under the scan flops, and at the clock tree stage of commit 966fd13 7,926 of
the 11,316 shift hops joined flops on different leaves. Where the receiving
leaf is the later one, a hop is only a clock-to-output and a short wire long,
so it misses hold at the fast corner and gets delay cells.

Fix
---

The chains are still stitched by location at placement, which CI checks, and
the clock tree stage orders them again right after the trees are built and
before its timing repair. Each section of a chain (scan_in pad to the end,
or to and from the lockup latch on chain 2) keeps its flops and its two end
flops, so the partition into chains, the domain order, the lockup latch and
its clock, the scan_in pads and the scan_out muxes are all as before. Between
the ends, the flops are taken leaf net by leaf net, the leaves in the same
serpentine column order as the stitch at placement (by the location of the
leaf's driver), and inside a leaf the nearest flop next. A gated leaf is a
leaf like any other. A synchronizer's two stages move as one unit, so the
second stage follows the first. Buffers and hold cells that only served a
hop of the old order are removed with their nets (16 cells), and no net is
left without a load. The clock tree log now reports::

    scan: chains ordered by clock leaf, 1877 of 11316 shift hops cross leaves, 16 cells of the old order removed

Placement is byte for byte that of commit 966fd13. The mean shift hop grows
from 25.1 to 32.4 um (about 82 mm of wire in all).

Results
-------

Both layouts were built from the same placement with four threads. The before
column is commit 966fd13, with the ECO stage's fix below. Cells are counted in
the database after the stage, by the pins that the chain of hold cells ends
on.

=============================== ======== ======== ======== ========
Hold cells, by end point        cts      cts      eco      eco
                                before   after    before   after
=============================== ======== ======== ======== ========
Scan data input (SCD, latch D)  128      24       388      95
Flop D input                    272      270      525      492
SRAM input                      154      142      363      335
Port or pad                     0        0        0        0
Other pins                      4        6        43       42
Several of these                13       11       41       33
Total                           571      453      1,360    997
Inserted by the stage itself    448      330      228      204
=============================== ======== ======== ======== ========

Counted the same way, release 1.1's final database has 745 on scan data
inputs, 499 on flop D inputs, 292 on SRAM inputs, 25 on other pins and 61 on
several, 1,622 in all.

The final layout holds 66,825 cells at 59% utilization, against 66,484 in the
before layout after its ECO. Shift hops across leaves fall from 7,926 to 1,877
at the clock tree stage, and from 8,014 to 1,912 after the ECO, whose skew
buffers split some leaves. The hops that still cross are the steps from one
leaf to the next (1,809 leaves under three chains) and a few for the
synchronizers.

=============================== ================== ==================
Worst slack (ns)                before             after
=============================== ================== ==================
cts, setup clk / all clocks     +0.614 / +0.241    +0.645 / +0.241
cts, hold clk / all clocks      +0.100 / +0.100    +0.101 / +0.101
grt, setup clk / all clocks     -0.109 / -0.109    +0.172 / +0.118
grt, hold clk / all clocks      -0.047 / -0.047    +0.063 / +0.063
grt, TNS setup / hold           -0.217 / -0.090    0 / 0
eco, setup (TNS)                -0.110 (-3.386)    -0.031 (-0.406)
eco, hold                       +0.076             +0.077
sign-off, setup / hold          not run            +0.010 / +0.077
=============================== ================== ==================

After the ECO the flow's worst setup path before the change was in the
quantizer (``queue_data`` at -0.110 ns). After it, the flow reads -0.031 ns
on the bound from ``test_mode[1]`` to the resets of the code FIFO's write
pointer synchronizers (recovery on hst_clk, five endpoints), which the chain
order does not touch. Sign-off's slack and electrical checks on the final
layout passed every item, with the figures in the last row::

    PASS  electrical   37 of 37 items passed, 579 s
    PASS  slack        78 of 78 items passed, 581 s
    figures: period_ns=8.333 setup_slack_ns=0.009539 hold_slack_ns=0.076797

On the final netlist ``make scan-shift`` traced all three chains (5,239,
5,240 and 841 flops, no inversions, as the layout reports) and flushed,
loaded, captured and unloaded every chain without a wrong bit.

ECO stage
---------

At commit 966fd13 the ECO stage stopped in its first electrical round, with
and without this change, on a cell that had already been removed. When the
cells changed in a round included decap or fill cells, the clearing of room
around changed cells took them in too, so a spacer could remove itself or
another spacer still on the list. Spacers are now left out of the changed
cells that the clearing works around.

Not checked
-----------

Sign-off ran its slack and electrical checks on the final layout, and nothing
else. The equivalence check, the BIST and four-state netlist simulations and
the floorplan pictures were not run. The floorplan check passes every scan
item but fails as it did at commit 966fd13, because the starting utilization
now passes while signoff/pending still lists it. The before layout was not
taken through the final stage. The extra cells of the clock tree stage's setup
repair (1,678 buffers inserted against 995 before) come from that repair's own
path and were not traced.
