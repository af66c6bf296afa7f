Repair of release 1.3's defects
===============================

Release 1.3 carried six defects (design review R42 to R47): the transform's
odd-odd step, the code credit cap, ``A_BIST_EN`` at a reset during BIST, the
ring's status copy after ``ring_rst_n``, ``overrun`` at ``hst_rst_n`` and the
reset pins' crossing waiver. Their repair changes the RTL, so the chip is laid
out again from synthesis, with release 1.3's change to ``A_BIST_EN`` in the
RTL. The runs below led to that layout.

Layout dev1
-----------

The RTL with the credit, status copy and BIST enable repairs, but without
those of the transform, ``overrun`` and the pending copy, taken through the
flow at eight threads in a working tree, with the flow of release 1.3. Routing ended with +0.357 ns of
setup, but the ECO stage ended at -0.246 ns on the quantizer and -0.163 ns on
hst_clk, and sign-off agreed (-0.245 ns in func, 89 endpoints, and two pins
over the 1.0 ns slew limit). The ECO's summary::

    # after the routed repair, on sign-off's extraction
    setup_wns_slow clk 0.0458
    # after the ECO
    setup_wns_slow clk -0.245979
    setup_wns_slow hst_clk -0.162955
    useful_skew_buffers 509
    nets_routed_again 96 + 3469

Its six electrical rounds changed 44, 2, 7, 29, 1 and 1,237 cells. In round 5
the setup repair found 313 failing endpoints, the worst at the scan enable
input of a host link flop, reached from ``test_mode[0]`` through a chain of 20
slew buffers across the core. The layout constraints time the test pins as
live inputs on clk with three core cycles, but the crossing bound of the
functional constraints, which starts at the test pins too, held their paths
into hst_clk and ring_clk to one. No sign-off mode times those paths, since
every mode holds ``test_mode`` by case analysis. The repairs chased them with
753 resized and 603 new cells, the nets routed again came out longer, and the
rounds diverged until the quantizer missed as well.

Commit 505d454 gives the test pins three core cycles into the other two
domains in the layout constraints alone.

Layout dev2
-----------

The same flow with that change, on the RTL of commit 06e34b6, which has every
repair but the later ones of R44 and R48 from the review. Its six rounds changed 66, 33, 12, 2, 1 and 4 cells, and sign-off's
slack check passed (+0.092 ns setup, +0.094 ns hold). Its electrical check
found one pin over the limit, the reset of a quantizer flop at 1.086 ns, which
the last round's rerouting made and no round judged::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_quant.stage_valid[3]$_DFF_PN0_/RESET_B 1.086 ns (at most 1)

The new crossing waivers of the reset pins passed sign-off's crossing check on
this layout.

Power windows
-------------

The workload's two halftone windows on dev1's layout, each a sign-off power
run of its own (``--only power,ir``), the second with the window of the QP 0
halftone:

=================== ==================== ====================
mW                  QP 0x3C, full rate   QP 0, paced by port
=================== ==================== ====================
Total               78.95                69.97
Sequential          26.49                22.25
Pads                23.27                27.64
Combinational       14.18                9.52
Clock network       10.68                8.80
SRAMs               4.33                 1.76
=================== ==================== ====================

The full-rate window draws 9 mW more, with both passes busy and the SRAMs at
more than twice the power, while the pads draw less, since the code port is
busy about 62% of the time against all of it at QP 0. So the full-rate window
stays sign-off's power window.

On the final layout of run make-signoff-9 the two windows give:

=================== ==================== ====================
mW                  QP 0x3C, full rate   QP 0, paced by port
=================== ==================== ====================
Total               79.35                69.30
Sequential          26.76                22.22
Pads                23.97                27.58
Combinational       14.19                9.40
Clock network       9.97                 8.32
SRAMs               4.46                 1.78
=================== ==================== ====================

The QP 0 window is a sign-off power run of its own on that layout
(``--only power,ir``, run coder-window). In the full-rate window every SRAM of
both banks is read on 6.9 to 8.1% of the clk cycles and written on 8.2 to 8.5%
(``make power-window``), against reads of bank 0 alone on 3.4 to 5.6% and
writes of bank 1 alone on 8.0 to 8.7% in the QP 0 window. The quantizer map is
read on 0.4% and written on 0.5%. So 79.35 mW is the peak workload's power,
and the static drop and EM are judged at 1.25 times it.

