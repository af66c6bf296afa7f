Runs
====

Each row is a run that reached the named stage. Slack is at the slow corner
(1.08 V, 125 C, 5% derate, locked uncertainty) for setup and at the fast corner
for hold, on clk unless the record says otherwise. Placement runs use ideal
clocks. A dash means the stage did not measure the figure.

=================== ======= ========== ========= ========= ========= ======== ===== ========================
Run                 Commit  Stage      WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area
=================== ======= ========== ========= ========= ========= ======== ===== ========================
first-synthesis     a36fcc6 synthesis  -1.78 [1] -789 [1]  \-        \-       \-    3.968 mm2 with pads, 59,035 cells
first-placement     93e78b3 placement  -0.114    -0.46     +0.093    \-       \-    core 2317 x 2317 um, 53% start, 58% placed
first-clock-trees   93e78b3 clock tree -0.236    -1.04     +0.100    \-       \-    559 hold cells
first-routed        6ebdbd2 GDS [2]    +0.107    0         +0.101    0        0     core 2319 um square, 59% utilization, 76,321 cells
first-signoff       6ebdbd2 sign-off   -0.086    -0.133    +0.094    0        22    the layout of first-routed, judged whole
make-signoff-1      e66a07b sign-off   +0.045    0         +0.072    0        16    die 3033 um square, 58.9%, 73,313 cells
make-signoff-2      d2650e3 sign-off   +0.050    0         +0.077    0        0     die 3033 um square, 59.1%, 75,612 cells
release-bars        d2650e3 release    +0.050    0         +0.077    0        0     signoff --release on the layout of make-signoff-2
make-signoff-3      6ab1e3d sign-off   +0.050    0         +0.077    0        0     the release layout, figures equal to make-signoff-2
release-1.0         6ab1e3d release    +0.050    0         +0.077    0        0     signoff --release on the layout of make-signoff-3
power-1.0           bd585d5 power      \-        \-        \-        \-       \-    92.62 mW, the layout of make-signoff-3 rebuilt
power-1.1a          ebad092 GDS [3]    -0.022    -0.022    +0.079    0        \-    68.60 mW, gating and new tree, 50,716 cells
power-1.1b          423b924 GDS [3]    +0.051    0         +0.090    0        \-    69.68 mW, with decap, spares and shared ties
make-signoff-4      a1a9672 sign-off   +0.051    0         +0.090    0        0     the layout of power-1.1b, 50,621 cells, 57.8%
extra-drc-1.1       423b924 DRC [4]    \-        \-        \-        \-       0     the kit's extra rules too, on power-1.1b's GDS
make-signoff-5      248544c sign-off   +0.051    0         +0.090    0        0     the layout of make-signoff-4, byte for byte
release-1.1         248544c release    +0.051    0         +0.090    0        0     FAIL: LVS extraction cut at its time-out
make-signoff-6      2efa007 sign-off   +0.051    0         +0.090    0        0     the layout of make-signoff-5, DEF and GDS the same
release-1.1b        2efa007 release    +0.051    0         +0.090    0        0     signoff --release on the layout of make-signoff-6
rc-trace            a57f23c bench [5]  \-        \-        \-        \-       \-    gated rate-control copy: 3 of 16 random starts fail
mutant-proof-1      32eeff1 proof      \-        \-        \-        \-       \-    mutant 105 equal to the RTL after reset
gating-quant-1      4fd7e92 proof [6]  \-        \-        \-        \-       \-    quantizer, 1.1 against 1.0 after reset: no answer
outline-0           966fd13 global rt. -0.109    -0.217    -0.047    0        \-    die 3005 um square, core at 53.0% at the start
layout-1.2a         ed5f06c routed [7] +0.051    0         +0.094    0        \-    1.0 ns transition limit, 2,180 hold cells
read-mux-select     e314087 routed [7] +0.085    0         +0.083    0        \-    on outline-0, 66,990 cells, 59%
scan-by-leaf        f5a3579 routed [7] +0.010    0         +0.077    0        \-    on outline-0, sign-off's slack; 997 hold cells
layout-1.2b         08da7ce routed [7] +0.106    0         +0.095    0        \-    both fixes merged, 996 hold cells; 2 slews over
layout-1.2c         1cc94a4 routed [7] +0.106    0         +0.095    0        \-    ECO rounds on while slews change; 0 pins over
make-signoff-7      1cc94a4 sign-off   +0.106    0         +0.095    0        0     die 3005 um square, 60.1%, 68,808 cells
release-1.2         1cc94a4 release    +0.106    0         +0.095    0        0     signoff --release on the layout of make-signoff-7
extra-drc-1.2       1cc94a4 DRC [4]    \-        \-        \-        \-       0     the kit's extra rules too, on make-signoff-7's GDS
repair-trace        1cc94a4 trace [8]  \-        \-        \-        \-       \-    timing repair cells 6,554 to 8,956 traced by stage and class
repair-causes       2c43cfb placement  \-        \-        \-        \-       \-    placed again without the limit, on 1.1's outline, and both
exception-cover     0eb8685 timing [9] +0.106    0         +0.095    \-       \-    make-signoff-7's layout, crossing bound from clk registers
eco-1.3a            d2c9aa6 ECO [10]   \-        \-        \-        \-       0     make-signoff-7's final database, both nets routed anew: 5 nets
eco-1.3b            d2c9aa6 ECO [10]   +0.104    0         +0.095    \-       0     the decode's wire kept: 3 nets, no cell added, moved or removed
scan-bist-en        906e517 scan [11]  \-        \-        \-        \-       \-    28 breaks and a lost word on 1.2's netlist, none on 1.3's
make-signoff-8      451b8a2 sign-off   +0.106    0         +0.095    0        0     release 1.2's level: make-signoff-7's DEF byte for byte
make-signoff-8 ECO  451b8a2 sign-off   +0.106    0         +0.095    0        0     release 1.3: 0 cells changed, 3 nets rerouted; correlation check stopped
dev1                b657458 slack [14] -0.245    -12.1     +0.082    0        \-    repaired RTL in part; ECO rounds diverged on the test pins' bound
dev1-power          b657458 power [12] \-        \-        \-        \-       \-    78.95 mW at full rate against 69.97 mW in the QP 0 window
dev2                06e34b6 slack [14] +0.092    0         +0.094    0        \-    test pins at three cycles; one pin at 1.086 ns slew
make-signoff-9      bee5580 sign-off   +0.204    0         +0.096    0        0     FAIL: one router marker, BIST test on the netlist; 68,957 cells
coder-window        bee5580 power [12] \-        \-        \-        \-       \-    make-signoff-9's layout in the QP 0 window: 69.30 mW
function-head       e03d089 bench [13] \-        \-        \-        \-       \-    mutant 103 caught: 28 of 30 and 17 of 20
mutant-proof-2      e03d089 proof      \-        \-        \-        \-       \-    mutant 106 (105) equal to the RTL after reset
make-signoff-10     87ef2a9 sign-off   \-        \-        \-        0        0     FAIL: the same router marker; gatesim passes; LVS not finished
routing-exp         2117a54 routing    \-        \-        \-        \-       0     one cell moved at the faulted pin; sign-off's routing check passes
fix-check           2117a54 slack [14] +0.204    0         +0.096    \-       \-    routing-exp's layout: slack, electrical, antenna and placement pass
make-signoff-11     5589f6f sign-off   +0.204    0         +0.096    0        0     SIGNOFF PASS, 28 passed; routing-exp's DEF byte for byte
release-1.4         5589f6f release    +0.204    0         +0.096    0        0     signoff --release on the layout of make-signoff-11
extra-drc-1.4       5589f6f DRC [4]    \-        \-        \-        \-       0     the kit's extra rules too, on make-signoff-11's GDS
ring-3um            dd26248 GDS [15]   \-        \-        \-        \-       2     rings 3 um apart: TM2.bR found; ECO rounds as release 1.4's
make-signoff-12     dd26248 sign-off   \-        \-        \-        \-       \-    FAIL: rings 5 um apart; ECO legalization, DPL-0036
make-signoff-13     8964b1e sign-off   \-        \-        \-        0        \-    FAIL: 2 pins over 1.0 ns slew; stopped after 18 checks
make-signoff-14     d9ab573 GDS [16]   -0.972    \-        \-        0        \-    stopped: closing slew repair chained rst_n's buffers
make-signoff-15     dd54591 sign-off   \-        \-        \-        0        \-    FAIL: 4 pins over 1.0 ns slew after the closing sizing
make-signoff-16     4b5b526 GDS [16]   \-        \-        \-        0        \-    stopped: 3 judged pins over 1.0 ns behind a flop
make-signoff-17     2946051 final [16] +0.058    0         -0.004    0        \-    stopped early in sign-off: the flow's hold after closing rounds
make-signoff-18     95b659a sign-off   +0.059    0         +0.093    0        0     FAIL: rtl check, 284 registers; 27 passed, LVS among them
rtl-make-signoff-18 95b659a rtl [17]   \-        \-        \-        \-       \-    FAIL: make-signoff-18's netlist, the same 284 registers
rtl-ring-3um        95b659a rtl [17]   \-        \-        \-        \-       \-    PASS: ring-3um's final netlist, 11,318 registers
rtl-synth           95b659a rtl [17]   \-        \-        \-        \-       \-    PASS: the synthesized netlist, 11,318 registers
equiv-ring-3um      95b659a equiv [17] \-        \-        \-        \-       \-    PASS: make-signoff-18's final netlist against ring-3um's
eq-final-18         95b659a eq [18]    \-        \-        \-        \-       \-    PASS: make-signoff-18's final netlist proved equal to the RTL
eq-final-fault      95b659a eq [18]    \-        \-        \-        \-       \-    FAIL as meant: the same with one inverter made a buffer
final-unmoved       c04639b route [17] \-        \-        \-        \-       \-    PASS: make-signoff-18's ECO database, no cell moved
make-signoff-19     2c5acd2 sign-off   +0.059    0         +0.093    0        0     OPEN: rtl check as a fault of the command; 27 passed
extra-drc-19        c04639b DRC [4]    \-        \-        \-        \-       0     extra rules too, final-unmoved's GDS (make-signoff-19's DEF)
release-bars-19     2c5acd2 release    +0.059    0         +0.093    0        0     FAIL: signoff --release on make-signoff-19's layout; rtl alone
=================== ======= ========== ========= ========= ========= ======== ===== ========================

