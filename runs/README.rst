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
=================== ======= ========== ========= ========= ========= ======== ===== ========================

[1] The synthesis estimate before any repair, with ideal clocks and wires by
fan-out alone.

Records
-------

- First synthesis and the choice of LANES
- First placement
