=========================
Pherkad-JXR release notes
=========================

After release 1.4
=================

Commit 2c5acd2 keeps release 1.4's RTL, synthesized netlist, die, pads and
pinout, and spaces the two core rings 5 um apart, as the kit's rule TM2.bR
asks. The grid is an input of placement, so the chip is placed and routed
anew. The ECO stage ends with closing rounds that clear the pins over the
slew limit and repair hold, and the final stage no longer moves a cell
(release 1.4's move stays in ``eco/final_move.tcl``). It is not a release.

``make signoff THREADS=8`` in a fresh clone of commit 2c5acd2, with an empty
build folder (run make-signoff-19), gave SIGNOFF OPEN: 27 checks passed,
among them setup (+0.059 ns), hold (+0.093 ns), DRC, LVS and the gate-level
runs. The rtl check failed and was taken as open, under the one row of
``signoff/pending``, which lists it as a fault of the command:

- Sign-off's equiv check compares the final netlist with the synthesized
  netlist, register by register. Its rtl check compares the final netlist
  with the RTL.
- On this layout the rtl check reports 284 registers of ``u_core.u_pct`` as
  differing from the RTL. It passes on the synthesized netlist and on the
  final netlist of release 1.4's flow, and its equiv check proves this final
  netlist equal to the latter register by register.
- ``make eq-final`` proves the final netlist equal to the RTL, scan enable
  low, and stands in for the rtl check. It passed on this layout.

The views' 83 read-back checks and all the project's own checks passed,
``make wide-metal-space`` with no marker among them, and the kit's extra DRC
rules found no counted marker on its GDS (run extra-drc-19). ``signoff run
--release``, which takes no open row, gave SIGNOFF FAIL with 28 checks
passed and the rtl check alone failed (run release-bars-19), so the layout is
not signed off or released. The records "TopMetal2 space between the core
rings" and "Sign-off's rtl check on the layout with the core rings 5 um
apart" in ``runs/`` give the runs.

Release 1.4
===========

Release 1.4 of Pherkad-JXR is commit 5589f6f: release 1.2's function with the
repairs and findings R42 to R50 of the design review and release 1.3's change to
``A_BIST_EN``, laid out anew from synthesis on release 1.2's die, core, pads
and pinout. Its transform is the standard's, so the coded bytes of most
strips differ from those of earlier releases. Release 1.3 was never released.

``make signoff THREADS=8`` in a fresh clone of commit 5589f6f built the layout
from an empty build folder and gave SIGNOFF PASS with 28 checks passed in 125
minutes (run make-signoff-11), with nothing in ``signoff/pending``. The views'
83 read-back checks and all the project's own checks passed on it, and
``signoff lock`` passed at the same commit. ``signoff run --release`` on that
layout gave SIGNOFF PASS with 29 checks passed (run release-1.4), its record
check finding all 35 figures within 2% of ``runs/signoff.csv``; commit
5589f6f's file differs from the one it read only in the wire length, by 17 um.
The kit's extra DRC rules found no counted marker on the same GDS (run
extra-drc-1.4). Release 1.4 is the layout that ``make signoff`` builds from
commit 5589f6f.

Open in release 1.4
-------------------

- Its two core rings run 3 um apart on TopMetal2 along the north and south
  sides, where the kit's recommended rule TM2.bR asks for 5 um beside a line
  wider than 5 um. A DRC of its GDS shows the two markers
  ``pherkad_jxr:drc:rule/TM2.bR``, at (1502.16, 339.82) and (1502.16,
  2657.72). Sign-off's DRC does not report that rule. Commit 2c5acd2 spaces
  the rings 5 um apart but is not a release.
- The fill is in no timing run, since sign-off extracts the DEF (R37).
- Dynamic drop is not analysed; sign-off judges static drop only.
- The gating proof of the quantizer is bounded at 15 cycles from reset;
  mutants 6, 29, 93 and 94 survive the testbench (mutation record), and mutant
  106 is proved equal to the RTL after reset.
- The spare flops are not on the scan chains.
- The BIST enable flop has no reset and is unknown until the fourth clk edge
  after power-up, with no access before it (R50). One clk edge with no access
  separates the rise of ``A_BIST_EN`` from the first BIST access, as the
  datasheet requires (three in release 1.3).
