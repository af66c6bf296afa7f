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
   It rewrites ``complete_ring`` only in cycles where ``complete_valid`` is
   low, and every reader of ``complete_ring`` (ring full flags, ring order and
   the adaptive scan's inputs) takes it only with ``complete_valid``. When
   ``complete_valid`` is high the true path wrote it on the same edge. The
   prover ran out of time, so this rests on reading the RTL.
