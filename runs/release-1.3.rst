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
