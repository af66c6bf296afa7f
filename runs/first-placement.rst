First placement
===============

The flow of commit 93e78b3 took the RTL of commit a36fcc6 through synthesis,
floorplan, grid, scan insertion, global and detailed placement and timing
repair, with the functional clocks and the test pins left free (the flow's
own constraints). Stage times on 8 threads: synthesis 7 s, floorplan and
grid 1 s, placement 21 s, equivalence 35 s, early sign-off 55 s, floorplan
check 9 s.

Floorplan
---------

The synthesized standard cells take 0.99 mm2 and the thirteen SRAMs 1.85 mm2,
so 53% starting utilization gives a core of 2317 um on a side and a die of
3029 um with the pad ring. Placement and repair raised the utilization to 58%.
The three scan chains hold 5,240, 5,240 and 841 flops; the third runs through
hst_clk and then ring_clk behind a lockup latch, and no chain ends on a
synchronizer's first stage. The floorplan check passed all 18 of its items,
and it failed as it should on a copy with two west pads swapped and one SRAM
turned R180.

Timing
------

========= ============ ============
Clock     Setup WNS    Hold WNS
========= ============ ============
clk       -0.114 ns    +0.093 ns
hst_clk   +1.449 ns    +0.102 ns
code_clk  +1.585 ns    not timed [1]
ring_clk  +2.164 ns    +0.168 ns
========= ============ ============

[1] With ideal clocks the code port's hold against code_clk is not meaningful,
so its repair waits for the clock trees.

The worst clk paths all run from an SRAM's A_CLK through A_DOUT to the read
capture flop of its wrapper::

    u_core.u_cbuf.u_bank[0].u_ram[1].u_macro/A_CLK -> .../dout[4]  slack -113.7 ps
    macro clock to output 6741.6 ps (derated), buffer 735.2 ps, wire 153.5 ps,
    setup 566.3 ps, distance 844 um

The capture flops were placed about 800 um from the macro pins, which costs
the path 0.9 ns of buffers and wire. The specification puts them at the pin
edge. This is within the placement bound of -0.42 ns (5% of the period), and the fix (placing
the capture flops next to the pins before global placement, so that the
placer keeps them there) is left for the clock-tree and routing runs, where
the SRAM clock arrival can also be set early.

Design review R10
-----------------

The hold repair at placement inserted 81 hold cells, 64 of them on SRAM write
inputs. Standard-cell density in the three SRAM channels is 41.9%, 34.2% and
39.5%. These figures rest on ideal clocks; the clock-tree trial below gives
the real count.

Clock-tree trial
----------------

``make cts`` on the same placement built the trees and repaired setup and hold
at both corners: clk setup -0.236 ns, hold +0.100 ns, 559 hold cells (81 at
SRAM inputs), code_clk setup +0.008 ns. The 39 host-link port registers lie
within 67 ps (slow) and 25 ps (fast) of their mean clock arrival, against the
300 ps of the specification. This run is outside CI and was not checked by
sign-off.

Not run
-------

Global and detailed routing, extraction, and every sign-off check after
placement.