- The scan and BIST checks of the final netlist run without delays, and the
  reset skew check runs on the RTL with one skew, at the pixel FIFO's pointer
  copy.
- The ECO scripts of release 1.3 stay in ``eco/`` with
  ``signoff/pherkad_jxr_eco.toml``, outside make and CI; they run at commit
  83df32b.

What changed
------------

- The core transform's odd-odd step negates its second and third inputs, as
  the standard's does, in both stages (R42). The model, its decoder and the
  vectors follow.
- The code credit count holds 255 at most, counted with the byte on the port
  (R43).
- ``A_BIST_EN`` comes from one flop off the scan chains, low in scan mode,
  whose BIST enable register is cleared synchronously, so the pin falls at the
  fourth clk edge after ``rst_n`` and never next to an access (R44, with
  release 1.3's change, R35).
- The ring's status copy takes no ring reset, and ``cfg_req`` rises a ring
  cycle after its pending copy is loaded (R45, R48).
- ``overrun`` is set from a registered drop (R46). ``make reset-crossings``
  judges every register that samples what a reset clears without being cleared
  by it, and ``make reset-skew`` takes ``hst_rst_n`` to the pixel FIFO's
  pointer copy early; both run in CI.
- The reset pins' crossing waiver is one entry for each net of the reset block
  that a pin reaches, with its endpoints and reason, and the interface forbids
  trusting a status load within 4 ring_clk cycles after ``hst_rst_n`` or
  ``rst_n`` falls (R47).
- The testbench's workload adds a window with both passes at full rate, whose
  power is the peak workload's, and the power goal, the static drop and EM are
  judged at it.
- The layout constraints give the test pins three core cycles into
  ``hst_clk`` and ``ring_clk``; sign-off's modes time them as before.
- The final stage moves one cell one site east and routes its nets again,
  which clears a Metal2 spacing marker that sign-off's router check found.

Release 1.4 against release 1.2
-------------------------------

Release 1.2's column is run make-signoff-8's level of release 1.2, whose layout
is make-signoff-7's byte for byte; release 1.4's is make-signoff-11. Power is
sign-off's at the slow corner in each release's workload window: release 1.2's
is the window that the code port paces, release 1.4's the one with both passes
at full rate (the paced window draws 69.30 mW on make-signoff-9's layout, run
coder-window).

===================================== ====================== ======================
Figure                                1.2 (make-signoff-8)   1.4 (make-signoff-11)
===================================== ====================== ======================
Die, core                             3005 um, 2289.12 x     3005 um, 2289.12 x
                                      2286.90 um             2286.90 um
Cells synthesized, placed             50,621, 68,808         50,779, 68,957
Setup, slow: func, capture, bist      +0.106 ns              +0.204 ns
Setup, slow: shift                    +1.964 ns              +0.688 ns
Hold, fast: func, capture, bist       +0.095 ns              +0.096 ns
Hold, fast: shift                     +0.103 ns              +0.106 ns
Power (its workload window)           69.77 mW               79.35 mW
Static drop, VDD                      1.85 mV (0.17%)        3.72 mV (0.34%)
EM, worst at 1.25 times the power     32.2%                  41.5%
Port registers from the mean          0.110 / 0.043 ns       0.086 / 0.058 ns
A_BIST_EN, worst slack in bist        4.958 ns               3.689 ns
Wire                                  7,531,402 um           7,316,240 um
Scan chains                           5,239, 5,240, 841      5,240, 5,241, 843
DRC markers, LVS                      0, pass                0, pass
View read-back checks                 83 passed              83 passed
===================================== ====================== ======================

Release 1.3
===========

Release 1.3 of Pherkad-JXR is release 1.2's chip with one metal-only change.
Every SRAM's ``A_BIST_EN`` now follows the BIST enable register in memory BIST
mode only, so a scan capture can no longer change it next to an access, which
the macro datasheet forbids (design review R35). The change is an ECO on
release 1.2's final layout. It moves the second input of the AND gate that
drives all 13 pins from the internal scan enable to the BIST mode decode,
uses no spare cell, adds, removes or moves no cell, and routes three nets
again. Release 1.2's RTL, scripts and layout stay as they are, and ``make``
builds that layout byte for byte as it was signed off. The RTL change is
``eco/bist_enable.patch``, which make applies to a copy of the RTL, and the
layout change is ``eco/bist_enable.tcl``. The testbench, vectors, limits,
pinout and pads are those of release 1.2.

``make signoff THREADS=8`` in a fresh clone of commit 451b8a2 built both levels
from an empty build folder in 263 minutes (run make-signoff-8). Release
1.2's final DEF came out byte for byte that of run make-signoff-7 and its GDS
the same shape for shape, and its sign-off gave SIGNOFF PASS (28
passed). The ECO's sign-off, with the locked ECO limits and the ``[frozen]``
table against release 1.2's final DEF, gave SIGNOFF PASS (29
passed), with nothing in ``signoff/pending``. The read-back of every hand-off
view and the project's own checks passed at both levels, but for the
correlation of the flow's slack with sign-off's. That script stopped on a
field of sign-off's timing table longer than it allowed, since the crossing
bound now lists the clk registers. Commit 118c907 mends it, and it passed on
the same outputs.

