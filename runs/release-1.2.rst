Release 1.2: the new outline and the layout findings of release 1.1
====================================================================

Release 1.2 puts release 1.1's netlist on a core sized again at 53% starting
utilization (the specification, section Floorplan), 2289.12 x 2286.90 um in a
3005 um die, and fixes the four layout findings R28 to R31 of the design
review and the three faults R32 to R34 that its review of the outline found.
The RTL is that of release 1.1. Every run below is at eight threads unless it
says otherwise.

Outline (run outline-0)
-----------------------

Commit 966fd13 changed only the core and die. Placement, the clock trees and
global routing went through on it with no overflow, and the floorplan check
read 53.0% at the start. Global routing read clk setup at -0.109 ns and hold at
-0.047 ns, against +0.201 and +0.007 on release 1.1's outline. The worst path
was the read mux's select, from ``q_source_capture`` through ten buffers to a
``nand3_1`` that took 2.10 ns into ``q_rdata``. The placement summary also
showed three cells 151.7 um from a spare group (R33).

Transition limit (run layout-1.2a, R28)
---------------------------------------

Release 1.1's worst setup path ran from the coder's ``c_ram[0]`` to ``A_MEN``
of bank 0 RAM 5 at edges of 0.95, 1.03, 1.10, 1.52 and 1.23 ns, because only
the library's 2.5 ns limit judged them. On its layout sign-off's extraction
read 8,111 pins over 1.0 ns on clk data at the slow corner, the largest
2.20 ns. Commit ed5f06c sets 1.0 ns in the layout's constraints and in the
func and capture modes on clk data (the specification, section Transitions).
The constraints of those modes name clk alone, because a limit on the design
or on the other clocks also falls on the bond pads of the output pads, whose
edges into the board's 10 pF are 3.75 ns, and sign-off's board-load exception
takes pad and macro pins only::

    error run: [[timing.macro_pin]] IO_BOND_u_pad_n11_hst_credit/pad matches no macro or pad pin (INSTANCE/PIN)

Placement repair found 2,822 slew misses against 1,302 on release 1.1 and
added 7,897 buffers against 6,027. Global routing then read +0.029 ns, and the
routed layout +0.050 ns at the flow's final timing. Sign-off's slack check
passed, and its electrical check found 27 pins over the limit, all behind one
leaf of the planned reset tree, a ``buf_2`` that reached 1.32 ns over a sparse
group of reset pins. The planned trees' kept levels are not repaired, so
commit fe069fe builds them from ``buf_4`` leaves up.

The coder's path of R28 now has 2.80 ns of slack with no edge above 0.74 ns
(layout-1.2b, sign-off's extraction). Its launch still comes through the
coder's read clock gate, 0.33 ns after the macro's clock, which the path now
affords, so the gate's place was not planned again.

Merged layout (run layout-1.2b)
-------------------------------

Commit 08da7ce carries the read mux select fix (run record "Read mux select on
the 1.2 outline"), the chains ordered by clock leaf after the tree (run record
"Scan chains by clock leaf") and the ECO's fix for its spacer list, on top of
the above. Global routing read -0.043 ns of setup on a quantizer path and
+0.072 ns of hold, with no overflow, and the routed layout +0.104 ns and
+0.095 ns in the flow's final timing, with 996 hold cells.

================================ =========== =========== ===========
Figure                           Release 1.1 layout-1.2a layout-1.2b
================================ =========== =========== ===========
Setup, flow's final timing       +0.051 ns   +0.050 ns   +0.104 ns
Hold, flow's final timing        +0.090 ns   +0.094 ns   +0.095 ns
Timing repair cells              6,554       7,774       8,956
Design repair cells              4,596       5,236       5,194
Hold cells                       1,660       2,180       996
Clock tree cells                 2,557       2,472       2,471
Planned tree cells               2,417       2,421       2,601
Synthesized cells kept           46,442      47,406      46,244
================================ =========== =========== ===========

Sign-off's slack check passed on layout-1.2b (+0.106 ns in func at the slow
corner, on the read mux), and its electrical check found two pins over the
limit::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew6185/A 1.5 ns (at most 1), load_slew6184/X 1.402 ns (at most 1)

The net is a BIST address of bank 1, which the last ECO round routed again
round bank 1's column, 480 um of detour. The ECO had stopped once timing was
met, so the net's new wire was never judged. From commit 1cc94a4 the rounds
go on while the round before changed cells for slew or load, up to six.