Sign-off (run make-signoff-9)
-----------------------------

Run make-signoff-9 is ``make signoff THREADS=8`` in a fresh clone of commit
bee5580 with an empty build folder. Its ECO stage converged in three rounds,
which changed 63, 18 and then no cells for slew and load. Sign-off gave
SIGNOFF FAIL, with 26 checks passed::

    FAIL  gatesim      19 of 20 items passed
            fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL hst_credit after rst_n alone, before hst_rst_n (at 173508.1 ns)
    FAIL  routing      4 of 5 items passed
            fail rules/Metal_Spacing/Metal2: 1 in routing/violations.txt: u_core.u_quant.g_ring[2].g_slot[3].coefficient[15] at 2178.548 837.355 um

The BIST test's new case through mode 01 held ``scan_en`` high with the
clocks running, so on the netlist the chains shifted while ``hst_rst_n`` was
high and scrambled the host link, which then pulsed ``hst_credit`` after
``rst_n`` alone. The RTL has no chains, so the bench passed there. Commit
6062977 holds the link in reset through those cases, and ``ring_rst_n`` too
in the one through mode 01. A simulation of make-signoff-9's final netlist
then passes the BIST test, and fails it with the test as it was.

The spacing fault lies within the one net's own Metal2 shapes, and all three
of sign-off's tilings found it, while the layout tool's check of the same
database reports none. Commit 87ef2a9 routes that net again in the final
stage, which changes only its wires (13 lines of the DEF).

Of the project's own checks the scan check failed, on the shift hold of
``A_BIST_EN``: 1 of 63,020 shift edges not low on each macro, the first,
where the flop without reset is still unknown. Commit bc386ed judges that pin
from the second shift edge; the check then passes on the same netlist, and
fails on a copy whose BIST enable flop takes the scanned register (21,807
edges not low). The other own checks passed: BIST clean and with a fault in
each SRAM (done after 10,255 cycles), the four-state run on the netlist,
``A_BIST_EN`` within 3.689 ns of the clk edge at every macro, clock trees
(port registers 0.086 ns from their mean at the slow corner), EM (41.5% at
worst), the power window and the correlation of the flow's slack with
sign-off's (largest gap 0.002 ns). The views' 83 read-back checks passed.

====================================== ==================== ====================
Figure                                 Release 1.3          make-signoff-9
                                       (make-signoff-8)
====================================== ==================== ====================
Setup, slow: func, capture, bist       +0.106 ns            +0.204 ns
Setup, slow: shift                     +1.964 ns            +0.688 ns
Hold, fast                             +0.095 ns            +0.096 ns
Cells synthesized, placed              50,735, 68,808       50,779, 68,957
Wire                                   7,531,236 um         7,316,257 um
Power (its workload window)            69.77 mW             79.35 mW
Static drop, VDD                       1.85 mV (0.17%)      3.72 mV (0.34%)
EM, worst at 1.25 times the power      32.2%                41.5%
Port registers from the mean, slow     0.110 ns             0.086 ns
A_BIST_EN, worst slack in bist         4.955 ns             3.689 ns
Excepted, timed endpoints              41,436, 110,846      40,892, 110,611
====================================== ==================== ====================

Release 1.3's power is that of the window that the code port paces; the same
window on make-signoff-9's layout draws 69.30 mW.

The router marker (runs make-signoff-10 and routing-exp)
--------------------------------------------------------

Run make-signoff-10 is ``make signoff THREADS=8`` at commit 87ef2a9 in a
clone whose build folder held make-signoff-9's flow stages, whose inputs were
the same but for the final stage, so only the final stage, the GDS and the
views were made again. Its sign-off passed every check that had ended when
this record was written, gatesim with 20 of 20 items after the testbench's
repair, but routing; LVS was still running. Routing the net alone again
changed its wires but kept the same access to the pin B1 of its load
``_055119_``, and make-signoff-10's routing check failed on the same marker,
here in the tiling 37-1 of a separate routing check of that layout::

    violation type: Metal Spacing
        srcs: net:u_core.u_quant.g_ring\[2\].g_slot\[3\].coefficient\[15\]
        bbox = (2178.2750, 837.3300) - (2178.8200, 837.3800) on Layer Metal2

