=====================
Pherkad-JXR interface
=====================

Pherkad-JXR talks to the SoC over a host link. Pixels come in on ``hst_data``
with the SoC's forwarded clock ``hst_clk``, and coded strips go back on the
code port with ``code_clk``, which is ``hst_clk`` forwarded again. Both
directions are paced by credits. A configuration ring at 10 MHz, shared with
the scanner front end, carries the quantizer settings in and a status word out.
The core clock ``clk`` (120 MHz) has its own pad, and three reset pins and the
test pins complete the pinout.

Each output drives the 10 pF of the board. Signals are active high unless their
name ends in ``_n``. A transfer on a port happens at a rising clock edge, and
"cycle" means a period of that port's clock.

Pinout
======

The board keeps the earlier part's pinout. Pads are listed in the order in
which they are placed: south and north from west to east, west and east from
south to north.

====== ===== ==============================================================================================
Side   Count Pads in order
====== ===== ==============================================================================================
West   24    IOVSS, hst_data[0..7], VSS, VDD, hst_data[8..11], hst_clk, hst_valid, hst_sos,
             hst_data[12..16], IOVDD
North  15    hst_data[17..19], VSS, VDD, hst_data[20..23], hst_rst_n, hst_credit, IOVSS, VDD, VSS, IOVDD
East   17    IOVSS, code_data[0..3], code_inv, VSS, VDD, code_clk, code_valid, code_eos, code_credit,
             code_data[4..7], IOVDD
South  22    ring_rst_n, ring_clk, ring_ld, ring_si, ring_so, VSS, VDD, test_mode[0], test_mode[1], scan_en,
             IOVSS, clk, IOVDD, rst_n, scan_in[0], scan_in[1], VDD, VSS, scan_in[2], scan_out[0],
             scan_out[1], scan_out[2]
====== ===== ==============================================================================================

That is 58 signal pads, 12 core supply pads (six VDD and six VSS on
``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``) and 8 I/O supply pads (IOVDD and
IOVSS on ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``). Inputs use
``sg13g2_IOPadIn``. The host-link outputs, ``code_clk`` and ``scan_out`` use
``sg13g2_IOPadOut16mA``, and ``ring_so`` uses ``sg13g2_IOPadOut4mA``. Each
port's name is its pad's top-level port.

In the tables below, an input "changes 0 to 6.5 ns after" an edge when the SoC
may drive a new value from that edge on and holds it steady from 6.5 ns after
it until the next edge. An output "changes 0 to 3.5 ns after" an edge when it
never changes before that edge at the pads and is steady from 3.5 ns after it
until the next one. All times are at the pads.

Host link input
===============

=============== ====== =============================== ============= ==================================================
Port            Dir    Pad                             Clock         Timing
=============== ====== =============================== ============= ==================================================
hst_clk         in     IOPadIn, west                   (source)      100 MHz, forwarded by the SoC
hst_data[23:0]  in     IOPadIn, west 0-16, north 17-23 hst_clk       Changes 0 to 6.5 ns after the rising edge
hst_valid       in     IOPadIn, west                   hst_clk       Changes 0 to 6.5 ns after the rising edge
hst_sos         in     IOPadIn, west                   hst_clk       Changes 0 to 6.5 ns after the rising edge
hst_credit      out    IOPadOut16mA, north             code_clk      Changes 0 to 3.5 ns after the rising edge
hst_rst_n       in     IOPadIn, north                  asynchronous  See Resets
=============== ====== =============================== ============= ==================================================

A pixel is transferred at each rising edge of ``hst_clk`` at which
``hst_valid`` is 1. ``hst_data`` is ``{R, G, B}``, R in bits 23 to 16, and
``hst_sos`` = 1 marks the first pixel of a strip. A strip is exactly 4,096
pixels in the order given in the specification's Pixel order section.

The receiver waits for a pixel with ``hst_sos`` = 1, takes it and the next
4,095 pixels as the strip, and then waits for the next ``hst_sos``. A pixel
with ``hst_sos`` = 0 that arrives while the receiver waits is dropped, and its
credit is returned. A pixel with ``hst_sos`` = 1 inside a strip is taken as an
ordinary pixel.

Pixel credits
-------------

The SoC may send a pixel only while it holds a credit, and each pixel spends
one. The chip grants one credit in each cycle in which ``hst_credit`` is 1. The
pixel FIFO has 16 entries, and the chip keeps the credits it has granted, less
the pixels the core has taken, at 16 at most. So once the link is ready it
grants 16 credits in 16 consecutive cycles, and after that one for each pixel
the core takes.

