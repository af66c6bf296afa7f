First routed layout and whole sign-off run
==========================================

The chip flow took the frozen RTL (commit 1aef82b) through
placement with the read capture flops locked beside their SRAM pins, clock
trees with repair at both corners, global and detailed routing, antenna
repair, fill cells and an ECO round, and the GDS was merged with the seal
ring and metal fill (``flow/gds.sh``). The layout was saved when the flow
first wrote a clean final database, and the whole sign-off run
(``signoff run signoff/pherkad_jxr.toml -D final=... -D synth=...``, 8 cores,
40 minutes, 20 GB) judged that saved layout with the configuration of commit
6ebdbd2. The flow scripts were still being refined while the run went on.
Commit 8a20d10 holds them as they stood an hour later, after further placement
changes, so ``make signoff`` from that commit builds a layout close to the one
judged here but not the same; its first run will be the record's.

Result
------

SIGNOFF FAIL: 24 checks passed, 6 failed, 4 not applicable.

=========== ======= =================================================================
Check       Result  Report lines
=========== ======= =================================================================
lock        pass
design      pass
bench       pass    10 of 10 runs, 79.99 Mpixel/s
coverage    pass
mutants     error   ``Assigning to input/const variable: 'code_credit'`` in the mutant
                    build, with the pads declared as macros with the kit's model
gatesim     pass    20 of 20 (synthesized and final netlist, random and all-ones starts)
size        pass    58,883 cells synthesized, 54,656 logic cells
equiv       pass    with scan_en = 0
rtl         pass    63 of 37,678 points on 20,000 random cycles (the quantizer's multipliers)
structure   pass    the lockup latch listed
crossings   pass    12 of 12; the reset bypass listed as "other" and not verified
placement   pass    utilization 59.0%, 76,321 placed cells
macros      error   ``bondpad_70x70: its [[macro]] needs a lib`` and a model
grid        pass
routing     pass    0 router violations, 7.94 m of wire, 708,549 vias
antenna     pass    (pads and bond pads carry no antenna figures in their LEF)
power       pass    92.0 mW at the slow corner, 27.6 mW of it in the pads
ir          pass    0.25% (2.7 mV) against 1.6%
drc         fail    density only: AFil.g, GFil.g, M2.j global minima; M2Fil.h (5),
                    M3Fil.h (1), M5Fil.h (16) windows; 922 bond-pad markers not counted
lvs         pass    26 of 26
corners     pass
parasitics  pass
slack       fail    ``setup/func/slow_1p08V_125C: -0.085961 ns, u_quant.drain_pos[0] to
                    u_quant.queue_nonzero[1]; 2 of 24754 endpoints miss``
clocks      pass    38 of 38; port registers within 0.19 ns of their mean
electrical  fail    ``capacitance: 2 pins over; worst _052388_/Y 304.6 fF (at most 300)``
sdc         pass
constrained pass
exceptions  pass
goals       pass    bench_mpixel_per_s 79.99 against 79.0
record      error   ``runs/signoff.csv has no row for pherkad_jxr``
=========== ======= =================================================================

Diagnosis and fixes
-------------------

The two errors were the configuration's. Declaring the signal pads as macros
with the kit's Verilog model made the mutant build write an assignment to an
input port through the pads' inout pins, and the bond pad had a LEF but no
Liberty or model. Commit d9308f3 times and simulates the signal pads through
the corners' extra Liberty and the kit's models again, and gives the bond pad a
Liberty and a model of its own (one input pin, no arcs). With that
configuration, mutants (28 of 30 and 19 of 20 caught, the same three
survivors) and macros (29 of 29) pass in their own runs on the same layout.

The setup miss is two quantizer endpoints by 86 ps at the slow corner, and the
electrical miss two nets 1.5% over the cells' 300 fF limit. The flow's own
timing on its estimated parasitics read +0.107 ns, so the fresh extraction is
0.19 ns more pessimistic on those paths. Both are for a timing ECO on the
routed database (resize the drivers and split the two loads), which the flow's
ECO stage can run with sign-off's parasitics. The density misses come from a
fill of metal only, because the kit's Activ and GatPoly fill took over half an
hour on this die; an own tiled fill of Activ and GatPoly with the cell
outlines as keep-out, and a denser Metal2, Metal3 and Metal5 fill, remain.

Own checks on the same layout
-----------------------------

=================== ======= ==================================================================
Check               Result  Figures
=================== ======= ==================================================================
scan-shift          pass    chains of 5,240, 5,241 and 841 flops, flush, pattern, capture and
                            unload with no wrong bit
bist-netlist        pass    done after 10,253 cycles and no fail; a stuck bit planted in each
                            of the 13 SRAMs in turn is reported each time
clock-tree          pass    clk 2.47 ns mean insertion, 0.52 ns skew at slow; host-link port
                            registers within 0.223 ns (slow) and 0.091 ns (fast) of their mean
em                  pass    worst Metal1 at 35.0%, TopMetal1 ring at 25.8% of the DC limit at
                            1.25 times the workload; supply pads carry 7.5 to 13.1 mA
=================== ======= ==================================================================

The per-pad currents are far below the 68 to 82 mA that the review's resistive
estimate gave for the west pad, because the workload draws 92 mW rather than
the 150 to 250 mW of the first estimate. The west pad's ring segment and vias
are still judged at 85 mA, and pass.

Not run
-------

The kit's extra DRC rules (left out at this size, as at a release), a second
whole run with the corrected configuration, and the timing ECO.
