Read mux select on the 1.2 outline (R31)
========================================

The coefficient buffer's read mux is two twelve-way 64-bit muxes, q_selected
and c_selected, between the read capture flops and the q_rdata and c_rdata
registers. Their selects are the registers q_source_capture and
c_source_capture (four bits each), which synthesis decodes into one line for
each SRAM. The flow kept the whole mux in one region, a strip 27 um wide along
the east edge of the array, from the lowest channel (y 611 um) to the highest
(y 2321 um), so that read data leave each channel east.

Cause
-----

On the outline of commit 966fd13 the placer put the select registers and
their decoding at the north end of the strip (y 2264 to 2317 um), while the
mux gates spread evenly down its whole height. Every decoded line then had to
reach gates up to 1700 um away, through the buffer trees that synthesis built
before any cell had a place, and repair added buffers to those. The longest
select nets after placement::

    HPWL 896 um  rebuffer12328 (sg13g2_inv_2, timing repair)  loads y 784..1661
    HPWL 869 um  _048522_ (sg13g2_and2_2, synthesis)           loads y 833..1688
    HPWL 812 um  fanout7754 (sg13g2_buf_2, design repair)      loads y 906..1703

We count as select nets those driven by a select register or by a cell that
only the select reaches, before the first gate that also reads data. Repair
buffers and inverters on them grew from 96 after placement to 218 after
global routing, up to 10 in series. Release 1.1's final database had 255, up
to 12 in series.

Fix
---

Most of the mux reads a single channel, which two SRAMs in each column face,
and the rest merges the three channels. On the placed database of commit
966fd13, 815 mux gates read one channel and 391 merge. The strip is therefore
cut by channel in ``flow/place.tcl``:

- the gates that read one channel, with the select decoding that only they
  use, go to a box at the east end of that channel;
- the select registers, the registers before them, and the decoding that the
  channels share go to the middle channel's box;
- the merging gates and the read data registers go to the strip between the
  channels.

Read data still leave each channel east. Before placement the 209 buffers
that synthesis put on the select lines are removed, and after global
placement each select net with more than eight loads gets a planned tree, as
the scan enable and the reset do (184 buffers on 24 nets). Each tree buffer
joins the box in which it stands. A decoded line now spans its own channel
(about 270 um), and only the shared decoding crosses to the outer channels
from the middle.

The first run of the split, with the boxes sized at ``READ_MUX_DENSITY`` 0.5,
failed detailed placement after the repair on global routes (DPL-0036, 97
sites short). The channel boxes had reached 60% to 63% by the end of
placement, because repair buffers on the read data join the group of the gate
that they drive. At 0.4 the boxes are 25% wider (45, 33, 33 and 31 um), and
the run passed. The split alone at 0.4, without the trees, left 198 repair
buffers on the select nets after global routing, 7 in series.

Results
-------

Before is commit 966fd13, after is this change, both on 4 threads. Slacks are
on clk at the slow corner for setup and the fast corner for hold. Congestion
is the global route's use of Metal2 to TopMetal1 over the gcells within 100 um
west and 200 um east of the array's east edge, between the lowest and the
highest channel.

=================================== ================ ================
Figure                              Before           After
=================================== ================ ================
Select repair buffers, placement    96 (42 / 54)     31 (27 / 4)
Select repair buffers, clock tree   133 (36 / 97)    33 (26 / 7)
Select repair buffers, global route 218 (121 / 97)   41 (32 / 9)
Planned tree buffers on the select  0                184
In series, global route             10               4
All select cells, global route      400              299
Select nets' wire (HPWL), placement 43,424 um        33,857 um
Setup WNS / TNS, placement          +0.580 / 0       +0.856 / 0
Hold WNS, placement                 +0.099           +0.095
Setup WNS / TNS, clock tree         +0.614 / 0       +0.486 / 0
Hold WNS, clock tree                +0.100           +0.100
Setup WNS / TNS, global route       -0.109 / -0.217  +0.156 / 0
Hold WNS / TNS, global route        -0.047 / -0.090  +0.041 / 0
Global route overflow               0                0
East edge use, global route         52.3%            51.6%
East edge gcells at 90% or more     10,965           11,255
=================================== ================ ================

The select repair buffers are given as design repair / timing repair. Cells
by origin (``flow/cell_origins.py``), without decap and fill cells:

=============== ======= ======= ======= ======= ======= =======
Origin          Place           Clock tree      Global route
--------------- --------------- --------------- ---------------
\               Before  After   Before  After   Before  After
=============== ======= ======= ======= ======= ======= =======
synthesis       47,992  47,757  47,208  46,949  47,208  46,925
timing repair   5,180   5,081   5,616   5,623   5,616   5,695
design repair   3,881   4,245   3,668   4,059   3,953   4,251
planned trees   2,418   2,603   2,418   2,601   2,418   2,601
clock trees     0       0       2,446   2,375   2,446   2,375
hold            123     93      603     1,137   1,164   1,671
all cells       62,020  62,201  64,385  65,166  65,231  65,940
=============== ======= ======= ======= ======= ======= =======

The layout then went through routing, the ECO and the final stage (``make
final``). The final database reads clk setup +0.085 ns and hold +0.083 ns,
no negative slack on any clock, no router or antenna violations, and 66,990
cells without decap and fill. It keeps the 41 repair buffers and 184 tree
buffers on the select nets, 4 in series. Release 1.1's final database
(+0.051 ns and +0.090 ns) had 255 repair buffers on them, 12 in series. The
build of commit 966fd13 stopped at global routing, so it has no final
figures.

What was not checked
--------------------

The repair outside the select nets did not fall. Timing and design repair
together rose by 377 cells after global routing, and hold cells by 507. The
hold repair after the clock tree found 837 endpoints against 672 before, the
worst on scan data pins in shift mode (``u_core.u_hrx.data_q[23]``), which
follow the chain order that placement sets. On the final database the hold
cells, the host link's delay chains among them, number 2,688 against release
1.1's 1,660. hst_clk's setup slack after global routing fell from +0.285 to
+0.025 ns, on the host link inputs (``hst_data[10]`` to
``u_core.u_hrx.data_q[10]``), because its tree's mean arrival moved from 1.53
to 2.09 ns. The ECO's delay chains brought it back to +0.192 ns.

The east edge's congestion is about the same as before. The placed netlist is
equal to the RTL (``make eq``). The floorplan check passed every layout item,
and it still fails on the utilization row in signoff/pending, which it failed
on at commit 966fd13 as well. Sign-off's slack and electrical checks alone
passed on the final layout (setup +0.084 ns, hold +0.083 ns). The early
sign-off check and the whole sign-off were not run.