Commit 2117a54 moves ``_055119_`` one site east in the final stage, with every
other cell locked, and routes all its nets again. Run routing-exp is that
final stage on the layout of make-signoff-10 in a scratch copy, followed by
sign-off's routing check alone, which passed (5 of 5 items), and the flow at
commit 2117a54 rebuilds the same DEF byte for byte.
Sign-off's slack, electrical, antenna and placement checks on the same layout
(run fix-check) passed, with setup and hold as on make-signoff-9 (+0.204 and
+0.096 ns). Run make-signoff-11, below, is the whole sign-off of it.

Whole sign-off of the final layout (run make-signoff-11)
--------------------------------------------------------

Run make-signoff-11 is ``make signoff THREADS=8`` in a fresh clone of commit
5589f6f with an empty build folder. It built the layout and ran the whole
sign-off, the views and the project's own checks in 125 minutes, 18 of them
in the GDS stage and 75 in sign-off. Its ECO stage wrote make-signoff-9's
database byte for byte, its final stage moved ``_055119_`` one site east, and
its final DEF is that of run routing-exp byte for byte. Sign-off gave
SIGNOFF PASS, with the lines of its summary, times left out::

    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS pherkad_jxr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads N/A in a clone outside the project's folder; ``signoff
lock`` in the working copy at the same commit passed, with none of the four
locked files missing or changed. Of the 33 figures that the run wrote to
``runs/signoff.csv``, only the wire length moved, from 7,316,257 to 7,316,240
um. Setup +0.204 ns and hold +0.096 ns, the power of 79.35 mW, the drop of
3.72 mV and the 40,892 excepted of 110,611 timed endpoints are make-signoff-9's;
of the timing reports only the shift mode's setup paths differ, in the fourth
decimal of a clock buffer's arrival.

The project's own checks passed on the same layout: the floorplan and scan
check (chains of 5,240, 5,241 and 843 flops found by the flush, the layout's
scan report and the trace alike), BIST clean and with a fault in each SRAM
(done after 10,255 cycles), the four-state run on the netlist, ``A_BIST_EN``
within 3.689 ns of the clk edge at every macro, the clock trees (port
registers 0.086 ns from their mean at the slow corner and 0.058 ns at the
fast), EM (41.5% of the DC limit at worst, on VSS's Metal1 by the east
pads), the power window and the correlation of the flow's slack with
sign-off's (largest gap 0.002 ns). The views' 83 read-back checks passed.
The routed chip and array pictures in ``doc/images`` are this run's.

The kit's extra DRC rules ran on make-signoff-11's GDS itself, beside its
sign-off, in a run of their own (extra-drc-1.4: ``signoff run --only drc`` on
a copy of the configuration without ``extra_rules = false``, as ``make
extra-drc`` writes it, three threads). All main, extra and density decks
passed with no counted marker in 160 minutes::

    PASS  drc          3 of 3 items passed
        note: not counted: 922 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Release bars (run release-1.4)
------------------------------

``signoff run --release`` on make-signoff-11's layout, in its own output
folder with eight threads, beside the extra rules, took 90 minutes, most of it
in LVS. The working copy was commit 5589f6f with the ``runs/signoff.csv`` that
make-signoff-11 wrote. Lines of the summary, with the times left out::

    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       35 of 35 items passed
    SIGNOFF PASS pherkad_jxr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, and the record check found all 35 figures within 2% of
``runs/signoff.csv``. The figures are make-signoff-11's to the digit (setup
+0.204134 ns, hold +0.096446 ns, 79.354 mW). Commit 5589f6f's own
``runs/signoff.csv`` differs from the one read only in the wire length, by 17
um, far inside the 2%. Release 1.4 is the layout that ``make signoff`` builds
from commit 5589f6f.
