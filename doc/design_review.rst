=============
Design review
=============

The plan was reviewed before design work against the statement of work alone,
by working concrete cases through it. Every finding below was checked against
the kit's data where it rests on a figure, and the specification carries the
fix. R13 to R18 came from a second reading of the plan, and R19 to R22 from a
reading of the first routed layout and its sign-off run. R23 to R27 came from
a review of the register clock gating of release 1.1 before its RTL change.
R28 to R31 came from a reading of release 1.1's signed-off layout, and R32 to
R34 from a review of release 1.2's outline before its layout. R35 to R38 came
from a reading of release 1.2's signed-off layout and records, and R39 to R41
from a review of release 1.3's change to ``A_BIST_EN``. R42 to R47 are
defects found at the ports and in the RTL of release 1.3, and R48 to R50 came
from an independent review of their repair.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One working configuration served two strips, so a copy at the strip
       boundary let strip N be coded with settings that pass one never
       measured, and a ``ring_ld`` in the copy's clk cycle could tear a field
       (0x0FFF and 0x1000 read as 0x1FFF).
     - high
     - A pending copy held still in the ring domain, sent by request and
       acknowledge, and one configuration slot per strip, taken when pass one
       starts it and used by both passes.
     - ring
   * - R2
     - Configuration written before or around ``rst_n`` was lost, and every
       later strip was coded with defaults.
     - high
     - A configuration is never lost on the way. ``rst_n`` drops a pending
       copy, but the ring then sends its current shadow, so the first strip
       after ``rst_n`` takes the newest configuration.
     - ring
   * - R3
     - ``hst_rst_n`` with strip N's last bytes in the code FIFO truncated N
       unflagged, while a strip between the passes survived, so a resending
       SoC got N+1, N, N+1.
     - high
     - ``hst_rst_n`` discards every strip not sent in full, frees both banks
       and both map halves, and reports the first discarded strip.
     - hstrst
   * - R4
     - After ``rst_n`` alone the chip granted 16 fresh credits while the SoC
       still held up to 16, and credits returned just after a release were
       lost in a synchronizer, so the code port could stall for good.
     - high
     - The link stays disarmed after ``rst_n`` until ``hst_rst_n``. Each port
       signals ready after its reset, and the ring accepts shifts from the
       third edge.
     - credits, resets
   * - R5
     - Pass two as one stream could not meet the macroblock time: with 12
       nonzero coefficients in each Y block and 4 in each chroma block (320 of
       720) a macroblock took 472 cycles, because its coded-block flags come
       before its coefficients.
     - high
     - Pass two in two stages through the bank, the coder one component
       behind on the nonzero words only, header fields sent with the
       symbols, and the strip decision overlapping the last macroblock.
     - r5r6 (384 cycles for it and for a 384-nonzero macroblock)
   * - R6
     - The transform's second stage shared the LANES datapath, 408 cycles a
       macroblock and 74.6 Mpixel/s.
     - medium
     - Second stage in a serial datapath of its own (under 170 cycles a
       macroblock), which reads the DC values in place so that they need no
       second buffer.
     - workload, r5r6
   * - R7
     - With a 16-byte code FIFO, a strip of alternating dense and sparse
       macroblocks ran at 66 Mpixel/s, and any strip above 10.1 bits a pixel
       at 66.7.
     - medium
     - Budget at most 41,386 bits, a 32-byte code FIFO sized from rate
       control's backlog rule, and "the strip fits the code port" in the
       throughput condition.
     - workload
   * - R8
     - Host-link outputs missed hold against ``code_clk`` by 0.41 ns at the
       fast corner (0.30 ns at the slow one), and one clock leaf could not
       drive twelve flops under the kit's fanout limit of 8.
     - high
     - About 0.5 ns of delay from each output flop to its pad, the code
       port's flops under one parent buffer beside the ``code_clk`` driver,
       and the code pads packed around ``code_clk``.
     - sign-off timing in func and shift, both corners, 10 pF
   * - R9
     - The west supply pad carried 68 to 82 mA in a resistive model, while
       connections sized for the 45 mA mean reached 106 to 128% of the DC
       limit.
     - high
     - A north VDD/VSS pair moved into the host link's half, and each pad's
       ring segment and vias sized from per-pad currents, at least 85 mA for
       the west pad.
     - EM script
   * - R10
     - The SRAM hold on A_DIN (1.05 ns slow, 0.41 ns fast) against a flop
       clock-to-Q of 0.40 and 0.15 ns needed delay on about 1,800 inputs that
       neither the channels nor the cell count held.
     - medium
     - Whole-word writes (A_BM tied high), SRAM clocks early by useful skew
       or delay once on each shared write bus, the cells counted in the
       channels.
     - placement run, sign-off hold
   * - R11
     - BIST done and fail, and ``scan_out`` in capture mode, could not meet
       8.333 ns through a 4 mA pad into 10 pF (8.61 ns for the pad alone).
     - medium
     - ``scan_out`` on 16 mA pads, done and fail sticky, and the outputs
       untimed outside shift with the written reason.
     - sign-off timing in capture and bist, bist
   * - R12
     - Changing test pins only under ``rst_n`` made capture impossible, and
       ``scan_en`` high in func, bist or code 11 put every flop in shift.
     - medium
     - The rule holds for ``test_mode`` only, and ``scan_en`` is forced low
       outside mode 01.
     - scan_func, scan shift on the netlist
   * - R13
     - A strip decision that read how far the coder had got when the
       quantizer finished would change the bytes with credit timing at the
       code port.
     - high
     - The decision uses fixed points only: the coded size of macroblocks 0
       to 13 and the estimates of 14 and 15.
     - credits, model tests
   * - R14
     - A strip resent after ``hst_rst_n`` could start from scan counts, code
       tables or a bias that the discarded strips had moved, and code
       differently from the first time.
     - high
     - Scan states and code tables restart at every strip, and the bias
       returns to 0 at ``hst_rst_n``.
     - hstrst (decoding the resent strips), model tests
   * - R15
     - A second ``ring_ld`` during a transfer, or a configuration written
       while ``rst_n`` is held, could let an older copy replace a newer one.
     - high
     - The newest shadow is resent after the acknowledge, and ``rst_n`` drops
       the pending copy.
     - ring
   * - R16
     - An asynchronous reset edge could tear state in a domain that keeps
       running, such as a configuration word being sampled.
     - high
     - Data crossing a domain is never reset. Resets reach other domains
       through a synchronizer on assertion and act there as synchronous
       clears, and the minimum reset lengths include that delay.
     - resets_random
   * - R17
     - The host link could stay closed when ``hst_rst_n`` is released before
       ``rst_n``.
     - medium
     - The link is armed by any ``hst_rst_n`` that overlaps ``rst_n``, in
       either release order.
     - hstrst
   * - R18
     - A code FIFO sized without a bound on the spread between neighbouring
       macroblocks could stall the coder at every dense macroblock.
     - medium
     - 32 bytes, with rate control's backlog rule keeping the estimated
       running backlog within the FIFO.
     - workload, model tests, hstrst (rate strips 6 and 7, where the rule
       moves every other macroblock)
   * - R19
     - In scan shift the SRAM wrappers passed the chain contents to the select
       and enable pins of all 13 macros, so at 25 MHz they wrote random words,
       saw ``A_BIST_EN`` change next to accesses against the datasheet's rule,
       and drew shift power that no analysis covered. On the netlist a select
       or enable was high on 897,935 macro pin edges in 47,281 shift edges,
       and a word written in one capture read back as a BIST pattern.
     - high
     - The wrappers gate the seven select and enable pins with the core's
       scan enable, so the macros stay deselected through shift and work as
       in function in the capture cycles.
     - scan shift on the final netlist (every select and enable low through
       shift, and a word read back through bank 1 RAM 3 in capture)
   * - R20
     - The flow read +0.107 ns of setup slack after routing where sign-off's
       own extraction of the same layout read -0.086 ns, most of a clock's
       uncertainty, so the flow could not tell a layout that signs off.
     - high
     - The flow times the routed layout on OpenROAD's extraction with the
       kit's rules and sign-off's corner factors, as sign-off does, instead of
       the layout tool's own engine, whose capacitance came out 3% heavier on
       the median net and whose endpoint slacks were up to 0.12 ns off in
       either direction. The routed repair's margin fell from 0.25 to 0.15 ns.
     - correlation of the 20 worst setup and hold endpoints in every
       ``make signoff`` (within 2 ps in runs make-signoff-1 and 2)
   * - R21
     - The netlist of 58,883 cells became 76,321 placed cells. The scan enable
       and the core resets were left to repair, which strung them into chains
       up to 30 buffers deep (2,365 and 1,041 buffers), with the reset's
       recovery path through 30 cells.
     - medium
     - Placement builds every net of 1,000 loads or more as a tree of groups
       of eight, with a buffer at each group's centre, and keeps its two lower
       levels from the repairs. The fanout limit of 8 sets the tree's size at
       about one buffer in seven loads, so the counts fell little (1,728 and
       875 buffers). The scan enable's depth fell from 30 to 14, and the
       reset's stayed at 25 (23 before), from repair on the trees' top levels,
       which is left open.
     - cell origins in the closure record, by ``flow/cell_origins.py``
   * - R22
     - The IR and EM results did not show that the judged window is the peak
       workload with both passes running and every SRAM accessed, or where the
       SRAMs' power came from.
     - medium
     - The closure record gives each macro's access duty in the window and
       the SRAMs' power from their Liberty's internal power tables.
     - power window table in the closure record, from the sign-off run's
       activity and power files
   * - R23
     - Register clock gating (release 1.1) as first planned gated each group
       by its load enable alone. Rate control clears the estimate sums of a
       quantizer map half on the strip decision (``rc_done``) while pass one
       writes the other half, so that gate is closed and the clear is lost:
       from the third strip on, the sums add onto the first strip's (about
       40,000) and the set choice departs from the model. Pass one's running
       sums lose their reset to 53 on ``clk_flush`` in the same way, so a strip
       resent after ``hst_rst_n`` in mid-macroblock codes differently.
     - high
     - Each gate's enable is the group's load enable or the flush or any
       clear that must reach it, and the clear's priority stays inside the
       register. Every gated group is listed with its enable in the
       specification.
     - workload (16 strips), hstrst and resets_random runs of the bench
   * - R24
     - The plan allowed a few hundred picoseconds for the gate's early clock.
       On the release 1.0 tree a gate's CLK pin leads its registers by 0.48 ns
       at the median and 0.82 ns at worst at the slow corner, and the gate's
       own setup is up to 0.37 ns, so an enable needs up to about 1.2 ns more
       than the same logic into a flop. An enable that comes from another
       module in the same cycle can't be computed a cycle early in place.
     - medium
     - Every enable was timed at its gate after the clock tree stage before
       the change was kept: the worst has 1.55 ns of setup slack (adaptive
       scan, coded-block flags), so none is registered a cycle ahead. The
       quantizer's queue and word assembly, whose load condition ends the
       drain path, are gated on any ring buffer being full, which comes
       straight from flops, and keep their load muxes.
     - sign-off slack, gating checks at every gate in func and capture at
       both corners
   * - R25
     - The plan did not state its gain against the 7.62 mW that the goal asks.
       About 430 of the quantizer's pipeline flops load under ``!clk_flush``
       alone, so their gate would always be open, and the adaptive scan's
       nonzero map loads one bit at a time, so gating groups of eight sharing
       one enable leaves it out. The halftone window is paced by the code
       port, so the coder's pipeline still loads in about 45% of cycles.
     - medium
     - The quantizer's pipeline stages are gated by their stage valid bits,
       and the nonzero map and coded-block flags by parity and component,
       with the per-bit select kept. The power record splits release 1.0's
       92.62 mW by unit before the change and gives the gain after it.
     - sign-off power against the specification's 85.0 mW; the power record
   * - R26
     - ``sg13g2_slgcp_1`` is the kit's only gate with a test enable and is
       weak: its output edge reaches the 150 ps clock-pin limit at about
       35 fF, which eight flops and 100 um of wire exceed.
     - low
     - The tree builder puts a buffer below every gate (it builds a tree on
       each gated net), so no gate drives registers directly.
     - sign-off clocks and electrical
   * - R27
     - The equivalence check compares the netlist with the gated RTL, so a lost
       clear or a wrong enable in the RTL is in both and passes. The mutant
       draw also moves, since it comes from the expressions' text.
     - medium
     - The bench compares every strip bit for bit with the model's vectors in
       all runs. Release 1.0's RTL is compared with release 1.1's module by
       module, clock gates modelled and scan enable at 0. Four modules are
       proved equal for any depth and the quantizer for 15 cycles from reset.
       Mutants ran again and new survivors are listed.
     - ``make gating-proof``; mutants
   * - R28
     - The worst setup path of release 1.1 (+0.051 ns in func and capture at
       the slow corner) is five cells from the coder's ``c_ram[0]`` to
       ``A_MEN`` of bank 0 RAM 5, at 1.0 to 1.5 ns edges: an ``inv_2`` into
       333 fF, then a ``nand3_1`` into 105 fF with 1.75 ns of delay. No data
       transition limit was set, so the library's 2.5 ns judged, and the
       repair stopped at its slack margin with the path slow rather than long.
     - medium
     - A 1.0 ns limit from the period and the library's tables (the
       specification, section Transitions), repaired in the layout and judged
       by sign-off on clk data in func and capture.
     - sign-off electrical and slack; run record "Release 1.2: the new
       outline and the layout findings of release 1.1"
   * - R29
     - ``ring_so`` is a 4 mA pad into the 10 pF board load, 15 times its
       0.66 pF limit, with a 14.2 ns edge at the slow corner, while the
       board-load exception's reason gave about 2.1 pF, true only for the
       16 mA pads.
     - low
     - The pad stays, since the ring toggles at most once in 100 ns. It has an
       exception of its own with its limit and edge, and the integration notes
       give every output pad's edge and what the next ring device must accept.
     - sign-off electrical; integration notes, section Signal pads
   * - R30
     - Release 1.1 needed 1,660 hold cells, most on scan shift hops and
       register paths between clk leaves, because the chains were stitched
       by location before the clock tree existed.
     - medium
     - The chains are ordered again after the tree, leaf by leaf, with the
       lockup latch, the domain order and the synchronizer rule kept.
     - hold cells by end point; scan shift simulation; run record "Scan
       chains by clock leaf"
   * - R31
     - The read mux's select reached its 64 bits through repeater chains in the
       east band, and 6,554 timing-repair and 4,596 design-repair cells stood
       among 66,591 placed.
     - low
     - The select's drivers are placed from the array.
     - repeaters on the select and repair cells by origin; run record "Read
       mux select on the 1.2 outline"
   * - R32
     - The drop analysis still fed each rail at release 1.1's six points. On
       the 3,005 um die three of them lay inside the pad cells (VDD east at
       x = 2697.04 against a ring at 2668.72, VDD north at y = 2698.24 against
       2664.22), on no wire of their net, and the others 7 to 23 um along the
       ring from their pads.
     - high
     - The sign-off configuration takes the grid stage's points, and the
       floorplan check fails where the two differ.
     - floorplan check in CI; sign-off IR; EM check
   * - R33
     - Stepped from the core's corner, the 200 um spare grid had 11 columns on
       the 2,289 um core, its last 189 um from the east edge, and three cells
       near (2600, 2374) lay 151.7 um from any group against the 150 um
       promised.
     - low
     - The grid is spread evenly over the core (12 by 12 points, at most
       191 um apart), and the floorplan check fails on any cell beyond reach.
     - floorplan check in CI (133.8 um at placement); spare map of the final
       layout
   * - R34
     - The specification's Channels section still derived 202 um channels from
       576 nets at 60% of the tracks, a 40 um column gap and 354 um side bands,
       while the script counts 832 nets at 65% and builds 272.16 um channels
       with a 140 um gap. At the written 60% the 832 nets would need 291 um.
     - low
     - The section is derived again from the script's count and share and
       release 1.2's core.
     - floorplan log against the specification
   * - R35
     - In scan capture (``test_mode`` 01, ``scan_en`` low) the BIST enable
       register holds what the chain loaded, so ``A_BIST_EN`` of all 13
       macros can change in a capture cycle next to an access, which the
       macro datasheet forbids. With a capture whose load sets the register to
       1, the scan check on release 1.2's final netlist counts 28 macro clock
       edges with an access next to such a change, and the word written in
       that capture is not read back. The integration notes left it to the
       patterns to load a 0.
     - medium
     - ``A_BIST_EN`` follows the register only in memory BIST mode. Release
       1.3 makes the change as a metal-only ECO on release 1.2's layout, which
       moves the shared enable gate's second input to the BIST mode decode.
     - scan check on the ECO's final netlist, which fails on any such edge;
       memory BIST on that netlist; run record "Release 1.3"
   * - R36
     - Sign-off's record showed 43,554 of 110,846 timed endpoints under
       exceptions, and no document said which exception covers which.
     - low
     - A table in the specification gives each exception, its modes, the
       endpoints it covers on the released layout and why that set is right.
       The crossing bound from clk had also covered 353 reset-pin endpoints
       in the other domains and now starts at the clk registers.
     - specification, section Timing exceptions; run exception-cover
   * - R37
     - Sign-off extracts the final DEF, which has no metal fill, so the
       coupling of the fill that the GDS adds is in no timing run.
     - low
     - Open, for a later release.
     - none yet
   * - R38
     - The records of runs repair-trace and repair-causes rest on scripts that
       were not kept.
     - low
     - The records say that their tables can't be repeated from the
       repository.
     - run records "Release 1.2"
   * - R39
     - The scan check started every macro's last ``A_BIST_EN`` sample as
       unknown and counted 13 breaks of the rule at the first shift edge on
       any netlist, so it failed on release 1.3's correct netlist, and the 13
       it counted on release 1.2 were that artifact. None of its patterns
       loaded a 1 into the BIST enable register next to an access, so it could
       not tell R35's fault from its fix.
     - high
     - Counting starts once the pin is known. A second capture read loads the
       register with 1 and must read its word back with no break. Release
       1.2's level leaves that capture out and only counts.
     - scan check: 28 breaks and a lost word on release 1.2's netlist, none on
       release 1.3's
   * - R40
     - The macros' timing views hold no check on ``A_BIST_EN``, so sign-off
       times no path to it in any mode. The BIST sequence relies on its edges
       reaching all 13 macros within the idle cycle around them.
     - low
     - An own check times every ``A_BIST_EN`` in BIST mode at the slow corner
       on sign-off's wires against one clk period less the setup uncertainty.
     - bist-enable check at both levels
   * - R41
     - The integration notes still told pattern writers to load the BIST
       enable register with 0.
     - low
     - The notes say that from release 1.3 on ``A_BIST_EN`` stays low outside
       BIST mode, and keep the rule for release 1.2.
     - integration notes, section SRAMs in scan
   * - R42
     - The specification's odd-odd step of the core transform, and so the
       model and both RTL stages, left out the standard's negation of its
       second and third inputs. The block with -1 at x1, 1 at x12 and -2 at
       x15 gave -1, -2, -1 at x10, x14 and x15 instead of 0, 0, -2, and a
       decoder with the standard's inverse got wrong pixels from most blocks.
     - high
     - The step negates b and c on entry, in both stages, folded into the
       first lifting steps (c = b - c, b = (c >> 1) - b). The vectors are
       generated again from the mended model.
     - model tests (the standard's step, the example block, exact inverse);
       every bench run on the new vectors
   * - R43
     - The chip counted a code credit against its own count alone, which fell
       a cycle before the byte left the port. A credit at every edge while 255
       were held let 256 bytes out after the last credit.
     - medium
     - The cap of 255 applies to the credits plus the byte on the port.
     - credits run: a credit at every edge, then exactly 255 bytes
   * - R44
     - ``rst_n`` in the middle of a march dropped ``A_BIST_EN`` together with
       the enables of the last access, and release 1.3's mode decode dropped
       it at once when ``test_mode`` left 10. The wrappers' ``scan_en`` gate
       did the same when ``test_mode`` went to 01 with ``scan_en`` high.
     - medium
     - ``A_BIST_EN`` comes from one flop with no gate after it, off the scan
       chains, whose input is low in scan mode. The BIST enable register is
       cleared synchronously through a synchronizer of the clk reset, so the
       pin falls at the fourth clk edge after ``rst_n``.
     - bist run: ``rst_n`` between two edges with ``test_mode`` kept at 10 or
       set to 00, 01 or 11 and ``scan_en`` high; the scan check's capture with
       the register loaded with 1
   * - R45
     - The ring's status copy took ``ring_rst_n``, so a load on the third
       edge after its release read 0 strips sent and 0 discarded.
     - medium
     - The status copy takes no reset. Its inputs are held by their own
       domains' resets.
     - resets run: a load on the third edge after ``ring_rst_n``
   * - R46
     - ``overrun``, cleared by ``rst_n`` alone, was set from a compare of
       flops that ``hst_rst_n`` clears, which could rise while they cleared at
       slightly different times. Nothing bounds the spread of a reset tree,
       and no check looked for such paths.
     - medium
     - ``overrun`` is set from a registered drop that ``hst_rst_n`` clears. A
       check lists every register that samples what a reset clears without
       being cleared by it, and each must be judged harmless with a reason.
     - reset crossing check (454 crossings judged); reset skew check with the
       reset 0.5 ns early at the FIFO's read pointer copy
   * - R47
     - The crossing waiver of the reset pins named no endpoints, and the
       reason for the first discarded strip stated a rule that nothing
       enforced.
     - low
     - One waiver for each net of the reset block that a pin reaches, with
       its endpoints and reason; the interface now forbids trusting a status
       load within 4 ring_clk cycles after ``hst_rst_n`` or ``rst_n`` falls.
     - sign-off's crossing check (the waivers are taken on their reasons)
   * - R48
     - The ring wrote its pending copy at the edge where ``cfg_req`` rose.
       With ``ring_rst_n`` arriving at the copy's sources before that edge and
       at ``cfg_req`` after it, a torn copy could be requested by a runt of
       ``cfg_req`` and kept by the core. Found by reading; it needs reset
       skew to show.
     - low
     - ``cfg_req`` rises a ring cycle after the copy is written, from a
       registered ``transfer_load``, so a torn copy is never requested. A
       transfer takes one ring cycle more.
     - reset crossing check's judgement; ring run
   * - R49
     - Edge counts and figures in the documents did not match the repaired
       RTL: the fall of ``A_BIST_EN``, the BIST cycle count, the scan chain
       lengths, and no row for a pixel dropped just before ``hst_rst_n``,
       which may now leave ``overrun`` at 0.
     - low
     - The specification, interface and integration notes give the
       measured figures and the new row.
     - specification, Modes and test; interface, Requests that meet
   * - R50
     - The BIST enable flop has no reset and is unknown until the fourth clk
       edge after power-up. Powering up in mode 01 with ``rst_n`` high and
       ``scan_en`` low lets it fall next to unknown accesses.
     - low
     - The scan protocol sets ``scan_en`` high before the first clk edge in
       mode 01. No access comes before the fourth edge in any other mode.
     - integration notes, Scan protocol

The review of the repairs of R43 to R46 worked about 1,100 runs of the RTL
with a copy of the SRAM model that checks the ``A_BIST_EN`` rule from the
first edge and treats an unknown as a change. ``rst_n`` fell in every state of
the controller at four points of a clk cycle, with ``test_mode`` kept at 10 or
set to 00, 01 or 11 at once or later, for 1 ns to 400 ns and with clk stopped
during the reset. No access came next to a change of ``A_BIST_EN``, and the
rule needs no minimum length of ``rst_n``. One clk edge with no access
separates its rise from the first BIST access (three in release 1.3). On a
trial placement the reset tree reaches the new synchronizer with 4.0 ns to
spare and the flop reaches all 13 macros with 5.35 ns to spare. The credit cap
matches the interface's rule, and the status copy reads the live counts after
``ring_rst_n``. The case with ``scan_en`` high in R44 and R48 to R50 came from
this review. The scan and BIST checks on a final netlist and any run with
reset skew were left to the sign-off run.

The review of release 1.3's change worked its cases on the ECO's final
netlist and found the change itself sound. The gate's inputs are the enable
register and the decode ``test_mode`` = 10 from the two pads, and its output
reaches only buffers and the 13 pins. In BIST runs on the netlist the enable
changed 52 times across the macros, never with an access in the cycle on
either side, and a run with ``scan_en`` high also passed. Mode 11, each reset
alone and ``test_mode`` stepped through 01, 00 and 10 under ``rst_n`` left
``A_BIST_EN`` low outside mode 10 and never unknown after reset. The ECO
delays the enable at the farthest macro (``u_cbuf.u_bank[0].u_ram[0]``) by
3 ps, to 5.081 ns at the slow corner. The netlist's function of the pins
equals the patched RTL's for all eight codes of ``test_mode`` and ``scan_en``
by its structure, which sign-off's equivalence checks then prove.

The review also recomputed and found sound the pad and supply counts (58 + 12 +
8 = 78, each side within its row), the memory capacities, the macro area and
core size, the SRAM read budget (about 1.0 ns of slack after derate), host
input capture with hold padding, a first static drop model, the BIST_EN entry
sequence and the bus-invert rule.

The review of release 1.2's outline worked five cases and found these sound
apart from R32 and R33. On the west side the 24 pads at a 98.5 um pitch leave
gaps of 18 to 19 um, which the kit's I/O fillers close exactly, and bond pads
28 to 29 um apart. The host link's pads and their flops moved by at most 10 um,
and the port registers' clock spread was 0.034 ns after the trial tree. The
272.16 um channels still exceed the 268.8 um that their nets need, and global
routing had no overflow. The grid is that of release 1.1 on a smaller core, and
decap came to 4.19 nF in the row gaps (4.47 nF in release 1.1).

Two points stay open. A macroblock with a component that has no LP or no HP
symbols can take up to 4 cycles more than its nonzero count in pass two. The
halftone at the finest set is paced by the code port, so the power window is
measured from the run rather than assumed continuous.
