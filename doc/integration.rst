=============================
Pherkad-JXR integration notes
=============================

Pherkad-JXR sits on the printer board beside the SoC. The SoC sends scanned
RGB strips over the host link with its own forwarded clock ``hst_clk``, and the
chip returns each strip as a coded byte stream on the code port, clocked by
``code_clk``, which is ``hst_clk`` forwarded back. Credits pace both
directions. The quantizer settings come in over a 10 MHz register ring shared
with the scanner front end, and the core runs on its own 120 MHz clock. The
chip keeps the earlier part's pinout, so the board needs no change.

These notes are for the board and SoC designers and for the test engineer.
The pins, protocols and registers are specified in the Pherkad-JXR interface
document, and the design behind them in the Pherkad-JXR specification. Where
these notes quote a figure, it comes from one of the two or from the timing
constraints that the chip is built to.

Board
=====

Die and bond pads
-----------------

Release 1.2 is the same chip on a smaller die. The pin order, the sides and the
supply pad places in that order are those of releases 1.0 and 1.1, so the
board and the SoC see no change, but every bond pad moves, and the package's
bond diagram must take the coordinates of the pinout document for the release
that it carries. Release 1.4 keeps release 1.2's die, core, pads and pinout.

================================ ====================== ======================
Item                             Releases 1.0 and 1.1   Releases 1.2 and 1.4
================================ ====================== ======================
Die                              3033 x 3033 um         3005 x 3005 um
Core                             2317.44 x 2320.92 um   2289.12 x 2286.90 um
Pad row between the corners      2393 um                2365 um
West pad pitch (24 pads)         99.7 um                98.5 um
North pad pitch, west half (11)  108.8 um               107.5 um
North pad pitch, east half (4)   299.1 um               295.6 um
East pad pitch (17, packed)      82 um                  82 um
South pad pitch (22)             108.8 um               107.5 um
================================ ====================== ======================

Each bond pad is 70 um square and sits just outside its pad cell, and the seal
ring and the bond pad row keep their distance from the die edge.

Supplies
--------

The core has one supply domain, and the SRAM arrays share it. The pads run on
their own I/O supply, so every signal pin is a 3.3 V CMOS level.

======== ========= ============================================= =====
Supply   Nominal   Range the chip is timed over                  Pads
======== ========= ============================================= =====
VDD      1.2 V     1.08 V (slow corner) to 1.32 V (fast corner)  6
VSS      0 V                                                     6
IOVDD    3.3 V     3.0 V to 3.6 V                                4
IOVSS    0 V                                                     4
======== ========= ============================================= =====

The supply pads stay at the positions of the earlier part. Positions below
count from the corner, south and north from the west end, west and east from
the south end, as in the interface document's Pinout section.

====== ======================= ===================== ===================
Side   Signal pads             VDD and VSS           IOVDD and IOVSS
====== ======================= ===================== ===================
West   Host link in (20)       VSS 10, VDD 11        IOVSS 1, IOVDD 24
North  Host link in and out    VSS 4, VDD 5,         IOVSS 12, IOVDD 15
       (9)                     VDD 13, VSS 14
East   Code port (13)          VSS 7, VDD 8          IOVSS 1, IOVDD 17
South  Clocks, resets, ring,   VSS 6, VDD 7,         IOVSS 11, IOVDD 13
       test (16)               VDD 17, VSS 18
====== ======================= ===================== ===================

Each VDD pad has a VSS pad beside it, which gives six pairs for the core
decoupling capacitors, two on the north side, two on the south and one each on
east and west. The row gaps of the core carry the kit's decap cells, placed
before detailed routing, about 4.0 nF in releases 1.2 and 1.4 (run
make-signoff-11: 119,416 cells) and 4.5 nF in release 1.1, and plain fill
where no decap cell fits. The core supply still relies on the
package and the board for most of its charge reservoir.
The west pair feeds the host link's capture band and half of the west core
ring on its own, and the specification's first model of the grid gives it the
largest current of the six.

