TopMetal2 space between the core rings
======================================

Release 1.4's core rings are 10 um wide and 3 um apart, and on the north and
south sides both run 2,317 um on TopMetal2. The kit's recommended rule TM2.bR
(layout rules, section TopMetal2) asks for 5 um beside a TopMetal2 line wider
than 5 um where the two run side by side for more than 50 um. A DRC of
release 1.4's GDS found two markers, at (1502.16, 339.82) and (1502.16,
2657.72), the middle of the gap on each side. Sign-off's DRC shows no such
marker. The kit's deck checks the rule as a separation between the layer and
its own wide part, and on this machine's KLayout (0.30.8) that gives no
marker, even on a test layout of two 10 um lines 3 um apart over 200 um.
Every run below is at eight threads unless it says otherwise.

The check (run ring-3um)
------------------------

``make wide-metal-space`` runs ``checks/wide_metal_space.drc`` on the final
GDS among the layout checks of ``make signoff``. It measures the space of the
whole TopMetal2 drawing layer, outside inductor regions, with a projection of
more than 50 um, and keeps the pairs under 5 um that touch a part wider than
5 um. On a test layout of five line pairs it flagged the two that break the
rule (10 um lines 3 um apart over 200 um, and a 10 um line 3 um from a 2 um
line over 100 um) and passed the three that keep it (10 um lines 5 um apart,
5 um lines 3 um apart, and 10 um lines 3 um apart over 40 um).

Run ring-3um is the grid stage of commit dd26248 with
``PDN_RING_SPACING=3.0`` in the environment, in a build folder of its own,
and its DEF merged into a GDS by ``flow/gds.py``. The check finds release
1.4's two markers and fails::

    marker TM2.bR: 3.00 um apart, run 2317.12 um, at (1502.16, 339.82)
    marker TM2.bR: 3.00 um apart, run 2317.12 um, at (1502.16, 2657.72)
    wide-metal-space: failed, 2 markers

The same run, taken on to the final stage, gave ECO rounds that changed 63,
18 and then no cells, as make-signoff-9 recorded for release 1.4's layout.
Its DEF was not compared with make-signoff-11's.

The fix
-------

Commit 199077c sets ``PDN_RING_SPACING`` to 5 um. The inner (VSS) ring keeps
its place 4 um from the core, and the outer (VDD) ring moves 2 um outward,
which leaves 7 um to the pad cells instead of 9 um. The VDD feed points in the
sign-off configuration move with it, as the grid stage writes them. With the
rings 5 um apart the check passes on the grid stage's GDS.

The placer reads the grid, and its global placement came out different from
the 120th iteration on (half-perimeter wire length 4.584459e6 against
4.584453e6 um there), so the chip is placed and routed anew.

Run make-signoff-12 (commit dd26248) stopped in the ECO stage. Its first
electrical round put three ``buf_8`` slew buffers into a full cluster of
a22oi gates in the quantizer's east band, near (2383, 748), where the
legalizer found no gap between the locked cells::

    [INFO DPL-9533] By their widths alone, 71 um^2 of cells find no place in the free pieces of rows.
    [ERROR DPL-0036] Detailed placement failed.

Commit 8964b1e lets the cells within two decap clearances (30 um) of a new or
changed cell move when that happens, and clears the decap and fill cells
there. The legalizer then moved cells by 4.3 um in all, at most 1.0 um each.

Run make-signoff-13 (commit 8964b1e) built the layout, and sign-off failed
its electrical check::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew6310/A 1.104 ns (at most 1), load_slew6309/X 1.074 ns (at most 1)

The ECO ran out of its six rounds, which changed 186, 30, 2, 5, 4 and 11
cells. The sixth round's routing took ``net6309``, 476 um from a ``buf_2``,
from 0.223 to 0.298 pF, and no round judged it again. The run was stopped
once that result was read, with 17 other checks passed and the layout
checks passed.

Commit d9ab573 repaired slew and load again in up to three closing rounds
when the rounds run out. In run make-signoff-14 those rounds changed 7, 12
and 8 cells, grew the buffer chain from ``rst_n`` to the quantizer's recovery
checks to about 50 buffers, and left the flow's setup at -0.972 ns, so the run
was stopped in its GDS stage.

Commit dd54591 sized up, in each closing round, the driver of every pin over
the 1.0 ns limit less a 5% margin, one step, with no other repair. It read the
slew of every pin, whereas the flow's slew check, like sign-off's, judged
only the two pins of ``net6309`` on make-signoff-13's layout, so the step also
sized up drivers of nets that no slew limit judges. In run make-signoff-15 its
first round sized ``load_slew6309`` up to ``buf_4`` and four other drivers one
step, its second took those four on to ``buf_16`` and ``inv_8``, and its third
found no stronger cell for the six drivers left, whose pins reach 1.0 to 2.5
ns on long wires. The flow's hold slack at clk fell from +0.094 to +0.011 ns
in these rounds. The routing of the resized cells' nets lengthened others, and
sign-off failed again::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst load_slew24326/A 1.118 ns (at most 1), u_core.u_quant.stage_valid[2]$_DFF_PN0_/SCD 1.023 ns (at most 1)

