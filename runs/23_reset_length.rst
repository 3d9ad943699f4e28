23: reset length with late synchronizers
========================================

Run 23 makes no layout. It runs the bench on the base revision's RTL with
``sim/rpe_sync.sv`` in place of the RTL synchronizer (``make reset-length``,
Verilator 5.046, three threads), to show the minimum-reset fault of release
1.0 and to test the new minimum lengths (design review, RR-1).

The fault needs two things that RTL simulation never shows: synchronizers
that resolve at the third edge, and the crossing's own path delay. With
``u_rst_sync`` late when ``rst_n`` falls, ``u_core_rst_ring_sync`` late, and
the FIFO pointer synchronizers' inputs delayed by 1.0 ns (the crossing
constraint's bound), a 40 ns core reset lets the core take the old write
pointer. ``min_reset`` seed 9 fails at the frame after the reset at ring cycle
6 of a weight word::

   [59284.0 ns] a core reset of 40.0 ns at ring cycle 6 of a weight word
   [61692.0 ns] BENCH FAIL candidate beat 1 of tiny frame 0: got 0x00000001250cc016 last 0, expected 0x0000000123cd4016 last 0

Seeds 1, 6 and 8 fail the same way. The late modes alone, or the delay
alone, pass at 40 ns, because the clear then still comes 0.2 ns or more
before the first sample.

=================================================================  ==========  ==========
Runs, every one with the pointer inputs delayed 1.0 ns             40 ns core  60 ns core
=================================================================  ==========  ==========
``min_reset`` seed 9, the fault's modes                            fails       passes
``min_reset`` seed 9, the four reset synchronizers late            not run     passes
``min_reset`` seed 7, late on rise, then late on fall              not run     passes
``min_reset`` seeds 1 to 6, all reset and pointer syncs random     not run     passes
``core_reset`` seeds 5 and 11, late, late on rise, late on fall    not run     passes
``ring_reset`` seeds 6 and 10, random                              not run     passes
``core_reset`` seeds 5 and 11, random, reads within one reset      not run     passes
=================================================================  ==========  ==========

The ring reset stays at 40 ns in every run. The check ends::

   reset-length: open  ring_late_ring_sync_seed3 fails, listed in signoff/pending as reset-release-late-ring-sync
     [2981.0 ns] BENCH FAIL a register read was lost
   reset-length: open  ring_reset_late_ring_sync_seed6 fails, listed in signoff/pending as reset-release-late-ring-sync
     [12720.0 ns] BENCH FAIL a register read was lost
   reset-length: open  core_random_seed5 fails, listed in signoff/pending as reset-core-random-frame-count
     [59493.0 ns] BENCH FAIL FRAME_COUNT read 3 in ring cycle 3 at alignment 0 ns, where STATUS.core_reset reads 1
   reset-length: OPEN, every other run as expected; 3 runs fail as signoff/pending lists

The three open runs are design review items RR-3 and RR-4. With
``signoff/pending`` emptied, the check reported each of them as a miss and
failed, as it must. The whole check took 123 s, most of it the build.

The ``core_reset`` failure comes from the way that run pairs two resets. It
reads ``FRAME_COUNT`` across one reset and ``STATUS`` across a second at the
same alignment. With ``+sync_verbose=u_core_rst_ring_sync``, the model shows
the pair of alignment 0 resolving differently::

   [56958.0 ns] rpe_sync guillemot_rpe_tb.dut.u_core_rst_ring_sync: d rose, q follows at the third edge
   [57238.0 ns] rpe_sync guillemot_rpe_tb.dut.u_core_rst_ring_sync: d rose, q follows at the second edge

The first is the ``FRAME_COUNT`` reset, so its ring cycle 3 still came
before the ring side saw that reset. The bench now also reads the two
registers in turn within one reset (``+single_reset_reads``), and those runs
pass with every reset and pointer synchronizer random. That variant cannot
judge a reset's first ring cycle. Compiled with a copy of ``rpe_registers``
that hides the count only while ``core_rst_ring`` is high (not in the cycle
after), it failed (``FRAME_COUNT read 2 in read 5 at offset 23 ns, after
STATUS.core_reset read 1``). With a copy that hides it only from the cycle
after the reset is seen, it passed, while the paired check failed.

At the new lengths the sign-off command's bench passes its twelve runs on
both revisions, mutants catch 28 of 30 and 17 of 20 in control logic (the
same five survivors as before), coverage stays at 100 % of lines and
branches, and the four-state check passes (``--only
lock,design,bench,mutants,coverage``, and ``--only design,bench`` on the ECO
revision). The frame count, ``run``, status and stream error synchronizers
were not run in a late mode, and no crossing delay was modelled but the
pointer synchronizers'.