Supply current and drop
~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the layout of run make-signoff-11 (commit
5589f6f), whose workload window is the halftone at QP 0x3C with both passes
at full rate and every SRAM busy, the peak workload. The chip draws 79.4 mW
there at the slow corner, 24.0 mW of it in the pads, and 51.3 mA on each core
rail. The static drop is 3.72 mV on VDD and 1.94 mV on VSS (0.34% of 1.08 V),
and 0.43% at 1.25 times that power, against the specification's 2%.

====== ========================= ========================
Side   VDD pad currents, mA      VSS pad currents, mA
====== ========================= ========================
West   10.0 (W11)                11.2 (W10)
North  8.1 (N5), 8.2 (N13)       8.2 (N4), 8.0 (N14)
East   10.4 (E8)                 10.5 (E7)
South  6.9 (S7), 7.6 (S17)       6.2 (S6), 7.1 (S18)
====== ========================= ========================

The pad currents at the workload's power come from the project's EM check on
the same run, which reads them from the drop analysis. No supply wire or via
exceeds 41.5% of its DC current limit at 1.25 times the workload's power,
against the specification's 70%. ``make drop-maps`` draws the drop of both
rails from a sign-off run. The run record "IR drop and electromigration at the
stated load" gives release 1.0's current density of each layer and via type
and release 1.1's decap.

Clocks
------

========== ========= ================ =================================================
Clock      Frequency Source           Setup uncertainty the chip reserves (jitter)
========== ========= ================ =================================================
clk        120 MHz   Board oscillator 0.25 ns
hst_clk    100 MHz   SoC, with pixels 0.30 ns
code_clk   100 MHz   Chip, to the SoC 0.30 ns
ring_clk   10 MHz    Ring master      3.0 ns
========== ========= ================ =================================================

``clk``, ``hst_clk`` and ``ring_clk`` need no phase or frequency relation to
each other. The chip samples on rising edges only and is timed with a 50% duty
cycle on every clock. Every crossing between them is synchronized inside the
chip.

Signal pads
-----------

Inputs use ``sg13g2_IOPadIn`` without a pull resistor. The host-link
outputs, ``code_clk`` and ``scan_out`` use 16 mA output pads, and ``ring_so`` a
4 mA pad. The chip is timed with the following board conditions at every pad.

=================================== ==============================================
Condition                           Value
=================================== ==============================================
Load on each output                 10 pF
Transition at each input pad        0.5 ns
On-chip variation                   5% on cell and wire delays
=================================== ==============================================

An input edge slower than 0.5 ns at the pad eats into that input's budget. At
the fast corner a 16 mA pad rises in 1.84 ns and falls in 1.50 ns into the
10 pF (the specification, section Host link timing).