Open in release 1.3
-------------------

- The release bars of the ECO's configuration (``signoff run --release``)
  never ran, so release 1.3 was not released. Release 1.3's chip carries
  defects R42 to R47 of the design review (the transform's odd-odd step, the
  code credit cap, ``A_BIST_EN`` at a reset in BIST, the status copy after
  ``ring_rst_n``, ``overrun`` at ``hst_rst_n``). Release 1.4 carries the ECO's
  change in its RTL with the repairs, on a layout built anew. The ECO's
  scripts stay in ``eco/``, and its make targets run at commit 83df32b.
- The fill is in no timing run, since sign-off extracts the DEF (R37). That is
  left for a later release.
- The crossing bound from clk lists every clk register now, and the test pins
  with them, because the frozen layout flow reads the same constraints. The
  hand-off views' constraints grow from about 15 kB to 1.6 MB.
- As in release 1.2, dynamic drop is not analysed, about 820 register-logic
  repair cells are explained only as far as placement, the gating proof of the
  quantizer is bounded at 15 cycles from reset, control mutants 93 and 94
  survive, and the spare flops are not on the scan chains.

What changed
------------

- ``A_BIST_EN`` is low outside memory BIST mode (the specification, section
  Modes and test; R35). In the RTL the test access controller gives the
  wrappers its register ANDed with the mode decode, as a patch on a copy.
- The scan check counts breaks of the BIST_EN rule only once the pin is
  known, and at release 1.3's level adds a capture with the BIST enable
  register at 1 that must read its word back with no break (R39). On release
  1.2's netlist that capture finds 28 breaks and a lost word.
- ``make bist-enable`` times every ``A_BIST_EN`` in BIST mode, which sign-off
  does not, since the macros' views hold no check on it (R40).
- The specification lists every timing exception with the endpoints that it
  covers, and the crossing bound from clk starts at the clk registers and the
  test pins, so that it no longer also covers the reset pins' paths (R36).
- ``make reset-proof`` proves the reset release that the reset pins' dropped
  removal checks rest on.
- The records of runs repair-trace and repair-causes say that their tables
  can't be repeated from the repository (R38).
- CI runs the testbench on the patched RTL too, and ``make signoff`` builds and
  signs off both levels.

Release 1.3 against release 1.2
-------------------------------

Both columns come from run make-signoff-8. Release 1.2's column is its level of
that run, whose layout is make-signoff-7's byte for byte. Slack is sign-off's,
the port registers' spread is the clock-tree check's at the slow and fast
corners, the ``A_BIST_EN`` edges are the scan check's with the BIST enable
register loaded with 1, and its slack is that of ``make bist-enable``.

