Sign-off's rtl check on the layout with the core rings 5 um apart
==================================================================

Run make-signoff-18 (commit 95b659a) ended SIGNOFF FAIL on the rtl check
alone: 284 of 11,319 registers of ``u_core.u_pct`` were reported with next
states that differ from the RTL's. The runs below look for the cause. Each is
``signoff run signoff/pherkad_jxr.toml --only CHECK`` at commit 95b659a, with
``-D final=`` or ``-D synth=`` naming the netlist or layout that it reads,
and an output folder of its own. The RTL, the synthesis script and the
synthesized netlist are the same in every run (the synthesized netlists of
make-signoff-18 and of run ring-3um have the same SHA-256).

The two checks
--------------

- equiv compares the final netlist with ``files.synth``, the synthesized
  netlist, register by register from matching start states, with ``scan_en``
  held low. An undecided point fails it.
- rtl compares the final netlist with the RTL in the same way. A point that
  its proof leaves undecided rests on 64 random runs of 20,000 cycles.

So equiv alone says nothing of the RTL. What it does say is that two netlists
have the same registers with the same next-state functions.

Runs
----

====================== =============================================== ===========================================
Run                    What was compared                               Result
====================== =============================================== ===========================================
rtl-make-signoff-18    rtl, make-signoff-18's final netlist            FAIL: the same 284 registers, 491 s
rtl-ring-3um           rtl, the final netlist of run ring-3um          PASS: 11,318 registers, 65 points on random
                       (release 1.4's rings, ECO rounds and final      runs (``u_core.u_quant`` products)
                       stage)
rtl-synth              rtl, the synthesized netlist (a DEF written     PASS: 11,318 registers, 66 points on random
                       from it, unplaced)                              runs (``u_core.u_quant`` products)
equiv-ring-3um         equiv, make-signoff-18's final netlist against  PASS: 6 of 6 items
                       run ring-3um's as ``files.synth``
eq-final-18            ``make eq-final``, make-signoff-18's final      PASS: proved equal, 60 s
                       netlist against the RTL
eq-final-fault         the same on a copy of that netlist in which     FAIL: not equal, exit 1
                       the inverter ``_077662_`` at the D pin of
                       ``emit_valid[0]`` is a buffer
====================== =============================================== ===========================================

What was seen
-------------

- The failure repeats. Run rtl-make-signoff-18 names the same 284 registers
  as make-signoff-18 did.
- The 284 are ``emit_valid[0]``, ``emit_valid[1]`` and 282 registers whose
  next states read ``emit_valid[0]``: the 108 carry registers
  (``g_carry[*].group_values``) behind the clock gates that it enables, the
  79 registers of the high-pass write port (``p1h_*``), which it feeds
  directly and through the word clock gate, and 95 registers of the DC stage
  (``u_dc``), whose ``hp_next`` it is and whose emit, finish and write logic
  follows from that. ``emit_word``, ``emit_component`` and ``emit_carry``,
  which do not read it, were proved.
- On make-signoff-18's netlist the check counts 11,319 registers, and on the
  other two 11,318, though the final netlists of make-signoff-18 and run
  ring-3um have the same flip-flops, latches and output nets. Only on
  make-signoff-18's netlist does its folder hold a second, optimised reading
  of the RTL (``rtl/read_slang-optimised``) beside the first
  (``rtl/read_slang-written``).
- Its proof left 116 points undecided on make-signoff-18's netlist
  (``u_core.u_quant`` products 72, ``u_core.u_pass1.word_bits`` 24,
  ``u_core.u_pct.u_step`` 18, ``u_core.u_rc.pref`` 2), against 65 and 66 on
  the other two, all ``u_core.u_quant`` products.
- Run equiv-ring-3um proves each register of make-signoff-18's final netlist
  equal to the register of the same name in run ring-3um's, and rtl-ring-3um
  passes on that netlist. ``make eq-final`` (run eq-final-18) proves
  make-signoff-18's final netlist equal to the RTL at every output and macro
  pin, scan enable low, with its registers free, and fails on the planted
  fault (run eq-final-fault).