The run was stopped there. Commit 4b5b526 takes the closing rounds' pins from
the timer's own slew check of the layout constraints. On make-signoff-13's
final database that check names only the two pins of ``net6309``, and on
make-signoff-15's exactly sign-off's four.

In run make-signoff-16 (commit 4b5b526) the first closing round sized
``load_slew6309`` up to ``buf_4``, and the routing of its nets took the Q net
of ``u_core.u_quant.stage_place[2][11]``, already an ``sdfrbpq_2``, to 1.118
ns at ``hold25559/A`` and 1.046 ns at its other two pins, which the two
rounds after could not size. The run was stopped in its GDS stage. Commit
2946051 gives a driver with no stronger cell a ``buf_4`` beside it that
drives all its loads. On make-signoff-16's final database that buffer clears
the slew check on estimated wires.

In run make-signoff-17 (commit 2946051) the closing rounds sized
``load_slew6309`` up in the first, buffered that Q net in the second, and
found no pin over in the third. Their routing, though, slowed the clock leaf
``clkbuf_leaf_0__001125_`` to 0.29 ns, and the flow's hold at clk ended at
-0.004 ns, from ``u_core.u_quant.input_tag[6]`` to ``stage_tag[1][6]``. The
run was stopped early in sign-off. Commit 95b659a repairs hold in a closing
round where it misses, and ends the rounds only when no pin is over and hold
is met, in up to four rounds.

Sign-off of the new layout (run make-signoff-18)
------------------------------------------------

Run make-signoff-18 is ``make signoff THREADS=8`` in a fresh clone of commit
95b659a with an empty build folder. Its ECO stage ran six rounds, which
changed 186, 30, 2, 5, 4 and 11 cells, then three closing rounds. The first
sized ``load_slew6309`` up to ``buf_4`` (hold at +0.094 ns), the second found
the flop's Q net above at 1.118 ns and hold at -0.004 ns, added
``closing_buffer_1`` and two hold buffers, and the third found no pin over
and hold at +0.094 ns. The flow's final timing read +0.058 ns of setup and
+0.094 ns of hold at clk, with no router violation.

Sign-off's lines, times left out::

    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 284 of 11319 registers' next states differ from the RTL: u_core.u_pct.emit_valid[0], u_core.u_pct.emit_valid[1], u_core.u_pct.g_carry[0].group_values[0][0], u_core.u_pct.g_carry[0].group_values[0][10], u_core.u_pct.g_carry[0].group_values[0][11] and 279 more
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL pherkad_jxr (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

Design, size, structure, bench, placement, antenna, crossings, coverage,
equiv, parasitics, grid, corners, exceptions, clocks, constrained, sdc and
macros passed too. The equiv check proved the final netlist equal to the
synthesized netlist with ``scan_en`` low, and the gate-level runs passed. The
synthesized netlist comes from the same RTL and synthesis script as
make-signoff-11's, whose rtl check passed. The record "Sign-off's rtl check on
the layout with the core rings 5 um apart" traces the 284 differences, all in
``u_core.u_pct``, to the check itself. The layout checks beside sign-off
passed (floorplan and scan, scan shift, BIST clean and with a fault in each
SRAM, the four-state run on the final netlist, and ``wide-metal-space`` with
no marker).

Against release 1.4's layout (make-signoff-11), in sign-off's figures:

===================================== ====================== ======================
Figure                                1.4 (make-signoff-11)  make-signoff-18
===================================== ====================== ======================
Core ring space                       3 um                   5 um
TM2.bR markers (own check)            2 [1]                  0
Setup, slow: func, capture            +0.204 ns              +0.059 ns
Setup, slow: bist                     +0.204 ns              +0.178 ns
Setup, slow: shift                    +0.688 ns              +0.246 ns
Hold, fast: func, capture             +0.096 ns              +0.093 ns
Hold, fast: bist                      +0.096 ns              +0.101 ns
Hold, fast: shift                     +0.106 ns              +0.093 ns
Power, peak workload window           79.35 mW               79.55 mW
Static drop, VDD                      3.72 mV (0.34%)        2.38 mV (0.22%)
Cells placed                          68,957                 69,066
Wire                                  7,316,240 um           7,372,988 um
===================================== ====================== ======================

[1] On the grid stage with the rings 3 um apart (run ring-3um).

The views' 83 read-back checks passed before sign-off started, and
``runs/signoff.csv`` holds this run's figures. Not run to their end on this
layout when the work stopped: the checks that read sign-off's results
(``A_BIST_EN`` timing, clock trees, EM, drop maps, power window,
correlation). ``signoff run --release`` and the kit's extra DRC rules have
not run on it.