===================================== ====================== ====================
Figure                                1.2 (make-signoff-8)   1.3 (make-signoff-8)
===================================== ====================== ====================
Spare cells used                      0                      0
Cells added, removed, resized, moved  \-                     0, 0, 0, 0
Nets routed again                     \-                     3
Wire                                  7,531,402 um           7,531,236 um
Setup, slow: func, capture, bist      +0.106 ns              +0.106 ns
Setup, slow: shift                    +1.964 ns              +1.964 ns
Hold, fast: func, capture, bist       +0.095 ns              +0.095 ns
Hold, fast: shift                     +0.103 ns              +0.103 ns
A_BIST_EN edges next to an access     28 (run scan-bist-en)  0
A_BIST_EN, worst slack in bist        4.958 ns               4.955 ns
Power                                 69.77 mW               69.77 mW
Static drop, VDD                      1.85 mV (0.17%)        1.85 mV (0.17%)
EM, worst at 1.25 times the power     32.2%                  32.2%
Port registers from the mean          0.110 / 0.043 ns       0.110 / 0.043 ns
DRC markers, LVS                      0, pass                0, pass
View read-back checks                 83 passed              83 passed
===================================== ====================== ====================

Release 1.2
===========

Release 1.2 of Pherkad-JXR is release 1.1's function on a smaller die. Its
core is sized again at the specification's 53% starting utilization from
release 1.1's netlist, 2289.12 x 2286.90 um in a 3005 um die (9,030,025 um2,
against the new goal of 9,040,000), with the same pinout order, pad sides,
supply pad places, modes and limits. The layout is new, and it fixes the four
findings of the design review on release 1.1's layout (R28 to R31) and the
three faults that the review of the new outline found (R32 to R34). The RTL,
testbench and vectors are those of release 1.1. Releases 1.0 (commit 6ab1e3d)
and 1.1 (commit 2efa007) stay buildable from their commits.

Release 1.2 is the layout that ``make signoff`` builds from commit 1cc94a4.
``make signoff THREADS=8`` in a fresh clone of that commit gave SIGNOFF PASS
on 2026-12-25 (run make-signoff-7, 28 passed), and the project's own checks
and the read-back of every hand-off view passed on the same layout, with
nothing in ``signoff/pending``. ``signoff run --release`` on that layout gave
SIGNOFF PASS with 29 passed (run release-1.2), its record check finding every
figure within its bounds. The kit's extra DRC rules passed on the same GDS
(run extra-drc-1.2).

Open in release 1.2
-------------------

- Dynamic drop is not analysed. Sign-off judges static drop only.
- About 820 of the 2,402 timing repair cells added in release 1.2 lie in
  register logic. After placement that part is limit buffers and a spread of
  rebuilt gates as wide as between two near-equal runs (run repair-causes),
  but it was not traced past placement.
- As in release 1.1, the gating proof of the quantizer is bounded at 15 cycles
  from reset, control mutants 93 and 94 survive, and the spare flops are not
  on the scan chains.

What changed
------------

