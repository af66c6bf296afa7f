Timing exceptions on release 1.2's layout
=========================================

Release 1.2's sign-off (run make-signoff-7) counted 30 exceptions and 43,554
excepted endpoints against 110,846 timed ones, summed over the four modes. The
30 are the 12 path exception lines and the 18 case analyses of the mode
constraints. The endpoint count adds each path exception's endpoints in each
mode, so an endpoint under two lines counts twice. We took every exception's
endpoints from the timer on make-signoff-7's layout at the slow corner, and the
specification (section Timing exceptions) lists them.

The crossing bound from clk to hst_clk and ring_clk named the whole clock. The
reset pins carry a zero input delay on clk, which only gives their own bound a
start point, so the crossing bound also matched their paths into the other two
domains. In func and capture 353 of its 378 endpoints were reset inputs of
hst_clk and ring_clk flops and the data input of the ring clear's
synchronizer, and 353 of 368 in bist::

    covers  set_max_delay  constraints/functional.sdc:53  378
    covers  set_max_delay  constraints/functional.sdc:65  5758

The reset bound names the pins, so it governs those paths, and both bounds are
8.333 ns. Commit 0eb8685 starts the crossing bound at the clk registers and
the test pins. The test pins stay in because the layout flow times them as
live inputs on clk, and 1,201 of its paths from ``test_mode`` and ``scan_en``
into the other domains would otherwise lose the bound.

Sign-off's sdc, constrained, exceptions and slack checks then ran on the same
layout on four threads (run exception-cover) and passed with every slack as
before:

================== =================== ============== ===============
Figure             Modes               make-signoff-7 exception-cover
================== =================== ============== ===============
Exceptions         all                 30             30
Excepted endpoints all                 43,554         41,436
Timed endpoints    all                 110,846        110,846
Setup, slow        func, capture, bist +0.106 ns      +0.106 ns
Hold, fast         func, capture, bist +0.095 ns      +0.095 ns
Setup, slow        shift               +1.964 ns      +1.964 ns
Hold, fast         shift               +0.103 ns      +0.103 ns
================== =================== ============== ===============

The flow through final, run at four threads with the new constraints, wrote
release 1.2's database, DEF and netlist byte for byte, and SPEF that differs
only in its date line, so the layout stays as released.

Two other narrowings were left out. The reset bounds of the functional and
shift constraints also cover the three reset pins' bond pads, which carry no
check. Ending the bounds at the registers left sign-off's timing as it was, but
the flow's placement repair read them differently and placed 66,030 instances
against 65,917, so the bounds stay whole. The bound from hst_clk to ring_clk
covers the scan input of chain 2's first ring_clk flop, which the flow needs,
because it times scan_en as a live input.

The hand-off views made from make-signoff-7's layout with the new constraints
passed all 83 read-back checks, as before, and their timing models, LEF and
netlists are the released ones byte for byte. The crossing bound now lists the
clk registers, so the constraint views of func, capture and bist grow from
about 15 kB to 1.6 MB.