[1] The synthesis estimate before any repair, with ideal clocks and wires by
fan-out alone.

[3] Sign-off's checks power, slack, clocks and electrical only.

[4] ``signoff run --only drc`` with the extra rules on (``make extra-drc``).

[5] The bench's random-start run alone, with display lines added to a copy of
the RTL.

[6] ``tools/mutant_equivalence.sh`` with release 1.0's quantizer in place of
the RTL, inside a wrapper that adds the unused ``scan_en`` port, and release
1.1's quantizer in place of the mutant. Release 1.1's netlist was proved equal
to its RTL; its comparison with release 1.0 used up its 20-minute budget and
found no relation between the registers.

[7] Sign-off's slack, electrical, clocks and sdc checks alone on the routed
layout. The setup figure is sign-off's where it ran, else the flow's own.
Runs read-mux-select and scan-by-leaf started from commit 966fd13, each with
one fix alone, on four threads; their commits are those of their own branch.

[8] Repair cells of release 1.1's layout (make-signoff-5) and of layout-1.2c
counted in each stage's database and classed by what they drive, with the
layout tool and scripts written for the run.

[9] Sign-off's sdc, constrained, exceptions and slack checks alone on
make-signoff-7's layout, on four threads.

[10] ``eco/bist_enable.tcl`` and the final stage on make-signoff-7's final
database. Run eco-1.3a used a first version of the script that took the
decode's wire off too. The slack is the flow's own after the final stage, and
the DRC count the router's.