- The outline (the specification, section Floorplan). The pads keep their
  order and groups, and each side's row is 28 um shorter, so the bond pads
  move (the pinout, and the integration notes' table of die, core and pitches).
- A data transition limit of 1.0 ns, an eighth of the period inside the
  library's 1.26 ns table point (the specification, section Transitions). The
  layout repairs every pin to it, and sign-off judges it on clk data in the
  func and capture modes (R28).
- ``ring_so`` keeps its 4 mA pad, with a board-load exception of its own, and
  the integration notes give every output pad's edge into the 10 pF (R29).
- The scan chains are ordered again after the clock tree, leaf by leaf, with
  the lockup latch, the domain order and the synchronizer rule kept (R30).
- The read mux is placed by channel, and its decoded select lines get planned
  fan-out trees at the mux bits in place of synthesis buffers (R31).
- The drop analysis is fed at the grid's own pad joints, which the floorplan
  check holds (R32). The spare grid is spread evenly over the core, and the
  floorplan check fails on any logic cell beyond 150 um of a group (R33).
- The planned trees of the scan enable and the reset start from ``buf_4``
  leaves, and the routed ECO goes on while its round before changed cells for
  slew or load, up to six rounds.

Release 1.2 against release 1.1
-------------------------------

Power is sign-off's at the slow corner in the halftone window. Clock insertion
and skew are the project's clock-tree check at the slow corner without
derates. Cells are counted in the final netlist by origin
(``flow/cell_origins.py``). The select repeaters are the repair buffers and
inverters on the read mux's select nets, and the largest data edge is that of
any pin but the board's at the slow corner on sign-off's extraction.

=================================== ==================== ====================
Figure                              1.1 (make-signoff-6) 1.2 (make-signoff-7)
=================================== ==================== ====================
Die                                 3033 x 3033 um       3005 x 3005 um
Core                                2317.44 x 2320.92 um 2289.12 x 2286.90 um
Starting utilization                51.6%                53.0%
Cells synthesized                   50,621               50,621
Cells from synthesis, in layout     46,442               46,244
Timing repair                       6,554                8,956
Design repair                       4,596                5,195
Planned trees (scan enable, reset,  2,417                2,601
read mux select)
Clock tree buffers                  2,557                2,471
Hold cells                          1,660                997
Select repeaters, most in series    255, 12              52, 5 (and 184 in
                                                         planned trees)
Largest data edge, slow             2.19 ns              0.95 ns
Setup, slow corner, every mode      +0.051 ns            +0.106 ns
Hold, fast corner, every mode       +0.090 ns            +0.095 ns
clk insertion, slow                 1.953 to 2.373 ns    2.008 to 2.346 ns
clk skew, slow                      0.420 ns             0.338 ns
Power, whole chip                   69.68 mW             69.77 mW
Power, sequential                   22.14 mW             22.18 mW
Power, clock network                8.85 mW              8.31 mW
Power, combinational                9.30 mW              9.87 mW
Power, pads                         27.64 mW             27.64 mW
Power, SRAMs                        1.76 mW              1.76 mW
Static drop, VDD                    2.03 mV (0.19%)      1.85 mV (0.17%)
EM, worst at 1.25 times the power   43.3%                32.2%
Wire                                7.16 m, 634,537 vias 7.53 m, 673,468 vias
Decap                               131,300 cells        117,706 cells
Spare groups, farthest cell         126, 140.6 um        126, 135.5 um
=================================== ==================== ====================

The timing repair rose by 2,400 cells. Run repair-trace found 1,600 of them on
the read mux data and at SRAM inputs, the long channel nets that release 1.1
had left at edges of 1.0 to 2.5 ns, and placement without the 1.0 ns limit
took all of those away (run repair-causes), so the rise is the price of the
limit, which the repair now meets on every pin. The smaller core added none.
Hold cells fell by 663, most of them on scan shift hops, since the chains now
follow the tree's leaves (95 now end on a scan data input, against 745 in
release 1.1).

Release 1.1
===========

Release 1.1 of Pherkad-JXR is the layout that ``make signoff`` builds from
commit 2efa007, judged whole in run make-signoff-6 on 2026-12-24 with SIGNOFF
PASS, the power goal met and the project's own checks passing but for one
listed miss (the starting utilization, below). ``signoff run --release`` on
the same layout gave SIGNOFF PASS (run release-1.1b). The layout repeats that
of runs make-signoff-4 (commit a1a9672) and make-signoff-5 (commit 248544c)
exactly: the final DEF and netlist are the same byte for byte, the GDS is the
same cell for cell and shape for shape, and so are the recorded figures and
the pictures. Between 248544c and 2efa007 the only change beside documents
and run records is the sign-off configuration's time-outs, after the first
release bars (run release-1.1) lost LVS to a time-out of its extraction. The
commits after 2efa007 add checks outside the sign-off (``make mutant-proof``,
``make gds-compare``) and change documents and run records; none touches the
RTL, the constraints, the flow or the sign-off configuration. Release 1.1 has the outline, pinout, pad ring, modes
and limits of release 1.0, and adds the specification's power goal of at most
85.0 mW at the peak workload. Release 1.0 stays buildable from commit 6ab1e3d.

Open in release 1.1
-------------------

- The starting utilization is 51.6% of the frozen core, against the
  specification's 53%. Clock gating took the netlist from 58,730 to 50,621
  cells, and the outline stays frozen. It is listed in ``signoff/pending``.
- The hold cells rose (table below), and the read mux's select still runs
  through repeater chains.
- Dynamic drop is not analysed; sign-off judges static drop only.
- The gating proof compares the quantizer with release 1.0's only for 15
  cycles from reset; the other four gated modules are proved for any depth.
