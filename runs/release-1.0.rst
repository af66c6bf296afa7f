Release 1.0: make-signoff-3 and the release bars
================================================

Run make-signoff-3 is ``make signoff THREADS=8`` in a fresh clone of commit
6ab1e3d with an empty build folder, on a new machine with the same tool
versions (``tools/README.rst``). It rebuilt every stage from synthesis to the
GDS, judged that layout whole with ``--record``, built the pictures and the
hand-off views, and ran the project's own checks, in 148 minutes. Its layout
is the one that release 1.0 hands over.

The flow repeats exactly at a fixed thread count: the routed slack, the cell
counts, runs/signoff.csv, both layout pictures, both drop maps and the pinout
table came out identical to those of make-signoff-2 (commit d2650e3), whose
flow stages and RTL are the same.

Sign-off
--------

Lines of the run's summary, with the times left out::

    signoff 1.6d: pherkad_jxr (block, ihp-sg13g2)
    PASS  slack        78 of 78 items passed
    PASS  electrical   37 of 37 items passed
    PASS  clocks       38 of 38 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pherkad_jxr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================ =============================================
Figure                           make-signoff-3
================================ =============================================
Setup, slow corner, every mode   +0.050 ns (func, capture and bist; shift +0.135)
Hold, fast corner, every mode    +0.077 ns
Clock skew on clk (with derates) 0.744 ns; host-link port skew 0.181 ns
Cells                            58,730 synthesized, 75,612 placed, 59.1%
Die, core                        9,199,089 um2; core 2317.44 x 2320.92 um
Wire                             8.17 m, 709,147 vias, 0 router violations
Power, workload window           92.62 mW (pads 27.63, SRAMs 1.76, clock 15.76)
Static drop                      VDD 0.25% (2.70 mV), VSS 0.22% (2.35 mV)
DRC, LVS                         0 markers counted, LVS clean
Bench                            79.99 Mpixel/s, 384 cycles a macroblock
Coverage, mutants                lines 98.7%, branches 97.8%; 93.3% and 100%
================================ =============================================

Notes the run printed that bound what it proved: equivalence and the RTL
comparison hold ``scan_en`` at 0 and leave out the scan outputs; 137 of 37,675
compare points of the RTL comparison rest on 20,000 random cycles, not a
proof; the crossing check lists the scan-mode reset bypass (``rst_n``) with a
reason and does not verify it; the kit's extra DRC rules were not run, and the
inputs of the bond pads and output pads have no antenna data in their LEF; the
power comes from a simulation without cell delays, so glitch power is left out.

Project checks on the same layout
---------------------------------

================ ==========================================================
Check            Result
================ ==========================================================
floorplan, scan  every item; starting utilization 52.9% of the frozen core
scan shift       chains of 5,239, 5,240 and 841 flops (lockup latch between
                 hst_clk and ring_clk in chain 2), traced, flushed, loaded,
                 captured and unloaded with no wrong bit; every SRAM select
                 and enable low in 47,272 shift edges; a word written in
                 capture and read back through RAM 3 of bank 1
BIST netlist     clean in 10,253 cycles; a planted fault found in each of the
                 13 SRAMs
four-state       no control output unknown after reset; 8,192 pixels in,
                 10,079 code bytes out
clock trees      port registers within 0.108 ns (slow) and 0.031 ns (fast) of
                 their mean, against 0.300 ns
EM               worst 53.2% of the DC limit (VSS, Metal1) against 70%,
                 record "IR drop and electromigration at the stated load"
correlation      largest gap between the flow's and sign-off's slack 2 ps
power window     every SRAM accessed, 1.76 mW of 92.62 mW
views            83 read-back checks passed
================ ==========================================================

The scan shift check also printed that 13 macro clock edges broke the
datasheet's BIST_EN rule. No select or enable changed during shift, so these
edges lie in the capture cycles, where the loaded pattern drives the macros'
BIST enable (by reasoning from the check's counts; the edges were not traced
one by one). The integration notes (Production test) ask patterns to load the
test access controller's BIST enable with 0. The check counts these edges and
does not fail on them.

Release bars
------------

``signoff run --release`` on the same layout, in its own output folder with
eight threads, 85 minutes::

    PASS  record       30 of 30 items passed
    SIGNOFF PASS pherkad_jxr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars the record check compares the run's figures with
runs/signoff.csv, and all 30 items agree. The kit's extra DRC rules were not
run, as the bars allow for a release of over 10,000 cells. No check failed,
so no listed miss stands against the release.

``make pinout`` on the layout rewrote ``doc/pinout.rst`` unchanged.