The first ``hst_credit`` pulse after a reset is the link's ready signal. It
comes within 32 ``hst_clk`` cycles after the later of the releases of
``hst_rst_n`` and ``rst_n``, provided the link is armed (see Resets).

A pixel that arrives while the pixel FIFO has room is taken, whether the SoC
held a credit for it or not. A pixel that arrives while the FIFO is full is
dropped and sets the sticky status bit overrun. The receiver's count of the
strip is then out of step, and the strips that follow are not coded correctly
until the SoC asserts ``hst_rst_n``.

Code port
=========

=============== ====== =============================== ============= ==================================================
Port            Dir    Pad                             Clock         Timing
=============== ====== =============================== ============= ==================================================
code_clk        out    IOPadOut16mA, east              (generated)   ``hst_clk`` forwarded, 100 MHz
code_data[7:0]  out    IOPadOut16mA, east              code_clk      Changes 0 to 3.5 ns after the rising edge
code_inv        out    IOPadOut16mA, east              code_clk      Changes 0 to 3.5 ns after the rising edge
code_valid      out    IOPadOut16mA, east              code_clk      Changes 0 to 3.5 ns after the rising edge
code_eos        out    IOPadOut16mA, east              code_clk      Changes 0 to 3.5 ns after the rising edge
code_credit     in     IOPadIn, east                   hst_clk       Changes 0 to 6.5 ns after the rising edge
=============== ====== =============================== ============= ==================================================

The SoC samples the code port at each rising edge of ``code_clk``, and a byte
is transferred at each edge at which ``code_valid`` is 1. The byte is
``code_data`` inverted when ``code_inv`` is 1, and ``code_eos`` = 1 marks the
last byte of a strip. A strip counts as sent in full at the edge that transfers
its ``code_eos`` byte. While ``code_valid`` is 0, ``code_data`` and
``code_inv`` hold their last values and ``code_eos`` is 0. The bytes of a strip
follow the specification's Bitstream section, and strips come out in the order
in which they were sent.

Bus-invert
----------

``code_inv`` follows conventional bus-invert coding over all eight data lines,
as in "Partial Bus-Invert Coding for Power Optimization of System Level Bus",
section 3.1. Let D be the next byte and P the eight data lines as last driven,
after any inversion. If more than four bits of D xor P are 1, the chip drives
the inverse of D with ``code_inv`` = 1, and otherwise D with ``code_inv`` = 0.
P changes only with a transfer, and it is all zeros after a reset of the host
link. For example, from P = 0x00 the byte 0xF8 goes out as 0x07 with
``code_inv`` = 1, and a following byte 0x07 goes out as 0x07 with ``code_inv``
= 0.

Code credits
------------

The SoC returns one credit in each ``hst_clk`` cycle with ``code_credit`` = 1,
and the chip sends a byte only while it holds a credit. It holds 255 at most,
and a credit that arrives while it holds 255 and sends no byte at that edge is
ignored. A credit sampled at
one edge can be spent at the next edge at the earliest. After each reset of the
host link the chip holds none.

The SoC returns code credits only after the first ``hst_credit`` pulse. The
chip counts credits from the cycle in which the link is out of reset and armed,
which is before that pulse, and ignores those that come earlier.

While the chip holds no credit it keeps the next byte. If the SoC holds back
credits for long, the code FIFO and then the coefficient banks fill, pass one
stops taking pixels and ``hst_credit`` stops. Nothing is lost, and the chip
goes on where it stopped when credits return. The banks hold two strips, so
with no code credit after a reset the chip takes two whole strips and the first
two pixels of the third, which wait in the colour conversion. It then fills the
pixel FIFO, and ``hst_credit`` stops after 8,210 credits.

Configuration ring
==================

=============== ====== =============================== ============= ==================================================
Port            Dir    Pad                             Clock         Timing
=============== ====== =============================== ============= ==================================================
ring_clk        in     IOPadIn, south                  (source)      10 MHz
ring_rst_n      in     IOPadIn, south                  asynchronous  See Resets
ring_ld         in     IOPadIn, south                  ring_clk      Changes 0 to 45 ns after the rising edge
ring_si         in     IOPadIn, south                  ring_clk      Changes 0 to 45 ns after the rising edge
ring_so         out    IOPadOut4mA, south              ring_clk      Changes 0 to 55 ns after the rising edge
=============== ====== =============================== ============= ==================================================