[11] The scan check on the final netlists of make-signoff-7 and eco-1.3b, on
four threads.

[12] ``signoff run --only power,ir`` alone, the QP 0 window with a copy of the
configuration whose window names the workload's ``coder_bound`` figures.

[13] ``signoff run --only lock,design,bench,coverage,mutants``.

[14] Sign-off's slack and electrical checks, with others as the run record
says, on a layout built outside a ``make signoff`` run. The slack is
sign-off's.

[15] The grid stage with ``PDN_RING_SPACING=3.0``, its DEF streamed by
``flow/gds.py`` and judged by ``make wide-metal-space``, then the flow on to
the final stage. The DRC count is that check's.

[16] The flow's own figures at the final stage; the run was stopped before
sign-off or early in it.

[17] ``signoff run --only CHECK`` alone, with ``-D final=`` or ``-D synth=``
naming the layout or netlist that it reads (record "Sign-off's rtl check on
the layout with the core rings 5 um apart").

[18] ``tools/equivalence.sh`` on a final netlist, as ``make eq-final`` runs it.

[2] The flow's own timing after routing. The sign-off run extracts the same
layout afresh and reads the setup slack 0.19 ns lower. Its DRC count is the
sign-off deck's density markers; the router's checker found none.

Records
-------

- First synthesis and the choice of LANES
- First placement
- First routed layout and whole sign-off run
- Mutation check survivors (mutant-proof-1)
- Closure on the layout that make signoff builds (make-signoff-1 and 2)
- Release 1.0: make-signoff-3 and the release bars
- IR drop and electromigration at the stated load (make-signoff-3)
- Power at the peak workload (power-1.0, power-1.1a, power-1.1b, rc-trace)
- Release 1.1: make-signoff-4 to make-signoff-6 and the release bars
- Release 1.2: the new outline and the layout findings of release 1.1
  (outline-0, layout-1.2a to 1.2c, make-signoff-7, release-1.2,
  extra-drc-1.2, repair-trace, repair-causes)
- Read mux select on the 1.2 outline (read-mux-select)
- Scan chains by clock leaf (scan-by-leaf)
- Timing exceptions on release 1.2's layout (exception-cover)
- Release 1.3: A_BIST_EN held low outside memory BIST (eco-1.3a, eco-1.3b,
  scan-bist-en, make-signoff-8)
- Repair of release 1.3's defects (dev1, dev1-power, dev2, make-signoff-9,
  coder-window, make-signoff-10, routing-exp, fix-check, make-signoff-11,
  release-1.4, extra-drc-1.4);
  the mutation record (function-head, mutant-proof-2)