- Three control mutants survive (mutation record). Mutants 93 and 94, in the
  coder, act only in a case that no locked run reaches. Mutant 105, in the
  quantizer's ring, is equal to the RTL after reset: ``make mutant-proof``
  proved it (run mutant-proof-1, commit 32eeff1, same RTL), after the
  release's sign-off.
- The spare flops are not on the scan chains, so production test reaches them
  only once a metal change uses them.

What changed
------------

- Register clock gating in the quantizer, adaptive scan, entropy coder, rate
  control and pass one (the specification, section Register clock gating),
  reviewed as design review R23 to R27 and proved against release 1.0's RTL by
  ``make gating-proof`` (four modules for any depth, the quantizer for 15
  cycles from reset).
- The clk tree is built to a 0.15 ns clock-pin slew with wider leaf clusters,
  8 to 10 levels instead of 13 to 14.
- Decap cells fill the row gaps before detailed routing, with plain fill only
  where none fits.
- 126 groups of spare cells for a metal-only change (integration notes,
  section Spare cells).
- The SRAMs' tied bit-mask pins share tie cells, up to eight pins on one.
- The routed ECO runs up to four rounds while setup or hold misses.

Release 1.1 against release 1.0
-------------------------------

Power is sign-off's at the slow corner in the halftone window (run record
"Power at the peak workload"). Clock insertion and skew are the project's
clock-tree check at the slow corner without derates. Cells are counted in the
final netlist by the name or cell that each layout step gives them
(``flow/cell_origins.py``).

=================================== ==================== ====================
Figure                              1.0 (make-signoff-3)  1.1 (make-signoff-4)
=================================== ==================== ====================
Power, whole chip                   92.62 mW             69.68 mW
Power, sequential                   36.99 mW             22.14 mW
Power, clock network                15.76 mW             8.85 mW
Power, combinational                10.47 mW             9.30 mW
Power, pads                         27.63 mW             27.64 mW
Power, SRAMs                        1.76 mW              1.76 mW
Power, leakage                      0.11 mW              0.13 mW
Cells synthesized                   58,730               50,621
Cells from synthesis, in layout     54,156               46,442
Timing repair                       8,177                6,554
Design repair                       4,671                4,596
Planned trees (scan enable, reset)  2,401                2,417
Clock tree buffers                  2,466                2,557
Hold cells                          1,319                1,660
Tie cells                           2,426                1,350
Spare cells                         0                    1,008
Clock gates                         145                  269
clk insertion, slow                 2.252 to 2.776 ns    1.953 to 2.373 ns
clk skew, slow                      0.524 ns             0.420 ns
Setup, slow corner, every mode      +0.050 ns            +0.051 ns
Hold, fast corner, every mode       +0.077 ns            +0.090 ns
Decap                               none                 131,300 cells, 4.42 nF
Die, core                           9,199,089 um2,       9,199,089 um2,
                                    2317.44 x 2320.92 um 2317.44 x 2320.92 um
=================================== ==================== ====================

The hold cells rose by 341. Most of them, as in 1.0, pad scan shift hops and
register-to-register paths between flops on different leaves of the tree:
the chains are stitched by location before the tree exists, and the gated
subtrees add leaves. In 1.0, 602 hold chains ended on a scan data input and
407 on a data input; in 1.1, 768 and 521. Ordering the chains by leaf is left
open. The rise of 288 between make-signoff-1 and make-signoff-2 was looked
into by rebuilding both through global routing. The only layout change
between them, the tie cells of commit 9e6d43b, moved the placement and so the
tree, and at the clock tree stage the difference was almost all such chain
hops (224 padded chains against 82). Through global routing it accounts for
32 cells. The rest came from the routed hold repair and was not traced.

Release 1.0
===========

Release 1.0 of Pherkad-JXR is the layout that ``make signoff`` builds from
commit 6ab1e3d, judged whole in run make-signoff-3 on 2026-12-23. That run
gave SIGNOFF PASS, and the project's own checks and the read-back of every
hand-off view passed on the same layout. ``signoff run --release`` on that
layout gave SIGNOFF PASS as well. The commits after 6ab1e3d change only the
documents and run records (``README.rst``, ``doc/`` and ``runs/``), so a
checkout of the release builds the same layout.

