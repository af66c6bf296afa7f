Release 1.3: A_BIST_EN held low outside memory BIST
===================================================

Release 1.3 is release 1.2's layout with one metal-only change, which fixes
review finding R35. In scan capture the BIST enable register of the test
access controller holds what the chain loaded, and up to release 1.2 it
reached ``A_BIST_EN`` of all 13 macros whenever ``scan_en`` was low, so a
capture could change the pin next to an access. Now the macros see the
register only in memory BIST mode (the specification, section Modes and
test). Release 1.2's RTL and scripts are frozen: make builds release 1.2's
final database as before, the RTL change is ``eco/bist_enable.patch`` on a
copy of the RTL, and ``eco/bist_enable.tcl`` makes the change on that
database. Every run below is at eight threads unless it says otherwise.

The gate (runs eco-1.3a and eco-1.3b)
-------------------------------------

Synthesis had merged the 13 wrappers' enables into one ``sg13g2_and2_2``
(``_040857_``) of the register and the inverted internal scan enable. Its
output reaches every ``A_BIST_EN`` through at most four buffers, and the
script checks that by tracing each pin back through buffers. The BIST mode
decode (``test_mode`` = 10) already exists as a ``nor2b_1`` of the two pads and
its ``buf_4``, for the controller's own use, and the ``buf_4``'s net passes
12 um from the gate. Moving the gate's second input there needs no spare cell
and gives the RTL's function, since the internal scan enable is low whenever
the decode is high. The script finds the decode by constant propagation of
the eight codes of ``test_mode`` and ``scan_en``, which left two nets, and
takes the nearer::

    eco: A_BIST_EN of 13 macros comes from _040857_ (sg13g2_and2_2)
    eco: 2 nets decode BIST mode, net16054 passes 12.018 um from the gate
    eco: _040857_/B moves from net17115 to net16054

The first trial (eco-1.3a, on make-signoff-7's final database) took the
wires of both nets off and routed them again. The router reached 0 markers in
three rounds, but the decode, whose loads reach 600 um east of the gate, came
back on another way, and the router moved two unrelated nets on Metal4 and
Metal5 near (2,400, 1,300) to make room. Five nets differed from
release 1.2's DEF. Holding every other net with ``dont_touch`` changed
nothing. In eco-1.3b the decode keeps its wire and only gains the branch to
the pin, and only the net that lost the pin is routed again. Three nets then
differ: the two that the edit changes and the enable register's own net, whose
wire at the gate's A pin moves by about 1.4 um to let the new branch in. No cell is
added, removed, resized or moved, and the router and antenna checks find
nothing. The plan's goal is therefore three rerouted nets.

The scan check (run scan-bist-en)
---------------------------------

The design review of the change (R39) found that the scan check counted 13
breaks of the BIST_EN rule at the first shift edge on any netlist, because the
last sample of every pin started unknown. The 13 that it had reported on
release 1.2 were that artifact, and it failed on the correct netlist of the
ECO. None of its patterns put a 1 into the BIST enable register next to an
access, so it could not see R35 either. Commit 906e517 starts counting once
the pin is known and adds a second capture read whose loads set the register
to 1. Release 1.2's level leaves that capture out and only counts. Run on the
final netlists at four threads:

================================ ============ ============ ==============
Netlist, rule                    Breaks       Capture read Verdict
================================ ============ ============ ==============
Release 1.2, count (its level)   0            word read    pass
Release 1.2, fail                28           word lost    FAIL
Release 1.3, fail (its level)    0            word read    pass
================================ ============ ============ ==============

On release 1.2 the capture with the register at 1 raises ``A_BIST_EN`` as
``scan_en`` falls, so the macros take the capture on their BIST port, and the
word written through the quantizer's port is not there when it is read::

    ERROR: checks/scan_shift_tb.sv:94: capture read: u_core.u_cbuf.u_bank[1].u_ram[3].dout unloaded c3a50f965ae17b24, not 3c5af069a51e84db
    ERROR: checks/scan_shift_tb.sv:94: 28 macro clock edges with an access next to a change of A_BIST_EN

The same review found that sign-off times no path to ``A_BIST_EN``, since the
macros' views hold no check on it (R40). ``make bist-enable`` times each of
the 13 edges in BIST mode at the slow corner against one clk period less the
0.25 ns setup uncertainty. On the ECO's layout with the flow's own wires the
worst is ``u_cbuf.u_bank[0].u_ram[0]``, reached at 5.081 ns with 4.955 ns to
spare. With ``BIST_ENABLE_UNCERTAINTY=6`` it fails at 9 of the 13 macros, as
it must.

``make eco-start`` holds the ECO to the database that release 1.2 signed off:
it compares the SHA-256 of release 1.2's final DEF with that of run
make-signoff-7 and stops the ECO's build where they differ. Given a copy of
the DEF with one byte changed in its design name, it failed::

    sha256sum: WARNING: 1 computed checksum did NOT match
    eco-start: /tmp/bad_release12.def is not release 1.2's final DEF

Both levels from a clean checkout (run make-signoff-8)
------------------------------------------------------

``make signoff THREADS=8`` ran in a fresh clone of commit 451b8a2 with an empty
build folder and took 263 minutes. Release 1.2's level rebuilt the final DEF
byte for byte (``make eco-start`` compares its SHA-256 with make-signoff-7's)
and the GDS shape for shape (``make gds-compare``), and its sign-off gave::

    SIGNOFF PASS pherkad_jxr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ECO's layout was built while that sign-off ran. The ECO's own sign-off,
with the locked ECO limits, gave::

    SIGNOFF PASS pherkad_jxr_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its frozen check read 0 cells added, 0 removed, 0 resized and 0 moved, and
3 nets rerouted, against the goals of none and at most three. Equivalence to the
synthesized patched RTL and the check against that RTL passed, as did the
bench, coverage and mutants on it. At release 1.2's level the scan check
counted 0 breaks of the BIST_EN rule without the capture at 1, and at
release 1.3's it counted 0 with it and read both words back. Every own check passed at both levels but the correlation of the flow's
slack with sign-off's, which stopped at both::

    _csv.Error: field larger than field limit (131072)

Sign-off's timing table puts each exception's start points into one field,
and the crossing bound from clk now lists every clk register. Commit 118c907
lifts the script's limit, and the check then passed on make-signoff-8's
outputs with a largest gap of 0.003 ns at each level. The release needs a whole
``make signoff`` at that commit, which has not run yet.


Before and after, both from run make-signoff-8:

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

Not checked
-----------

The release bars of the ECO's configuration have not run, nor a whole
``make signoff`` at commit 118c907. The scan and BIST checks on the netlists
run without delays. The fill of the GDS is in no timing run (R37).
