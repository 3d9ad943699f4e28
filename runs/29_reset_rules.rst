29 to 31: first words after a ring reset and paired core reset reads
=====================================================================

Runs 29 to 31 make no layout. They test commit e3254a4, which closes design
review items RR-3 and RR-4 of release 1.1 with a rule in the interface
document and two changes to the bench. ``rtl/``, ``constraints/`` and
``flow/`` are release 1.1's.

Cause and fix
-------------

RR-3. The ring node and the ring registers leave reset one ``ring_clk`` edge
after ``u_ring_rst_sync``'s output rises, and that output rises at the second
or the third edge after ``ring_rst_n``. The word on the third edge is
therefore taken or ignored, and release 1.1's promise that only the first
two are ignored cannot hold at any reset length. The interface document now
gives the rule ("First words after a ring reset"): the first two edges are
ignored, the third may be, and the node takes every word from the fourth.
The bench placed its first read after a ring reset on the third edge, so
with ``+ring_sync_slack=1`` its own model judged that read unknown and
reported it lost whatever the node did. It now sends the read header on
the fourth edge (``+ring_first_edge`` moves it), after a ring reset alone and
after both resets released together. For a read header in the uncertain
window, the bench reads ``ring_out_*`` to tell whether the node took it, so
a run that reads one edge early fails only when the node drops the read.

RR-4. The ``core_reset`` run reads ``FRAME_COUNT`` across one core reset and
``STATUS`` across a second at the same alignment, and repeats both one ring
period later. With ``u_core_rst_ring_sync`` random, the four resets could
resolve differently. The bench now gives the four resets of each alignment
one key (``rpe_sync_key_pkg``), and the synchronizer model draws the n-th
change after each new epoch from the key, ``n``, the seed and the instance
name, so the four resolve alike. With ``+sync_verbose``, seed 5's ten
alignments drew every combination of second and third edge for the rise and
the fall of ``core_rst_ring`` (keys 0 to 9: second and third, third and
second, both second at keys 5 and 9, both third at keys 6 and 8).

Run 29: reset-length check
--------------------------

``make reset-length`` on e3254a4, Verilator 5.046, three threads: 30 runs,
all as expected, ``reset-length: PASS`` in 88 s, 80 s of it the two builds.

=================================================================  ==============  ==============
Run                                                                Release 1.1     e3254a4
=================================================================  ==============  ==============
``ring`` seed 3, ``u_ring_rst_sync`` late                          open, fails     passes
``ring_reset`` seed 6, ``u_ring_rst_sync`` late                    open, fails     passes
``ring`` seed 3, ``R`` random                                      not run         passes
``ring`` seed 3, read on the third edge, RTL timing                not run         passes
``ring`` seed 3, read on the third edge, ``u_ring_rst_sync`` late  not run         fails (read)
``core_reset`` seed 5, ``u_core_rst_ring_sync`` random             open, fails     passes
``core_reset`` seed 11, ``u_core_rst_ring_sync`` random            not run         passes
``core_reset`` seeds 5 and 11, ``R3`` and ``P`` random             not run         passes
``core_reset`` seed 5, hidden count, no mode                       not run         fails (count)
``core_reset`` seed 5, hidden count, random                        not run         fails (count)
``core_reset`` seed 11, hidden count, ``R3`` and ``P`` random      not run         fails (count)
=================================================================  ==============  ==============

The other 18 runs are release 1.1's and pass or fail as before. The run one
edge early (``+test=ring +seed=3 +ring_first_edge=3 +ring_sync_slack=1
+sync_late=u_ring_rst_sync``) ends::

   [0.0 ns] rpe_sync guillemot_rpe_tb.dut.u_ring_rst_sync: late
   [2841.0 ns] packets sampled on the first edges after a ring reset, a read from edge 3
   [2981.0 ns] BENCH FAIL the CTRL read whose header was sampled on edge 3 after the ring reset ended was not answered (idle)

The hidden-count copy of ``rpe_registers`` (``frame_count_hidden`` is
``core_rst_ring`` alone) is the one that run 23 compiled by hand. The check
now makes it with ``sed`` and builds it beside the RTL bench. The paired
check fails on it in each mode::

   [71613.0 ns] BENCH FAIL FRAME_COUNT read 2 in ring cycle 9 at alignment 3 ns, in the ring cycle after STATUS.core_reset falls

The check was seen to fail on two bad copies of its script. With the
``sed`` made to match nothing it stops before the build (``FAIL, the
hidden-count copy of rpe_registers is unchanged``). With the late mode
removed from the early read's run and the RTL bench given to a
hidden-count run, it reports ``MISS ... expected fail:read, got pass`` and
``MISS ... expected fail:count, got pass`` and ends in ``FAIL``.

Runs 30 and 31: sign-off's function groups
------------------------------------------

``signoff run signoff/guillemot_rpe.toml --only
lock,design,bench,mutants,coverage`` on e3254a4 (run 30, six threads) and,
after ``make eco-sources``, ``signoff run signoff/guillemot_rpe_eco.toml
--only design,bench`` (run 31, four threads). The ECO's bench patch applies
with offsets.

==================================  ===========================  ===========================
Check                               Run 30, base                 Run 31, ECO
==================================  ===========================  ===========================
bench                               16 of 16                     16 of 16
coverage, lines and branches        100 % (1,086), 100 % (407)   not run
mutants, all and control            28 of 30, 17 of 20           not run
bench_cycles                        109,566, as recorded         207,586, as recorded
==================================  ===========================  ===========================

Both end in ``SIGNOFF PARTIAL``, as ``--only`` does, with every group run
passing. The five mutant survivors are release 1.1's. ``make xprop``
passed on the same tree (2,460 checks, 0 with an unknown control output).

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone passed on d72dc3b in
21 min 3 s, with run 28 running beside it, and on 8b1c24b in 20 min 29 s
alone on the machine. The reset-length check took 111 s of it, 103 s of
that the two builds.

Not run
-------

The bench change was not run through gate-level simulation, and neither
revision was signed off in full, because no layout changed. The frame count,
``run``, status and stream error synchronizers still keep the RTL timing in
every run. The key is set only in the paired ``FRAME_COUNT`` sweep, so every
other random run draws from the stream as before.
