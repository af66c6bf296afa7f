=========================
Pherkad-JXR on the board
=========================

These notes are for the SoC and board designers who put Pherkad-JXR beside
the printer's SoC. The pins, protocols and registers are specified in the
Pherkad-JXR interface document, and the figures here come from it.

Board
=====

The chip keeps the pinout of the earlier part, so the board needs no change.
Core supply is 1.2 V on VDD and VSS (six pads each), I/O supply on IOVDD and
IOVSS. Every output is sized for the board's 10 pF. The SoC forwards
``hst_clk`` at 100 MHz with the pixels and captures everything the chip
returns, ``hst_credit`` included, with ``code_clk``, which the chip forwards
from ``hst_clk``. ``clk`` (120 MHz) and ``ring_clk`` (10 MHz) come from their
own sources and need no phase relation to each other or to ``hst_clk``.

Bringing the chip up
====================

1. With all clocks running, hold ``rst_n``, ``hst_rst_n`` and ``ring_rst_n``
   low for at least their minimum lengths (400 ns, 80 ns and 400 ns).
   ``test_mode`` is 00 and may change only while ``rst_n`` is low.
2. Release ``ring_rst_n``, wait three ``ring_clk`` edges, and shift the
   configuration word into the ring followed by a load (``ring_ld``). This may
   happen before or after ``rst_n`` is released: the core always takes the
   ring's current shadow registers for its first strip.
3. Release ``rst_n`` and ``hst_rst_n`` in either order. ``hst_rst_n`` must have
   been low at some time after ``rst_n`` went low, or the link stays closed.
4. Wait for the first ``hst_credit`` pulse, the link's ready signal (within 32
   ``hst_clk`` cycles of the later release). Return code credits from then on
   and start sending strips, each beginning with a pixel marked by ``hst_sos``.

A strip is 256 x 16 pixels in macroblock order, and comes back as one coded
byte stream whose last byte carries ``code_eos``. The SoC undoes bus-invert
(``code_inv``) on each byte. The stream's own header carries the four quantizer
parameters it was coded with, and the SoC adds the image header and tile index.

Changing the configuration
==========================

A new configuration can be loaded at any time. It reaches the core within ten
``ring_clk`` cycles and applies from the next strip whose first pixel arrives
after that, for both passes of that strip. A strip already started keeps the
configuration it began with. A second load while a transfer is still pending
is remembered, and the newer shadow registers follow once the first transfer
ends.

Recovering from a link fault
============================

After a fault on the host link the SoC resets its own side and pulses
``hst_rst_n``. The chip discards every strip whose last byte has not been sent,
empties both FIFOs and clears the credits of both directions. The SoC then
reads the status word through the ring, whose bits 15 to 0 give the number of
the first discarded strip (counting from 0 at ``rst_n``), and sends the strips
again from that one. A resent strip is coded exactly as the first strip after
a reset, so the decoder needs no state from the discarded attempt.

``rst_n`` alone restarts the core and leaves the link closed until the next
``hst_rst_n``, because the SoC may still hold credits from before.
``ring_rst_n`` alone returns the ring to its defaults and leaves the core's
configuration as it is.

Production test
===============

Scan (``test_mode`` = 01) has three chains from ``scan_in[2:0]`` to
``scan_out[2:0]``, with all clocks at 25 MHz during shift and the reset
synchronizers bypassed. Memory BIST (``test_mode`` = 10) starts when ``rst_n``
is released and runs March C- on all thirteen SRAMs in about 10,250 ``clk``
cycles. ``scan_out[0]`` rises when it is done and ``scan_out[1]`` reports a
failure, both held until the next reset. Read them only once done is high.