The cause
---------

The RTL, synthesis and layout give a final netlist that matches the RTL: by
sign-off's own checks through run ring-3um's netlist, and by ``make
eq-final`` directly. The rtl check gives opposite verdicts on two netlists
that its equiv check proves equal register by register, so the fault lies in
the check, not in the design. It seems to come with the check's second,
optimised reading of the RTL, which it takes only where more points are left
undecided, but that was not shown. The miss stands in ``signoff/pending`` as
a fault of the command, and ``make eq-final`` stands in for the rtl check
among the layout checks of ``make signoff``.

The final stage without release 1.4's move (run final-unmoved)
---------------------------------------------------------------

Release 1.4's final stage moved ``_055119_`` one site east and routed its
nets again, which cleared a Metal2 spacing fault that sign-off's router check
found at that cell's pin. Run final-unmoved is the final and GDS stages of
commit c04639b on make-signoff-18's ECO database, with ``FINAL_MOVE_CELLS``
and ``FINAL_REROUTE_NETS`` empty, and sign-off's routing check alone on it,
which passed, 5 of 5 items in 1,887 s, with 7,373,000 um of wire. The final stage no longer runs those lines; they stay
in ``eco/final_move.tcl``, outside make and CI.

Run make-signoff-19
-------------------

Run make-signoff-19 is ``make signoff THREADS=8`` in a fresh clone of commit
2c5acd2 (the final stage without the move, and the row of
``signoff/pending`` above) with an empty build folder. Its ECO database and
final DEF have the same SHA-256 as those of run final-unmoved, so its layout
is make-signoff-18's with ``_055119_`` left in place. Sign-off's lines, times
left out::

    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    OPEN  rtl          5 of 6 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN pherkad_jxr (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

The rtl check named the same 284 registers. Design, size, structure, bench,
antenna, placement, crossings, equiv, grid, parasitics, corners, coverage,
clocks, exceptions, constrained, sdc, macros, mutants and goals passed too.
Setup was +0.059 ns (func and capture; bist +0.178 ns, shift +0.246 ns),
hold +0.093 ns, power 79.55 mW, the static drop 2.38 mV (0.22%) on VDD,
69,066 cells placed and 7,372,985 um of wire. The views' 83 read-back checks
and all the project's own checks passed: floorplan and scan, scan shift,
BIST clean and with a fault in each SRAM, the four-state run on the final
netlist, ``wide-metal-space`` with no marker and ``eq-final`` beside
sign-off; ``A_BIST_EN`` with 5.454 ns of slack, the clock trees (host-link
port registers 0.107 ns from their mean, slow), EM (37.5% worst, Metal1),
the correlation (largest gap 0.002 ns), the power window and the drop maps
after it. ``runs/signoff.csv`` takes its figures. ``signoff lock`` passed on
the working copy at commit 9e2d5cb, which changes no locked file.

Run extra-drc-19 is ``make extra-drc THREADS=3`` at commit c04639b on run
final-unmoved's GDS, which the same scripts made from the final DEF that
make-signoff-19 built again. The kit's deck with its extra rules ran 863
rules and density with no counted marker, in 6,869 s; the 922 markers where a
bond pad meets its I/O cell, inside the kit's cells, are not counted, as on
release 1.4's GDS (run extra-drc-1.4).

Run release-bars-19 is ``signoff run signoff/pherkad_jxr.toml --release -j 6``
on make-signoff-19's layout, in its clone, with an output folder of its own.
The release bars take no open row, so the rtl check, with the same 284
registers, failed, and the verdict was SIGNOFF FAIL with 28 checks passed.
Every other check passed as in make-signoff-19, and the record check found
all 35 figures within 2% of ``runs/signoff.csv``. The layout is neither
signed off nor released, and no release follows it until the check is
mended.