The same layout built again after that change (run layout-1.2c) took four
ECO rounds, whose repairs changed 26, 5, 2 and then no cells for slew or load,
and sign-off's slack and electrical checks passed on it (+0.106 ns, 0 pins
over). Its largest edge on any pin but the board's is 0.95 ns at the slow
corner, against 2.19 ns on release 1.1's layout (6,281 input pins over 1.0 ns
there, none now). The read mux select carries 52 repair buffers and inverters,
at most 5 in series, beside the 184 of its planned trees (255 and 12 on
release 1.1's layout).

Sign-off (run make-signoff-7)
-----------------------------

Run make-signoff-7 is ``make signoff THREADS=8`` in a fresh clone of commit
1cc94a4 with an empty build folder. It took 156 minutes, of which Magic's LVS
extraction took about an hour. Its final DEF is byte for byte that of layout-1.2c.
Lines of the run's summary, with the times left out::

    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS pherkad_jxr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

================================ =============================================
Figure                           make-signoff-7
================================ =============================================
Setup, slow corner, every mode   +0.106 ns (func, capture and bist; shift
                                 +1.96)
Hold, fast corner, every mode    +0.095 ns
Clock skew on clk (with derates) 0.685 ns; host-link port skew 0.106 ns;
                                 worst clock-pin slew 104 ps at typical
Cells                            50,621 synthesized, 68,808 placed, 60.1%
Die, core                        9,030,025 um2; core 2289.12 x 2286.90 um
Wire                             7.53 m, 673,468 vias, 0 router violations
Power, workload window           69.77 mW against the goal of 85.0 mW (pads
                                 27.64, sequential 22.18, clock 8.31,
                                 combinational 9.87, SRAMs 1.76)
Static drop                      VDD 0.17% (1.85 mV), VSS 0.14% (1.53 mV)
DRC, LVS                         0 markers counted, LVS clean
Bench                            79.99 Mpixel/s, 384 cycles a macroblock
Coverage, mutants                lines 99.0%, branches 97.8%; 93.3% and 85.0%
================================ =============================================

The project's own checks passed on the same layout: the floorplan check
(53.0% at the start, spare reach 135.5 um, the drop analysis fed at the grid's
pad joints), the scan shift through every chain, BIST clean and with a planted
fault in each SRAM, the four-state run, the clock trees (host-link port
registers within 0.110 ns of their mean at the slow corner), EM (32.2% of the
DC limit at worst, on VDD's TopMetal1, at 1.25 times the power), the power
window and the correlation of the flow's slack with sign-off's (largest gap
0.003 ns). The read-back of the hand-off views passed all 83 checks.

Release bars (run release-1.2)
------------------------------

``signoff run --release`` on make-signoff-7's layout, in its own output
folder with eight threads (run release-1.2), took 100 minutes, with the kit's
extra DRC rules running beside it on four threads. Magic's extraction inside
LVS took about an hour. Lines of the summary, with the times left out::

    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       30 of 30 items passed
    SIGNOFF PASS pherkad_jxr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, and the record check found all 30 figures within their
bounds of ``runs/signoff.csv``. The figures are make-signoff-7's to the
digit (setup +0.10611 ns, hold +0.095072 ns, 69.766 mW). Release 1.2 is the
layout that ``make signoff`` builds from commit 1cc94a4.

The kit's extra DRC rules ran on make-signoff-7's GDS itself, in a run of
their own (extra-drc-1.2, ``signoff run --only drc`` on a copy of the
configuration without ``extra_rules = false``, as ``make extra-drc`` writes
it, four threads). All main, extra and density decks passed with no counted
marker in 152 minutes::

    PASS  drc          3 of 3 items passed
        note: not counted: 922 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

After the release, commit 0381308 puts the ECO's test for new and changed
cells into one procedure in place of two copies. The ECO stage, run again
with it at eight threads from layout-1.2c's routed database, wrote the same
database byte for byte and took the same four rounds, so the final stage
stayed up to date and the layout is release 1.2's.

Timing repair cells, traced (run repair-trace)
----------------------------------------------

Timing repair cells rose from 6,554 to 8,956 between the two releases, and
design repair cells from 4,596 to 5,195. Run repair-trace counted them in each
stage's database and netlist of release 1.1's layout (make-signoff-5, whose
final DEF make-signoff-6 repeats byte for byte) and of layout-1.2c, and gave
each one of the final layout a class by what its buffered net reaches. Of the
2,402 more timing repair cells, 1,872 were there after placement and 528 came
with the repair after the clock trees; the ECO added two. The placement logs
show why::

                                          release 1.1     release 1.2
    slew misses before repair_design      1,302           3,113
    buffers inserted by repair_design     6,027           7,925
    setup misses before repair_timing     2,175, -5.96 ns 1,697, -3.01 ns
    buffers inserted by repair_timing     4,983           6,441

So release 1.2 started with better timing and needed more buffers to meet it,
and repair_timing rebuilt the nets that repair_design had buffered for slew,
under its own names. Release 1.1's final layout, read again at the slow corner
with the 1.0 ns limit added, had 2,079 nets over it (pad nets aside), 959 of
them on the read mux data and 846 at SRAM inputs, mostly long channel nets.

============================================ =========== =========== ======
Timing repair cells by class                 Release 1.1 Release 1.2 Change
============================================ =========== =========== ======
Read mux data, RAM output registers onward   309         1,266       +957
SRAM inputs, direct or through bank logic    568         1,210       +642
Register logic, ascan/pct/rc/quant/pass1/vlc 4,111       4,930       +819
Read mux select                              125         28          -97
Everything else                              1,441       1,522       +81
Total                                        6,554       8,956       +2,402
============================================ =========== =========== ======

The two classes that carried release 1.1's nets over 1.0 ns grew by 1,599
cells, and 69% of all the growth lies in the three channels, which are
272.16 um high in both releases. We take the transition limit as the main
cause. That is inference, since the trace removed no buffers to time the nets
again, nor placed the design with one change at a time. Run repair-causes
below did the latter at placement. The growth of about 820 cells in register
logic is not explained by the trace: release 1.1 had few nets over the limit
there and their buffer trees did not get longer.
Denser placement (59.4% against 57.4% after placement) is a candidate that was
not tested. The classes come from rules on the nets' sinks and input cones,
which place a cell that reaches both macro pins and registers with the SRAM
inputs. The scripts of the trace were written for the run and are not kept in
the repository, so the class table can't be repeated from it. The placement
log figures above can, since they come from the flow's own logs of the two
releases' commits.

Repair causes at placement (run repair-causes)
----------------------------------------------

Most of the rise is there after placement, which takes under a minute, so run
repair-causes placed release 1.2's netlist again with one change at a time
(commit 2c43cfb, four threads): B without the transition limit in the
layout's constraints, C on release 1.1's core and die, and D with both. Each
was repeated with the core two sites wider (E to H), to see how far the
counts move when nothing that matters changes. Cells after placement:

===================================== ======= ======= ======= ======= =======
Placement                             1.1     A (1.2) B       C       D
===================================== ======= ======= ======= ======= =======
Timing repair                         5,957   7,829   4,646   7,377   4,942
Same, core two sites wider            \-      7,121   4,929   7,811   4,546
Buffers on read mux data, SRAM inputs 664     2,078   583     \-      \-
Design repair                         4,211   5,284   4,099   5,274   4,421
Slew misses, repair_design            1,302   3,113   1,164   3,106   1,173
Utilization after placement           57.4%   59.9%   59.1%   58.3%   57.6%
===================================== ======= ======= ======= ======= =======

Without the limit the timing repair falls by 3,183 cells (2,192 in the
repeat), and its buffers by 1,955, more than the 1,655 that release 1.2 added
over release 1.1. The buffers on read mux data and at SRAM inputs fall to 583,
below release 1.1's 664, so the limit accounts for all of their growth and
the read mux region adds none. Release 1.1's larger outline lowers nothing. It
adds about 600 buffers with the limit kept and changes them by under 200
without it, which is the spread between the paired runs. With both changes
undone the timing repair is 1,000 to 1,400 cells below release 1.1's, so the
rest of release 1.2's placement (the read mux regions, the planned trees and
their ``buf_4`` leaves) saves about that many. Those were not told apart.

The repeats move the buffers by 11 to 152 but the logic gates that timing
repair rebuilds by 220 to 677, and the register logic by up to 816. The 526
more register-logic cells after placement are 281 buffers, which the limit
removes, and 245 gates, inside that spread. The 820 of the final layout are
most likely the same mix, but no run went past placement, so that is
inference. Release 1.1's outline fails two of the floorplan check's verdicts
in run C (the 53% start and the feed points), as it should. The runs'
scripts were written for them and are not kept in the repository, so the
table above can't be repeated from it.

Not checked
-----------

The lock check reads N/A in a clone outside the project's own folder, as in
earlier releases. The repair trace classed cells by rules, not by timing. The
placement runs of repair-causes were not taken on to the clock trees or
routing, timed, or judged for slew, and each was repeated once only.
