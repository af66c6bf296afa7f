Release 1.1: make-signoff-4 to make-signoff-6 and the release bars
==================================================================

Run make-signoff-4 is ``make signoff THREADS=8`` in a fresh clone with an
empty build folder. It started at commit 122d8be and built every stage from
synthesis to the GDS and the pictures, and then stopped in the views'
read-back: the flat timing check found 1,192 unannotated nets where it allowed
only the 58 port nets, because the 1,134 outputs of the spare cells are open
and have no wire to extract. Commit a1a9672 taught the read-back to count
those outputs. ``make signoff`` ran again in the same clone at a1a9672, where
every flow stage was up to date (their inputs' content had not changed), and
built the views, judged the layout whole with ``--record`` and ran the
project's own checks. The first part took 54 minutes and the second 2 hours
14 minutes, of which the kit's DRC and LVS took most, beside a run of the
extra DRC rules on the same GDS.

The layout repeats exactly: its final DEF is byte for byte that of the
working build at commit 4b6181b with the ECO rounds of 423b924 (run power-1.1b),
on which sign-off's power, slack, clocks and electrical checks had run first.

Sign-off
--------

Lines of the run's summary, with the times left out::

    signoff 1.6d: pherkad_jxr (block, ihp-sg13g2)
    PASS  slack        78 of 78 items passed
    PASS  clocks       38 of 38 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pherkad_jxr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

================================ =============================================
Figure                           make-signoff-4
================================ =============================================
Setup, slow corner, every mode   +0.051 ns (func and capture; bist +0.116,
                                 shift +2.48)
Hold, fast corner, every mode    +0.090 ns
Clock skew on clk (with derates) 0.803 ns; host-link port skew 0.110 ns;
                                 worst clock-pin slew 106 ps at typical
Cells                            50,621 synthesized, 66,591 placed, 57.8%
Die, core                        9,199,089 um2; core 2317.44 x 2320.92 um
Wire                             7.16 m, 634,537 vias, 0 router violations
Power, workload window           69.68 mW against the goal of 85.0 mW (pads
                                 27.64, sequential 22.14, clock 8.85,
                                 combinational 9.30, SRAMs 1.76)
Static drop                      VDD 0.19% (2.03 mV), VSS 0.14% (1.52 mV)
DRC, LVS                         0 markers counted, LVS clean
Bench                            79.99 Mpixel/s, 384 cycles a macroblock
Coverage, mutants                lines 99.0%, branches 97.8%; 93.3% and 85.0%
================================ =============================================

The bounds that the run printed are those of release 1.0, with two changes:
72 of 37,651 compare points of the RTL comparison rest on 20,000 random cycles
(137 in 1.0), and three control mutants survive (93 and 94 in the coder's
walker, 105 in the quantizer's ring), all drawn anew by the gating's changed
expressions. The mutation record gives the argument for each.

Project checks on the same layout
---------------------------------

================ ==========================================================
Check            Result
================ ==========================================================
floorplan, scan  every item but one; starting utilization 51.6% of the frozen
                 core, against 53% (listed in signoff/pending)
scan shift       chains of 5,239, 5,240 and 841 flops, flushed, loaded,
                 captured and unloaded with no wrong bit, through the 269
                 clock gates; every SRAM select and enable low in 47,272
                 shift edges; a word written in capture and read back
BIST netlist     clean in 10,253 cycles; a planted fault found in each of the
                 13 SRAMs
four-state       no control output unknown after reset; 8,192 pixels in,
                 10,079 code bytes out
clock trees      clk 1.953 to 2.373 ns at the slow corner (skew 0.420 ns),
                 port registers within 0.084 ns (slow) and 0.022 ns (fast)
EM               worst 43.3% of the DC limit (VSS, Metal1) against 70%
correlation      largest gap between the flow's and sign-off's slack 3 ps
power window     every SRAM accessed, 1.76 mW of 69.68 mW
views            83 read-back checks passed
================ ==========================================================

The floorplan check failed on the starting utilization in this run. Clock
gating took the synthesized netlist from 58,730 to 50,621 cells, and the core
outline that release 1.0's netlist set stays frozen, so the start fell below
the check's window of 52 to 55%. The miss is listed in signoff/pending with its
figure, the check prints it as open (commit d2787c8), and the check passed
so on the same layout. Raising the figure would take a smaller core, which the
frozen outline forbids, or added logic, which the specification rules out.

The scan shift check counted 17 macro clock edges against the datasheet's
BIST_EN rule (13 in 1.0), in the capture cycles, where the loaded pattern
drives the macros' BIST enable, as the integration notes describe.

The kit's extra DRC rules ran once, in a run of their own (extra-drc-1.1,
``signoff run --only drc`` on a copy of the configuration without
``extra_rules = false``, which ``make extra-drc`` writes). They read the GDS of
the working build of power-1.1b, streamed from the same final DEF as
make-signoff-4's; the two GDS files differ in bytes and were not compared
shape by shape. All main, extra and density decks passed with no counted
marker in 156 minutes::

    PASS  drc          3 of 3 items passed
        note: not counted: 922 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

make-signoff-5
--------------

Run make-signoff-5 is ``make signoff THREADS=8`` in a fresh clone of commit
248544c with an empty build folder, in one make call of 153 minutes. It built
every stage from synthesis to the GDS, judged the layout whole with
``--record``, built the pictures and views and ran the project's own checks.
Its verdict is that of make-signoff-4 (SIGNOFF PASS, 28 passed), and the
layout repeats exactly: the final DEF and netlist are those of make-signoff-4
byte for byte, ``runs/signoff.csv`` and the five committed pictures came out
unchanged, and the own checks printed the same figures, the utilization
listed as open. The GDS files of the two runs differ in bytes and were not
compared shape by shape. The Magic extraction inside LVS took 68 minutes (71
in make-signoff-4).

Release bars
------------

``signoff run --release`` on make-signoff-5's layout, in its own output folder
with eight threads (run release-1.1), 105 minutes::

    PASS  record       30 of 30 items passed
    ERROR lvs          20 of 21 items passed
        error run: magic had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL pherkad_jxr (not signed off): 28 passed; failed: lvs; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, and the record check found all 30 figures within
their bounds of ``runs/signoff.csv``. The 20 LVS items that ran (GDS against
the database, the macros' edges) passed; the extraction that the comparison
needs did not finish, so LVS failed, as a time-out must. The extraction ran
beside the power, gate-level, mutation and RTL checks, and had written its
cells but not the top when it was cut, 80 minutes after its script was
written. In make-signoff-5 it also ran beside other checks and finished in 68
minutes under the same configuration; why it ran slower here, and from which
point the printed 60 minutes count, were not found. The 131,300 decap cells
that 1.1 adds are the likely reason that it runs this long at all, against
1.0's layout, whose release bars passed; that was not measured.

The configuration now sets ``patience = 6``, which doubles the time-outs
that the run printed, and the release bars run again on a layout built from
that commit. No design change follows from this run.

make-signoff-6
--------------

Run make-signoff-6 is ``make signoff THREADS=8`` in a fresh clone of commit
2efa007, which adds ``patience = 6`` to the configuration, with an empty
build folder, in one make call of 188 minutes. Its verdict is that of
make-signoff-4 and make-signoff-5 (SIGNOFF PASS, 28 passed), and the layout
repeats exactly: the final DEF and netlist are those of make-signoff-5 byte
for byte, ``runs/signoff.csv`` and the five committed pictures came out
unchanged, the own checks printed the same figures with the utilization
listed as open, and the views' read-back passed its 83 checks.

The GDS differs from make-signoff-5's in its bytes. ``make gds-compare``
found the two the same cell for cell and shape for shape (310 cells, 64
layers), and the same for the GDS of power-1.1b's working build, which run
extra-drc-1.1 read, so that run's result holds for the release GDS. The
comparison tells a copy with one path taken out from the original. A second
run of the extra rules on make-signoff-6's GDS was stopped after 47 minutes,
once the comparison had settled it, to leave the cores to the release bars.

The Magic extraction inside LVS took 85 minutes, from 17:31 to 18:56 by its
files, beside the other checks and beside equivalence and proof runs and
that run of the extra rules outside the sign-off (68 minutes in
make-signoff-5).

Release bars, second run
------------------------

``signoff run --release`` on make-signoff-6's layout, in its own output
folder with eight threads (run release-1.1b), 99 minutes::

    signoff 1.6d: pherkad_jxr (block, ihp-sg13g2)
    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       30 of 30 items passed
    SIGNOFF PASS pherkad_jxr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, and the record check found all 30 figures within their
bounds of ``runs/signoff.csv``. The Magic extraction inside LVS took
69 minutes, with no other run beside the release bars.