The chip's segment of the ring is a 64-bit shift register SR. At a rising edge
of ``ring_clk`` with ``ring_ld`` = 0, SR shifts one place towards its top and
takes ``ring_si`` into bit 0. ``ring_so`` is SR[63], registered. Data shifted
in therefore comes out of ``ring_so`` 64 edges later, which is how the chip
passes the ring on to the next device in the chain.

At a rising edge with ``ring_ld`` = 1, the shadow registers take SR, SR takes
the status word, and a transfer of the configuration to the core is requested.
``ring_si`` is not shifted in at that edge.

To write a configuration C, the SoC shifts C[63] first and C[0] last over 64
edges with ``ring_ld`` = 0, and then gives one edge with ``ring_ld`` = 1. The
status captured at that edge comes out during the next 64 shifts, MSB first,
with ``ring_so`` = status[63] right after the load edge. The SoC reads the
status by the same sequence, and each status read therefore also rewrites the
configuration with the word it shifted in.

After ``ring_rst_n`` SR is all zeros and the shadow holds the defaults below.

Configuration word
------------------

======== ============ ================= ===================================================
Bits     Field        Default           Use
======== ============ ================= ===================================================
7:0      QP[0]        0x30              Quantizer set 0, the finest
15:8     QP[1]        0x40              Quantizer set 1
23:16    QP[2]        0x50              Quantizer set 2
31:24    QP[3]        0x60              Quantizer set 3, the coarsest
47:32    budget       0xA000 (40,960)   Target bits a strip
63:48    reserved     0                 Write 0. Not stored, no effect
======== ============ ================= ===================================================

