IR drop and electromigration at the stated load
===============================================

Run make-signoff-3 (commit 6ab1e3d, the release layout). The drop figures are
the sign-off run's own (check ``ir``); the pad currents and the current density
of each wire and via come from ``make em`` (``checks/em.py``), which reads the
current files of the same drop analysis; the pictures come from ``make
drop-maps``, and the SRAMs' share from ``make power-window``.

The load
--------

The specification (section Power grid) judges the grid at 1.25 times the
power of the peak workload. The workload window is the halftone strip at the
finest quantizer set with both passes running: pass one on strip 1 and pass
two coding strip 0 at 44.5 bit/pixel with 99% of the coefficients nonzero, from
703,938 to 751,578 ns of the workload run. Every one of the 13 SRAMs is
accessed in the window (select duty 0.5% for the quantizer map, 5.6 to 9.0%
for bank 0 and 8.0 to 8.7% for bank 1). The record "Closure on the layout
that make signoff builds", section Power window, took this to be the peak. It
is not: the code port paces pass two here, and the window with both passes at
full rate draws more (record "Repair of release 1.3's defects", section Power
windows).

========================== ========= ===============================================
Power at the slow corner   mW        Source
========================== ========= ===============================================
Whole chip                 92.62     sign-off check ``power``, activity of the window
of which the pads          27.63     the pad cells' Liberty
of which the 13 SRAMs      1.76      the macros' Liberty (internal power tables)
of which the clock network 15.76
leakage                    0.11
========================== ========= ===============================================

No figure here rests on an estimated SRAM power: the macros' power comes from
their own Liberty at the slow corner. The activity comes from a simulation
without cell delays, so glitch power is left out.

Static drop
-----------

The core rails are fed at the six VDD and six VSS pads (sign-off's power
sources, one point a pad where it meets its core ring segment). Without the pads,
the core draws 65.0 mW, 60.2 mA on each rail at 1.08 V.

===== =================== ========================== ==========================
Rail  Drop at the window  At 1.25 times (static drop Specification
                          scales with the current)
===== =================== ========================== ==========================
VDD   2.70 mV, 0.25%      3.38 mV, 0.31%             2% at 1.25 times
VSS   2.35 mV, 0.22%      2.94 mV, 0.27%             2% at 1.25 times
===== =================== ========================== ==========================

Sign-off judges the drop at the window's power against 1.6%, which is the
specification's 2% at 1.25 times that power. The worst VDD point is at cell
``_052308_`` (1047.8, 1477.5 um) and the worst VSS point at ``_055397_``
(1077.2, 1481.5 um), both in the middle of the core, farthest from every pad.
The pads' own current and the I/O rails (IOVDD, IOVSS), which feed no logic
cell or macro, are not in the analysis.

.. image:: ../doc/images/drop_VDD.png
   :width: 300
   :alt: Static drop of VDD over the die

.. image:: ../doc/images/drop_VSS.png
   :width: 300
   :alt: Static drop of VSS over the die

Each picture maps the analysed pins' drop in 12 um bins (red is the worst).

Supply pad currents
-------------------

================ ====== ============ ============
Pad              Side   Window, mA   1.25 times
================ ====== ============ ============
VDD W11          west   11.8         14.8
VDD N05          north  9.6          11.9
VDD N13          north  10.3         12.9
VDD E08          east   10.4         13.0
VDD S07          south  8.6          10.8
VDD S17          south  9.4          11.7
VSS W10          west   12.5         15.7
VSS N04          north  9.4          11.7
VSS N14          north  9.4          11.7
VSS E07          east   13.4         16.8
VSS S06          south  7.4          9.3
VSS S18          south  8.0          10.1
================ ====== ============ ============

The feed points of each rail carry the whole 60.2 mA. The west pair feeds the
host link's capture band, and the specification's first model of the grid gave
it the largest current of the six; the check therefore judges the TopMetal1,
TopVia2 and TopMetal2 wires within 200 um of the west pads at 85 mA, 7.2 and
6.8 times their current here.

Electromigration
----------------

Each wire segment and via of the two rails, at 1.25 times the window's
current, against 70% of the DC current limit (DCCURRENTDENSITY AVERAGE) of its
layer in the kit's technology LEF. Worst share of the limit, by layer and via
type:

========== ======= ======= ========== ======= =======
Layer      VDD     VSS     Via        VDD     VSS
========== ======= ======= ========== ======= =======
Metal1     40.1%   53.2%   Via1       1.6%    1.5%
Metal2     2.4%    2.6%    Via2       1.6%    1.5%
Metal3     0.7%    0.8%    Via3       1.6%    1.5%
Metal4     2.6%    1.7%    Via4       1.6%    1.5%
Metal5     2.2%    2.0%    TopVia1    3.7%    2.2%
TopMetal1  34.2%   25.8%   TopVia2    15.8%   10.8%
TopMetal2  19.7%   13.4%
========== ======= ======= ========== ======= =======

546,916 segments and vias of VDD and 544,456 of VSS were judged, none over
70% of its limit. The worst are cell supply pins on Metal1 beside the west
pads (VSS at 361.3, 1262.3 um, 0.106 mA in a 0.25 um pin).

Not judged: 1,465 VDD and 1,581 VSS segments inside the pad cells, whose
current the check cannot assign to the pad's own metal (the largest carries
2.3 mA), and the I/O rails. One VDD segment of 642,405 lay on no drawn shape
and was judged as the least wire and a single cut (0.076 mA).

Decoupling cells, release 1.1
-----------------------------

Release 1.1 fills the row gaps with the kit's decap cells before detailed
routing, ``sg13g2_decap_8`` first and then ``sg13g2_decap_4``, and plain fill
only where neither fits. The kit's Liberty and data sheet give the cells' area
and leakage but no capacitance, so each cell's SPICE netlist from the kit was
run on the kit's typical models (AC analysis in ngspice at 1.2 V and 27 C):
35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``. These
figures are in ``flow/settings.tcl`` (``DECAP_FARADS``).

At global routing the flow placed 132,855 decap cells, 4.47 nF. The routed
ECO clears decap within 15 um of each cell it adds or resizes, so the final
layout of run make-signoff-4 holds 117,407 ``decap_8`` and 13,893
``decap_4``, 4.42 nF, and 64,509 plain fill cells.

============ ========= ========= ========
Region       decap_8   decap_4   nF
============ ========= ========= ========
West band    24,683    3,224     0.934
East band    24,694    3,835     0.945
South band   8,119     19        0.289
North band   9,973     282       0.359
Channel 0    11,554    2,236     0.450
Channel 1    16,022    2,170     0.608
Channel 2    13,235    2,160     0.509
Column gap   10,372    277       0.373
Total        118,652   14,203    4.466
============ ========= ========= ========

The table is the flow's own report at global routing
(``build/flow/grt/reports/decap.txt``); the ECO's later clearing is not split
by region. The decap adds 0.02 mW to the window's power, mostly leakage.
Sign-off judges only the static drop, so the decap's effect on dynamic drop
has not been analysed.
