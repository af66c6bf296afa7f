==============================
Pherkad-JXR release 1.0 notes
==============================

Release 1.0 of Pherkad-JXR is the layout that ``make signoff`` builds from
commit 6ab1e3d, judged whole in run make-signoff-3 on 2026-12-23. That run
gave SIGNOFF PASS, and the project's own checks and the read-back of every
hand-off view passed on the same layout. ``signoff run --release`` on that
layout gave SIGNOFF PASS as well. The commits after 6ab1e3d change only the
documents and run records (``README.rst``, ``doc/`` and ``runs/``), so a
checkout of the release builds the same layout.

What is handed over
===================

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
=======

The README's status table gives every target against its measured figure and
the run that measured it. In short, at commit 6ab1e3d (run make-signoff-3):
setup +0.050 ns at the slow corner and hold +0.077 ns at the fast corner in
every mode; DRC and LVS clean; a static drop of 0.25% (2.70 mV) on VDD and
0.22% on VSS at 92.6 mW, 0.31% at 1.25 times that power against 2%; EM at
worst 53.2% of the DC limit at 1.25 times that power, against 70%; 58,730
cells synthesized and 75,612 placed on a die of 9,199,089 um2; 79.99
Mpixel/s on the bench.

Open at release
===============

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