What is handed over
-------------------

``make signoff`` (or ``make views`` once the layout exists) writes the views
into ``build/flow/views``. None of them is committed; each is rebuilt from the
committed sources.

========================================== ===============================================================
View                                       Files
========================================== ===============================================================
GDS with seal ring and fill, as judged     ``pherkad_jxr.gds``
Abstract of the chip                       ``pherkad_jxr.lef``: outline, a pin on each bond pad
                                           (TopMetal2), obstructions on every layer
Timing models at three corners, four modes ``pherkad_jxr_MODE_CORNER.lib``, MODE func, shift, capture or
                                           bist, CORNER slow_1p08V_125C, typ_1p20V_25C or
                                           fast_1p32V_m40C, each written in a session of its own
Netlists                                   ``pherkad_jxr.v`` (logic), ``pherkad_jxr_pg.v`` (with supply
                                           pins and every instance of the layout)
Parasitics                                 ``pherkad_jxr_CORNER.spef`` at each corner's RC, as sign-off
                                           scales them
Constraints                                ``pherkad_jxr_MODE.sdc`` for the four modes, written for the
                                           final netlist
========================================== ===============================================================

``make views`` reads each view back (83 checks, all passed in run
make-signoff-3): the GDS is the judged one byte for byte; the abstract has the
die outline, one TopMetal2 pin on each of the 78 bond pads and obstructions on
every layer; the SPEF carries each corner's capacitance factor as sign-off
applies it; both netlists hold the layout's instances, and the one with supply
pins leaves no supply pin open; and at each corner and mode no setup or hold
slack of the timing model's 102 port checks is more optimistic than the flat
timing of the final netlist, with the same parasitics and constraints, by more
than 10 ps and 1% of the path's arrival. The three reset inputs are bounded by
maximum delays that a model cannot carry as such, and are listed by the check,
not judged. Each timing model was written in a session with its corner's
libraries alone, so that a fast model cannot take the slow corner's delays.

The documents that go with the views, all in ``doc/`` and ``runs/``:

- the Pherkad-JXR specification and the Pherkad-JXR interface document;
- the Pherkad-JXR pinout, generated from the final DEF of the release layout
  by ``flow/pinout.py``;
- the Pherkad-JXR integration notes: supplies and their pads, supply currents
  and drop, clocks, pad timing at the board, power-up and reset, the
  configuration ring, production test and the known limitations;
- the run records "Release 1.0: make-signoff-3 and the release bars" and "IR
  drop and electromigration at the stated load".

Results
-------

The README's status table gives every target against its measured figure and
the run that measured it. In short, at commit 6ab1e3d (run make-signoff-3):
setup +0.050 ns at the slow corner and hold +0.077 ns at the fast corner in
every mode; DRC and LVS clean; a static drop of 0.25% (2.70 mV) on VDD and
0.22% on VSS at 92.6 mW, 0.31% at 1.25 times that power against 2%; EM at
worst 53.2% of the DC limit at 1.25 times that power, against 70%; 58,730
cells synthesized and 75,612 placed on a die of 9,199,089 um2; 79.99
Mpixel/s on the bench.

Open at release
---------------

- The cell count is far above the plan's 31,000, though under the
  specification's limit of 62,000 (the Pherkad-JXR specification, section
  Data flow).
- The kit's extra DRC rules are left out of sign-off at this size, as a
  release does. They ran once, on the layout of run make-signoff-1, and found
  nothing; they have not run on the release layout.
- The scan and BIST checks on the final netlist run without delays, and the
  change of ``scan_en`` between shift and capture is timed only by the
  layout's own constraints. Scan capture patterns must mask the 832 SRAM read
  capture registers until a pattern has written the words it reads.
- The metal and active fill is not in the extracted parasitics, which come
  from the DEF; Metal2's global density is less than one point above its
  minimum.
- The die carries no decoupling cells.
- The integration notes, section Known limitations, list the functional
  limits (coder stalls near the budget at coarse sets, a slower macroblock
  with no LP or HP symbols, ``test_mode`` changed only under ``rst_n``).