- TopMetal2 space between the core rings (ring-3um,
  make-signoff-12 to make-signoff-18)
- Sign-off's rtl check on the layout with the core rings 5 um apart
  (rtl-make-signoff-18, rtl-ring-3um, rtl-synth, equiv-ring-3um,
  eq-final-18, eq-final-fault, final-unmoved, make-signoff-19,
  extra-drc-19, release-bars-19)

RTL freeze
----------

The RTL was frozen at commit 1aef82b (a register for BIST done, called for by
the crossing search). Twelve changes followed, each with its reason, and bench,
coverage, mutants and equivalence were run again after them:

======= ==================================================== =====================================
Commit  Change                                               Reason
======= ==================================================== =====================================
c59f093 SRAM selects and enables held low in scan shift      design review R19
1710a51 quantizer's nonzero flag taken from its write queue  first-signoff, setup -0.086 ns
ebad092 register clock gating in the quantizer, adaptive     power goal of release 1.1, design
        scan, entropy coder, rate control and pass one       review R23 to R27
8556985 rate control's configuration copy back on its mux    bench, random-start run
d2c9aa6 ``A_BIST_EN`` low outside memory BIST mode, as       design review R35, release 1.3
        ``eco/bist_enable.patch`` on a copy of the RTL
c22b6aa code credits capped with the byte on the port        design review R43
859f385 status copy without ring reset; pending copy loaded  design review R45, R48
        on ``transfer_load``
b657458 ``A_BIST_EN`` from one flop off the chains, cleared  design review R44, R35 (the patch
        through a reset synchronizer                         taken into the RTL)
c55f6be ``overrun`` set from a registered drop               design review R46
06e34b6 the standard's odd-odd step in both transform stages design review R42
e0a4ade ``cfg_req`` a ring cycle after the pending copy      design review R48
11f55bf no ``scan_en`` gate after the BIST enable flop       design review R44
======= ==================================================== =====================================

The die and core outline are frozen with the RTL (commit 6226202).
