Mutation check survivors
========================

The first mutation check on the full RTL (commit a37002c) caught the bars'
share but left four survivors. Each got a test or an argument; the draw and
the design were left as they are.

Rate control, ``if (qm_rvalid)`` case match inverted (the backlog update)
   Caught since be5bb60. Two strips added to the rate case make the backlog
   rule move every second macroblock to a coarser set, and hstrst codes them
   end to end, failing at strip 6, byte 317.

Coder, bit 0 of the ``WALK_HPWORDS`` state constant
   Unobservable: it only changes the default arm, which the unused walker
   states 5 to 7 select. A k-induction proof shows the walker state stays in
   0 to 4 after reset, and fails on a variant that enters state 5.

Coefficient buffer, ``d_count`` never reset
   Unobservable under the specification's rules: it differs only while rst_n
   is low, when every reader is held in reset, and the flush clears it on the
   first edge after.

Transform, ``collect_block != 15 || dc_idle`` stuck at 1
   Unobservable at LANES = 2: the block-15 copy comes at least 336 cycles
   after the second stage started, which needs about 150. Over all ten runs
   1,672 copies found the second stage idle for 187 cycles or more. The guard
   matters only at LANES = 4.

After be5bb60 the check catches 28 of 30 mutants over all modules (bar 26)
and 19 of 20 in control logic (bar 14), and the CI run of commit dd6a0d8 passed
it again.

Release 1.1
-----------

Clock gating changed the text of many expressions in five modules, so the
draw moved. Run make-signoff-4 catches 28 of 30 over all modules (the same
two survivors as above) and 17 of 20 in control logic (bar 14). The testbench
is locked for this release, so the three new control survivors get arguments,
not tests:

Coder, ``cbp_joined`` stuck at 1 (mutant 93), and ``credit`` inverted in ``cbp_joined || credit`` (mutant 94)
   Both act only in the walker's case where a component has HP coefficients
   but its header no longer fits beside the pending bits. No locked run
   reaches it; release 1.0's coverage already listed both arms of that
   ``else if (credit)`` as unreached. A macroblock whose one component has no
   HP coefficients followed by one that has would reach it.

Quantizer, ``stage_valid[4]`` stuck at 1 as the condition of the ring update (mutant 105)
   Equal to the RTL after reset (run mutant-proof-1, below). It rewrites
   ``complete_ring`` only in cycles where ``complete_valid`` is low, and when
   ``complete_valid`` is high the true path wrote it on the same edge. At the
   quantizer's own ports it does differ: ``sc_comp``, ``sc_block``,
   ``sc_first``, ``sc_parity`` and ``sc_nz`` follow ``complete_ring`` in every
   cycle, also where ``sc_valid`` is low. The adaptive scan loads them only
   under ``sc_valid``, and the quantizer takes the scan's ``sc_order`` back
   only under ``complete_valid``, so the two modules together are equal. A
   comparison of the quantizer alone, made once outside the project's checks,
   found a difference at its ports, and none once those five outputs counted
   only where ``sc_valid`` is high.

Run mutant-proof-1 (commit 32eeff1, on the RTL of release 1.1)
   ``make mutant-proof`` builds the quantizer and the adaptive scan, connected
   as in the core, once from the RTL and once with mutant 105 written into
   a copy of the quantizer. Synthesis maps the mutant; its netlist is proved
   equal to the mutant's RTL and then compared with the RTL, both with the
   registers free, from one cycle of reset, with ``scan_en`` held low. Both
   claims passed, in 236 seconds at four threads, so the mutant acts as the
   RTL after reset and no test can catch it. The pass lines name what they
   leave aside: the controls of the reference are not examined for their
   form, and no clock crossing is judged (the pair has one clock). With
   ``MUTANT_CONTROL=1`` the same run takes a mutant that raises ``q_start``
   in every read cycle, not only the first; its netlist is equal to its own
   RTL and differs from the RTL, and the run passes only so. The mutation
   check's own proof attempt on mutant 105 had run out of its time limit.

Repair of release 1.3's defects
-------------------------------

The repairs changed the RTL of the transform, the test access controller, the
ring, the code port and the host receiver, so the draw moved again. On the RTL
of run make-signoff-9 (commit bee5580) the check caught 28 of 30 over all
modules and 16 of 20 in control logic, with a new control survivor:

Ring, ``transfer_load`` stuck at 1 as the enable of the pending copy (mutant 103)
   The copy then follows the shadow on every edge, so a load on the edge after
   a transfer starts changes the copy before the core takes it, and the core
   gets the second load twice instead of the first and then the second. The
   ring run's two loads on consecutive edges came after a core reset and sent
   the strip only once both transfers had ended, so it could not tell.
   Commit e03d089 adds the same two loads on an idle core with a strip whose
   first pixel comes 500 ns after them, which must take the first load; the
   mutant gives it the second (header byte 0x00 against 0x10). It is caught
   since (run function-head).

Quantizer, ``stage_valid[4]`` stuck at 1 as the condition of the ring update (mutant 106)
   The same mutation as mutant 105 above under a new number. ``make
   mutant-proof`` on the current RTL found it equal to the RTL after reset
   again, in 164 seconds at four threads.

Mutants 6, 29, 93 and 94 survive as before. Run function-head, on commit
e03d089, caught 28 of 30 over all modules (93.3%) and 17 of 20 in control
logic (85.0%), with lines at 99.06% and branches at 97.89%.