The QP fields follow the specification's Quantization section. Rate control
expects the sets to run from fine to coarse. A budget above what the code port
moves in a strip time (the specification's Code port and code FIFO section)
slows the chip to the port's rate.

Status word
-----------

======== ================== ==============================================================
Bits     Field              Meaning
======== ================== ==============================================================
15:0     first discarded    Strips sent in full since ``rst_n``, as it stood at the end of
                            the last ``hst_rst_n``. This is the number of the first strip
                            that the SoC must send again. 0 after ``rst_n``
31:16    strips sent        Strips sent in full since ``rst_n``, wrapping at 65,536
32       BIST done          Memory BIST has finished, sticky until ``rst_n``
33       BIST fail          Memory BIST found a fault, sticky until ``rst_n``
34       overrun            A pixel was dropped on a full pixel FIFO, sticky until ``rst_n``
35       transfer pending   A transfer to the core was in progress just before the load
                            edge (the transfer that this load starts is not counted).
                            It reads 1 while ``rst_n`` is low and until the core has
                            taken the configuration that the ring sends after the
                            release
36       core configured    The core holds a configuration
47:37    zero
63:48    identity           0x4A58
======== ================== ==============================================================

Fields 31 to 0 and bits 32 to 34 come from other clocks, and the status word
holds a value that each of them had within the 4 ``ring_clk`` cycles before the
load edge. A load within 4 ``ring_clk`` cycles after ``hst_rst_n`` or ``rst_n``
falls may read any value in bits 31 to 0. The ring sees ``rst_n`` and the
core's need for a configuration through synchronizers, so bit 35 can still read
0, and bit 36 still 1, at a load within 4 ``ring_clk`` cycles after ``rst_n``
falls, or at the third to fifth rising edge after ``ring_rst_n`` rises.

Transfer to the core
--------------------

A ``ring_ld`` with no transfer in progress starts one with the word just
loaded. The ring holds that copy still until the core acknowledges it, and the
transfer is complete within 10 ``ring_clk`` cycles of the load edge, which is
always before the next load that follows a full 64-bit shift. The core keeps
the configuration it received and copies it into a slot for each strip at the
moment pass one starts that strip. Both passes of a strip use its slot, and the
strip header repeats its four QP values.

A ``ring_ld`` while a transfer is in progress loads the shadow as usual and
marks a resend. When the core has acknowledged the pending copy, the ring sends
its current shadow. So the core always ends up with the newest configuration
and never receives an older one after a newer one, but a configuration that was
overwritten before it could be sent is skipped.

While the core holds no configuration (after ``rst_n``), the ring sends its
current shadow as soon as both the core and the ring are out of reset, and pass
one does not start a strip before it has one.

Resets
======

The three reset pins are asynchronous and active low. Each must be held low for
at least its minimum length in the specification's Resets section, with all
clocks running. The pins may be asserted together or in any overlap, and
released in any order. At power-up all three are asserted, and ``hst_rst_n``
must be asserted at least once after power-up before the link is used, as after
each ``rst_n``.

==================== ================================================ ===============================================
Reset alone          Host link and code port                          Ring and core
==================== ================================================ ===============================================
``rst_n``            Both FIFOs emptied, strips in flight lost.       The core restarts and holds no configuration.
                     The link is disarmed. It grants no credit,        The ring drops any pending copy, keeps SR and
                     drops all pixels without setting overrun and      the shadow, and sends the shadow once the core
                     ignores code credits until it has seen            is out of reset. Status bits 34 to 0 clear
                     ``hst_rst_n``, because the SoC may still hold
                     credits from before
``hst_rst_n``        Both FIFOs emptied and credits cleared in both    Every strip not sent in full is discarded, both
                     directions. The code port is idle with            banks and both halves of the quantizer map are
                     ``code_data`` and ``code_inv`` at 0. The first    freed, and the bias returns to 0. Status field
                     ``hst_credit`` pulse after the release reopens    15 to 0 records the first discarded strip. The
                     the link                                          core keeps its configuration
``ring_rst_n``       No effect                                         SR, the shadow and the ring's flags return to
                                                                       their defaults and nothing is sent. The core
                                                                       keeps its configuration. A transfer in progress
                                                                       is either taken whole by the core or not at all
==================== ================================================ ===============================================

After ``hst_rst_n`` the SoC reads the status word and sends its strips again
from the number in bits 15 to 0, counting from 0 at ``rst_n``. The first resent
strip is coded exactly as if it were the first strip after a reset.

The link is armed when ``hst_rst_n`` has been low at some time since ``rst_n``
was last asserted. An ``hst_rst_n`` pulse that overlaps ``rst_n`` therefore
arms the link in either release order, while an ``rst_n`` that begins with
``hst_rst_n`` high disarms it.

The first access that each port accepts after its reset:

=============== ===================================================================================
Port            First access
=============== ===================================================================================
Host link       A pixel in the cycle after the first ``hst_credit`` pulse is taken
Code port       A code credit in the cycle after the first ``hst_credit`` pulse is counted
Ring            The shift or load at the third rising ``ring_clk`` edge after ``ring_rst_n`` rises
                is taken. The two edges before it are ignored
=============== ===================================================================================

Clock, reset and test pins
==========================

=============== ====== =============================== ============= ==================================================
Port            Dir    Pad                             Clock         Timing
=============== ====== =============================== ============= ==================================================
clk             in     IOPadIn, south                  (source)      120 MHz, 25 MHz in scan shift
rst_n           in     IOPadIn, south                  asynchronous  See Resets
test_mode[1:0]  in     IOPadIn, south                  static        Changes only while ``rst_n`` is low
scan_en         in     IOPadIn, south                  shift clock   Changes 0 to 12 ns after the rising edge
scan_in[2:0]    in     IOPadIn, south                  shift clock   Changes 0 to 12 ns after the rising edge
scan_out[2:0]   out    IOPadOut16mA, south             shift clock   Changes 0 to 28 ns after the rising edge
=============== ====== =============================== ============= ==================================================

The tables give each clock's functional frequency. Each clock may also run
slower, down to 40% of its frequency. Each reset is then held for the cycle
counts of the Minimum lengths table in the specification's Resets section in
every clock that it clears, and the bounds in cycles count that clock's cycles.

In scan shift all clock pads run at 25 MHz (40 ns), and each port has 30% of
the period each way. The tester strobes ``scan_out`` only in shift, and the
BIST status only once done is high, so those outputs carry no timing in the
other modes.

Test modes
----------

=============== ========= ========== ================================== ===================================
Mode            test_mode scan_en    Clocks                             scan_out[2:0]
=============== ========= ========== ================================== ===================================
Functional      00 or 11  ignored    Functional periods                 000
Scan shift      01        1          All clock pads at 40 ns            Chain outputs
Scan capture    01        0          Functional periods (at speed)      000
Memory BIST     10        ignored    Functional periods                 {0, fail, done}
=============== ========= ========== ================================== ===================================

``test_mode`` changes only while ``rst_n`` is low, and the code 11 behaves as
00. ``scan_en`` may change at any time in mode 01 and is forced low inside the
chip in the other modes. In mode 01 the reset pins drive all flops directly,
without their synchronizers. Two clears are synchronous and still pass a
synchronizer in mode 01: the flush of the core by ``hst_rst_n`` and the clear
of the ring's pending copy by ``rst_n``.

There are three scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
and 1 are in the ``clk`` domain, and chain 2 runs through the ``hst_clk``
domain and then the ``ring_clk`` domain, with a lockup latch between the two.
Their lengths are those of the stitched netlist and follow the layout: the
first placement had 5,240, 5,240 and 841 flops, and the integration notes
give those of the released layout.

Memory BIST starts when ``rst_n`` is released with ``test_mode`` = 10. It runs
March C- on all thirteen SRAMs and raises done within 11,000 ``clk`` cycles.
Done and fail are sticky until the next ``rst_n`` and can also be read as
status bits 32 and 33. The functional units are idle in this mode. The SoC
sends nothing on the host link, and ``hst_credit`` may pulse up to 16 times,
credits that the ``rst_n`` ending the mode makes void.

Requests that meet
==================

Where two requests can meet on one register, buffer or port, the outcome is as
follows.

================================================ ============================================================
Case                                             Outcome
================================================ ============================================================
A configuration reaches the core in the cycle    The strip keeps the older configuration and the next strip
in which pass one starts a strip                 takes the new one. Each strip is coded whole with one
                                                 configuration, and the configuration changes once, at one
                                                 strip boundary, for each transfer. A strip whose first
                                                 pixel the SoC sends after the transfer is complete uses it
                                                 or a newer one
A second ``ring_ld`` while a transfer is         The pending copy stays as it is, and the newest shadow is
pending                                          sent after the acknowledge. Older copies never replace
                                                 newer ones. Note that the shadow takes whatever SR holds,
                                                 which is the captured status word unless the SoC has
                                                 shifted a new configuration in since the first load
``ring_ld`` while ``rst_n`` is low               The shadow is loaded. ``rst_n`` drops the pending copy, and
                                                 after the release the core receives the shadow, so the
                                                 first strip uses the newest configuration
``ring_ld`` at the first or second edge after    Ignored, and SR and the shadow are unchanged
``ring_rst_n`` rises
Pixel credits across ``rst_n`` alone             The SoC's credits are void. The chip grants none and drops
                                                 all pixels until ``hst_rst_n`` has been asserted
Pixel and code credits across ``hst_rst_n``      Both sides start from zero. The SoC forgets its credits
                                                 when it asserts the reset, and the first ``hst_credit``
                                                 pulse after the release starts the link again
Credits across ``ring_rst_n``                    Not affected
Pixels sent without a credit                     Taken while the pixel FIFO has room. On a full FIFO the
                                                 pixel is dropped and overrun is set, and the output is
                                                 wrong until ``hst_rst_n``
A pixel dropped on a full FIFO at one of the     overrun may stay 0. The strip is discarded by the reset
last two ``hst_clk`` edges before ``hst_rst_n``  and sent again
falls
Code credits at zero                             The chip keeps the next byte, and in time stops taking
                                                 pixels. Nothing is lost
A code credit and a byte in the same cycle       The byte spends a credit held before that edge, and the
                                                 new credit counts from it
A code credit at an edge that transfers no       Ignored
byte, while the chip holds 255
``hst_rst_n`` while a strip's last bytes wait    The strip is discarded unless its ``code_eos`` byte has
in the code FIFO                                 already been transferred, and status bits 15 to 0 name it
BIST entry while a strip is in flight            Entry needs ``rst_n``, which loses the strip as a reset
                                                 alone does. After BIST, ``rst_n`` and ``hst_rst_n`` start
                                                 the link again
``test_mode`` at 11                              Functional mode, with ``scan_en`` ignored and ``scan_out``
                                                 at 000
``test_mode`` changed while ``rst_n`` is high    Not supported. The chip recovers with ``rst_n``
``scan_en`` high outside mode 01                 Ignored
``hst_rst_n`` and ``rst_n`` released in either   The link is armed, because ``hst_rst_n`` was low after
order, after they were low together              ``rst_n`` fell, and the first ``hst_credit`` pulse follows
                                                 the later release
``hst_sos`` = 1 inside a strip                   Taken as an ordinary pixel
================================================ ============================================================