The 10 pF lies beyond every output pad's own Liberty limit, but inside its
delay tables, and the edges on the board are slower than the pads' 1.2 ns slew
limit. The chip is timed with these edges (10% to 90%, into 10 pF, in release
1.1's sign-off run):

=================== ============== ============ ======== ======= =======
Pad                 Outputs        Load limit   Slow     Typical Fast
=================== ============== ============ ======== ======= =======
``IOPadOut16mA``    all but        2.10 pF      3.75 ns  2.45 ns 1.73 ns
                    ``ring_so``
``IOPadOut4mA``     ``ring_so``    0.66 pF      14.2 ns  9.2 ns  6.4 ns
=================== ============== ============ ======== ======= =======

``ring_so`` keeps the weak pad because it toggles at most once in each 100 ns
ring period, which limits its switching noise on the pad ring. Its 14.2 ns
edge falls inside the 55 ns in which it may change, so the next device in the
ring must accept an input edge of 15 ns and sample it with the 45 ns of setup
left. A board that puts more than 10 pF on ``ring_so`` slows that edge further,
and the tables of the 4 mA pad end at 10 pF.

In the product, ``test_mode[1:0]``, ``scan_en`` and ``scan_in[2:0]`` are tied
low, and ``scan_out[2:0]`` may be left open or brought to test points. With
``test_mode`` at 00 the chip ignores ``scan_en`` and holds ``scan_out`` at 000.

Host link and code port timing
==============================

All windows are at the chip's pads and against the rising edge of the named
clock at its own pad. The SoC launches on one rising edge and the receiver
captures on the next.

=============================== ========= ========== ========================================================
Pins                            Direction Clock      Window at the pads
=============================== ========= ========== ========================================================
``hst_data[23:0]``,             in        hst_clk    The SoC may change them 0 to 6.5 ns after an edge. They
``hst_valid``, ``hst_sos``,                          must then be steady until the next edge, which is a setup
``code_credit``                                      of 3.5 ns and a hold of 0 ns at the pads
``hst_credit``,                 out       code_clk   The chip changes them 0 to 3.5 ns after an edge and holds
``code_data[7:0]``,                                  them steady until the next edge, which leaves the SoC
``code_inv``, ``code_valid``,                        6.5 ns of setup and 0 ns of hold at the pads
``code_eos``
=============================== ========= ========== ========================================================

The 6.5 ns on the way in belong to the SoC. Its clock to output, the board's
skew between ``hst_clk`` and each line, and any edge slower than 0.5 ns must
fit in them. The chip keeps 3.5 ns for itself, which is why the capture flops
sit against the west and north pads. On the way back the chip uses 3.5 ns from
the edge of ``code_clk`` at its pad, and the SoC gets the other 6.5 ns for the
board's skew and its own setup. At its pads the chip guarantees only that
the outputs do not change before the ``code_clk`` edge. A positive hold time at
the SoC's flops, and any extra delay of the ``code_clk`` trace over the lines
it clocks, must therefore be covered on the SoC side, for example by routing
``code_clk`` no longer than the data lines.

Note that ``code_credit`` is an input and is timed against ``hst_clk``, while
``hst_credit`` is an output and is timed against ``code_clk``. The SoC
receives everything the chip returns with ``code_clk``.

Forwarded clock
---------------

``code_clk`` is ``hst_clk`` after the chip's hst_clk tree and an output pad of
the same type and load as the data pads. The code-port flops hang under one
buffer of that tree next to the ``code_clk`` driver, so the pad delays cancel
and the data leaves in step with the clock, launched on one rising edge and
meant for the next. The delay from ``hst_clk`` to ``code_clk`` is set by the
layout and is not bounded by the specification. The SoC should therefore
treat ``code_clk`` as a clock of its own at the same frequency and bring the
returned signals into its ``hst_clk`` domain through a small FIFO or
synchronizer.

Bus-invert
----------

``code_inv`` is a ninth line of the code port. The chip sends a byte inverted
whenever that toggles fewer data lines, so at most four of the eight data lines
and ``code_inv`` switch at one edge, which keeps the simultaneous switching on
the east pads low. The SoC recovers each byte as ``code_data`` XOR
``{8{code_inv}}``. For example, after a reset of the link the byte 0xF8 goes
out as 0x07 with ``code_inv`` = 1. The exact rule is in the interface
document, section Bus-invert.

Configuration ring
==================

The ring runs at 10 MHz, and the chip's segment is a 64-bit shift register
between ``ring_si`` and ``ring_so``. Each port has 45% of the period each way.
``ring_si`` and ``ring_ld`` may change 0 to 45 ns after a rising ``ring_clk``
edge and must be steady for the 55 ns before the next one. ``ring_so`` changes
0 to 55 ns after a rising edge, which leaves the next device in the chain 45 ns
of setup before the following edge. ``ring_so`` is timed against ``ring_clk``
at the chip's own pad, so the ring master must keep the skew of ``ring_clk``
between neighbouring devices inside that margin.

To write a configuration, the master shifts 64 bits in, MSB first, and then
gives one edge with ``ring_ld`` = 1. That edge also captures the status word,
which comes out on ``ring_so`` during the next 64 shifts. Reading the status
therefore also rewrites the configuration, so the master shifts in the
configuration it wants to keep. The fields of both words, and how a load
reaches the core, are in the interface document, section Configuration ring.

Power-up and reset
==================

The chip has three asynchronous, active-low reset pins. Each is applied at
once and released through a synchronizer in each domain that it clears, so
every clock must run while a reset is low. The minimum lengths below are those
of the specification (section Resets, Minimum lengths). The cycle counts show
the same time in each clock that the reset clears.

============== ============ ========== ============ ============= =================================================
Reset          Minimum low  clk cycles hst_clk      ring_clk      What sets the length
                                       cycles       cycles
============== ============ ========== ============ ============= =================================================
``rst_n``      400 ns       48         40           4             Its clear of the ring's pending configuration
                                                                  copy, 4 ring_clk cycles
``hst_rst_n``  80 ns        9.6        8            not cleared   Its flush of the core and its snapshot of the
                                                                  strip count, 8 cycles each of clk and hst_clk
``ring_rst_n`` 400 ns       not        not cleared  4             Its own domain, and the core's acknowledge,
                            cleared                               which must pass the ring's synchronizer
============== ============ ========== ============ ============= =================================================

The resets may overlap in any way and be released in any order. The one rule
of order concerns the host link. It opens only when ``hst_rst_n`` has been low
at some time since ``rst_n`` last fell, so every ``rst_n`` must be followed or
overlapped by an ``hst_rst_n`` pulse, at power-up too.

Power-up
--------

1. Bring up the supplies with all three resets low, ``test_mode`` at 00,
   ``hst_valid`` and ``code_credit`` at 0 and ``ring_ld`` at 0.
2. Start the three clocks and hold each reset low for at least its minimum
   length with the clocks running.
3. Release ``ring_rst_n``. The first two rising ``ring_clk`` edges after the
   release are ignored, and the third is the first that shifts or loads. Shift
   in the configuration and load it. This can be done before or after ``rst_n``
   is released, because the core takes the ring's newest shadow registers for
   its first strip in either case.
4. Release ``rst_n`` and ``hst_rst_n`` in either order.
5. Wait for the first ``hst_credit`` pulse, which is the link's ready signal.
   It comes within 32 ``hst_clk`` cycles of the later of the two releases.
   From the cycle after it, the SoC may send pixels and return code credits.

The testbench powers up this way. It holds all three resets low for 400 ns,
releases ``ring_rst_n`` 40 ns after a ``ring_clk`` edge, writes the
configuration while ``rst_n`` is still low, and then releases ``rst_n`` and
``hst_rst_n`` together or 200 ns apart in either order.

Normal operation
----------------

A strip is 256 x 16 pixels, sent in macroblock order (the specification,
section Pixel order), and its first pixel is marked by ``hst_sos``. The chip
grants 16 pixel credits once the link is ready and then one for each pixel that
the core takes. The coded strip comes back as one byte stream, whose last byte
carries ``code_eos``. The strip's header carries the four quantizer
parameters it was coded with, and the SoC adds the image header and the tile
index. The chip codes at least 79 Mpixel/s while at most half the coefficients
are nonzero and the strip fits the code port (the specification, section
Throughput). The link itself carries 100 Mpixel/s as long as the SoC answers a
credit within about 6 ``hst_clk`` cycles.

Resets during operation
-----------------------

=============== ================================================== ================================================
Reset alone     Host link and code port                            Core and ring
=============== ================================================== ================================================
``rst_n``       Both FIFOs are emptied and strips in flight are    The core restarts with no configuration, and
                lost. The link stays closed (no credits granted,   the ring sends it the current shadow once the
                pixels dropped, code credits ignored) until the    core is out of reset. Status bits 34 to 0 clear
                next ``hst_rst_n``, because the SoC may still
                hold credits from before
``hst_rst_n``   Both FIFOs are emptied and the credits of both     Every strip not sent in full is discarded and
                directions cleared. The code port idles with       its number recorded. The core keeps its
                ``code_data`` and ``code_inv`` at 0. The first     configuration
                ``hst_credit`` pulse after the release reopens
                the link
``ring_rst_n``  No effect                                          The ring's shift register, shadow and flags
                                                                   return to their defaults. The core keeps its
                                                                   configuration
=============== ================================================== ================================================

Changing the configuration
--------------------------

A new configuration can be loaded at any time. It reaches the core within ten
``ring_clk`` cycles of the load edge. It applies, for both passes, from the
next strip that pass one starts, which can be one whose first pixel has already
arrived. A strip whose first pixel is sent after the transfer is complete uses
it or a newer one. A second load while a transfer is still pending is
remembered, and the newer shadow registers follow once the first transfer ends.
A configuration that is overwritten before it could be sent is skipped.

Recovering from a link fault
----------------------------

After a fault on the host link, the SoC resets its own side and pulses
``hst_rst_n`` for at least 80 ns. The chip discards every strip whose last
byte has not been sent, empties both FIFOs and clears the credits of both
directions. The SoC then reads the status word through the ring, with the load
edge at least 4 ``ring_clk`` cycles after it asserted ``hst_rst_n``. Its bits 15
to 0 give the number of the first discarded strip, counted from 0 at
``rst_n``, and the SoC sends the strips again from that one. A resent strip is
coded exactly as the first strip after a reset, so the decoder needs nothing
from the discarded attempt.

A pixel sent without a credit while the pixel FIFO is full is dropped and sets
the status bit overrun. The strips that follow are then wrong until the next
``hst_rst_n``, so the SoC should treat overrun as a link fault.

Production test
===============

This section holds for release 1.4, whose layout is built from the repaired
RTL. It differs from release 1.2 in what the macros see of
the BIST enable register in scan mode (section SRAMs in scan), and in the one
flop that stays off the chains.

Test pins and modes
-------------------

All test pins are on the south side, near ``clk`` and ``rst_n``. Pad
positions count from the west end, as in the supply table.

================= ===== ======== =====================================================
Pin               Pad   Dir      Use
================= ===== ======== =====================================================
``test_mode[0]``  S8    in       Mode, changed only while ``rst_n`` is low
``test_mode[1]``  S9    in       Mode, changed only while ``rst_n`` is low
``scan_en``       S10   in       Shift (1) or capture (0) in scan mode, ignored in
                                 every other mode
``scan_in[0]``    S15   in       Chain 0
``scan_in[1]``    S16   in       Chain 1
``scan_in[2]``    S19   in       Chain 2
``scan_out[0]``   S20   out      Chain 0, or BIST done
``scan_out[1]``   S21   out      Chain 1, or BIST fail
``scan_out[2]``   S22   out      Chain 2
================= ===== ======== =====================================================

============= ========= ========================================= ========================
Mode          test_mode Clocks                                    ``scan_out[2:0]``
============= ========= ========================================= ========================
Functional    00        Functional periods                        000
Scan shift    01        All three clock pads at 25 MHz, in phase  Chain ends
              scan_en 1
Scan capture  01        Functional periods or slower              000
              scan_en 0
Memory BIST   10        Functional periods                        {0, fail, done}
Reserved      11        As 00                                     000
============= ========= ========================================= ========================

Scan chains
-----------

Every flop but one is a scan flop, and the layout stitches them into three
chains, by placement and then by clock leaf. The exception is the flop that
drives every SRAM's ``A_BIST_EN``, which stays off the chains and holds that
pin low in scan mode. Chains 0 and 1 split the ``clk`` flops into a
west and an east half. Chain 2 runs through the ``hst_clk`` flops, then a
lockup latch (``scan_lockup_2``, open while ``hst_clk`` is low) and then the
``ring_clk`` flops. No chain ends on the first stage of a synchronizer.

===== ============== =============== ===================== ======
Chain In             Out             Clocks                Flops
===== ============== =============== ===================== ======
0     ``scan_in[0]`` ``scan_out[0]`` clk (west half)       5,240
1     ``scan_in[1]`` ``scan_out[1]`` clk (east half)       5,241
2     ``scan_in[2]`` ``scan_out[2]`` hst_clk, then         843
                                     ring_clk
===== ============== =============== ===================== ======

The lengths are those of the layout of run make-signoff-11, and the scan check
finds them on its final netlist (releases 1.0 to 1.3 had 5,239, 5,240 and
841). They follow the layout, and a new layout reports its own in the logs of
the placement and clock tree steps. The chain
order must be taken from the final netlist. The layout's repair may put an
inverter in a link, so a bit can come out of ``scan_out`` inverted, and the
project's scan check traces every chain through the netlist for that reason.

Scan protocol
-------------

1. With ``rst_n`` low, set ``test_mode`` to 01 and ``scan_en`` to 1, before
   the first ``clk`` edge in mode 01. Then take all three reset pins high. In mode 01 the reset pins reach every flop
   directly, without their synchronizers, so the release needs no clock edge.
   Keep them high through every shift, because a low reset pin holds its flops
   cleared.
2. Shift with ``clk``, ``hst_clk`` and ``ring_clk`` driven from one 25 MHz
   source, in phase and at a 50% duty cycle. The lockup latch needs the common
   phase, because chain 2 passes from ``hst_clk`` to ``ring_clk``. Drive
   ``scan_in`` 0 to 12 ns after a rising edge and strobe ``scan_out`` between
   28 ns after an edge and the next edge. A chain end is at ``scan_out`` as
   soon as ``scan_en`` is high, so the first bit of an unload is strobed before
   the first shift edge. A load takes as many edges as the longest chain, 5,241
   at 40 ns or 210 us, and the shorter chains take padding bits first.
3. Stop the clocks low and take ``scan_en`` low. It may change 0 to 12 ns after
   the last rising edge and must be steady for the 28 ns before the first
   capture edge.
4. Capture with the clocks of the domains under test, one or more pulses at
   the functional period (8.333 ns for ``clk``, 10 ns for ``hst_clk``, 100 ns
   for ``ring_clk``) or slower. ``scan_out`` reads 000 with ``scan_en`` low.
5. Stop the clocks low, take ``scan_en`` high under the same 12 ns and 28 ns
   rule, and shift the captured state out while the next pattern goes in.

In shift every clock gate is held open by the core's gated scan enable. In
capture the gates follow their own enable flops, which the pattern loads.

The capture mode is timed with the three clocks asynchronous, as in function,
and paths between domains are timed only as bounded delays. A capture that
pulses two domains must therefore treat the flops that receive a crossing as
unknown, or pulse one domain per pattern. Note also that two clears still pass
a synchronizer in mode 01: the flush of the core by ``hst_rst_n`` and the clear
of the ring's pending copy by ``rst_n``. Their synchronizer flops are in the
chains like any other.

The project's scan check runs this protocol on the final netlist without
delays. It flushes each chain, loads a pattern, captures with one edge on all
three clocks together, unloads, and then writes and reads an SRAM word with
``clk`` alone. It shows the order of pins and pulses, and the timing rests on
the shift and capture modes of sign-off. Those modes hold ``scan_en``
constant, so its changes between shift and capture are timed only by the
layout's own constraints, which give the scan enable three core cycles
(25 ns) to reach every flop.

SRAMs in scan
~~~~~~~~~~~~~

The thirteen SRAMs are not in the chains. While ``scan_en`` is high in mode
01, every select and enable of every macro is forced low, on both its
functional and its BIST port, so a shift leaves the arrays intact. With
``scan_en`` low the macros see whatever the loaded state drives, but for
``A_BIST_EN``, so a capture can write and read them through the functional
port. A read needs two ``clk``
pulses, because the macro reads at the first and the wrapper's read capture
register takes the word at the second. The project's scan check writes a word
through the quantizer's port in one capture and reads it back in the next.

The array contents are unknown at power-up, so a pattern that reads a word
must write it first. ``A_BIST_EN`` is low on every macro in scan mode,
whatever the chains load into the BIST enable register of the test access
controller, so neither shift nor capture changes it. The macro datasheet
forbids an access in the cycle before or after such a change. On release 1.2,
patterns that access a macro must load that register with 0.

Memory BIST
-----------

Memory BIST runs March C- on all thirteen SRAMs at once, twice, with a solid
and then an alternating data background.

1. With ``rst_n`` low, set ``test_mode`` to 10.
2. Run ``clk`` at 120 MHz and release ``rst_n``. The test starts at the
   release.
3. Poll ``scan_out[0]`` (done). It rises about 10,250 ``clk`` cycles (85 us)
   after the release, 10,255 in the project's BIST check, and the interface
   document sets a limit of 11,000 cycles.
4. Read ``scan_out[1]`` (fail) once done is high. A 1 means that a fault was
   found. ``scan_out[2]`` stays 0.

Done and fail are sticky until the next ``rst_n`` and can also be read as
status bits 32 and 33 through the ring. The two pins are timed to settle
within 40 ns of a ``clk`` edge rather than within a core cycle, so fail should
be strobed 40 ns or more after done is first seen high. The functional units
are idle in this mode, though ``hst_credit`` may pulse up to 16 times.

To leave BIST, hold ``rst_n`` low for at least 400 ns, set ``test_mode`` to 00
and release it. Pulse ``hst_rst_n`` as well, because ``rst_n`` alone leaves the
link closed.

Spare cells
===========

The layout carries 126 groups of spare cells for a later metal-only change,
all of them free.
They are spread evenly over the core on a grid of 12 by 12 points about 191 um
apart (the points on the SRAMs and blockages left out), and a group is added
wherever a row is still out of reach, which no row is. Every logic cell lies
within 150 um of a group (133.8 um at worst on the placed layout of run
make-signoff-11).
No group sits on an SRAM or in the pad ring.

Each group holds one of each of these cells:

=================== ==========================================================
Cell                Use
=================== ==========================================================
``sg13g2_nand2_1``  inverting gates for a changed condition
``sg13g2_nor2_1``   inverting gates for a changed condition
``sg13g2_inv_1``    inverter
``sg13g2_a21o_1``   AND-OR for an added term
``sg13g2_a22oi_1``  AND-OR-invert, for a two-way select
``sg13g2_mux2_1``   multiplexer
``sg13g2_buf_1``    buffer
``sg13g2_dfrbp_1``  flop with asynchronous reset
=================== ==========================================================

That is 1,008 cells, named ``spare_<group>_<cell>`` (for example
``spare_17_mux2_1``), and 378 ``sg13g2_tielo`` cells, 18,061 um2 in all.
Every input, the flop's clock and reset among them, is tied low through a
shared tie cell (up to eight inputs on one), and every output is open, so
the cells draw only leakage. The repairs of the layout flow pass them by, and
the spare flops are plain flops outside the scan chains. A fix that uses a
spare flop must connect its clock to a leaf of the clk tree near it and
accept that it is not scanned. ``make spare-map`` draws the groups over the
core (``doc/images/pherkad_jxr_spares.png``), and the layout tool lists them
with ``get_cells spare_*``.

.. image:: images/pherkad_jxr_spares.png
   :width: 400
   :alt: Spare cell groups as red squares over the core, the SRAMs in grey

The spare cells are in every netlist that the flow writes, and so in the
equivalence check of the placed netlist, in LVS and in the gate-level runs of
sign-off and of the project's own checks. Their outputs drive nothing, so the
equivalence check leaves them out, and their inputs are constant.

Known limitations
=================

This list stands as of the release. The status table in the project's README
(section Status) is kept current and takes precedence.

* The design holds 50,779 cells after synthesis (47,518 without buffers and
  ties), above the plan's 31,000 and below the specification's limit of
  62,000. The routed layout places 68,957 cells, spare cells and ties
  included, decap and fill aside.
* The clock-domain crossing check lists the reset bypass of scan mode as
  "other" and does not verify it. The equivalence check is made with
  ``scan_en`` at 0.
* The scan and BIST checks on the final netlist run without delays. The
  change of ``scan_en`` between shift and capture is not timed by sign-off.
* Decoupling cells fill the row gaps (4.47 nF by the kit's SPICE models), but
  sign-off judges only the static drop. Dynamic drop has not been analysed.
* A strip coded near its budget at the coarse quantizer sets can stall the
  coder for a few cycles, because the estimates run about 30% below the coded
  size there. A budget above 41,386 bits a strip slows the chip to the rate of
  the code port.
* A macroblock with a component that has no LP or no HP symbols can take up to
  4 cycles more than its nonzero count in pass two.
* Changing ``test_mode`` while ``rst_n`` is high is not supported. The chip
  recovers with ``rst_n``.
