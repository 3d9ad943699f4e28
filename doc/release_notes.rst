Guillemot-RPE release notes
===========================

Guillemot-RPE is delivered in two revisions. The base revision truncates at
each requantization, and the ECO revision adds rounding to nearest behind bit
31 of ``FRAME_SHAPE`` and is made on the base revision's routed layout. A
release is one commit whose two revisions were signed off with the release
bars, which compare sign-off's figures with the record in
``runs/signoff.csv``. Each section below gives a release's commit, the runs
that signed it off and what changed since the release before it, newest
first. The runs are described in their records in ``runs/``.

Release 1.2 (in progress)
-------------------------

Main holds work since release 1.1, from commit e3254a4 on, that is not yet
released. From commit 7220fdf on it also changes the flow, to cut the base
layout's hold buffers at their causes (scan order, hold repair, SRAM clock
lead). Run 39 built both revisions with it and signed them off: 1,150 hold
buffers against 12,660, 51,255 cells against 62,791, hold +9.6 ps and setup
+15.4 ps at sign-off, 11.12 mW of standard-cell power, and an ECO of 236
cells. Run 40 laid out both revisions again with the RTL repair of commit
861615d, signed both off with their figures recorded in
``runs/signoff.csv``, and wrote the hand-off views of both from its layouts.
Its base setup is +4.3 ps, short of the +10 ps that release 1.2 aims at. The
release run from a clean checkout and ``make release`` are still to come.
The changes below go out with release 1.2.
Release 1.1 left two rows in ``signoff/pending``, and main closes both (run
29). The list holds one new row, ``guard_slow_clk`` (below).

- **First words after a ring reset (integration).** The ring node is sure to
  take a packet only when its header is sampled on the fourth ``ring_clk``
  edge after ``ring_rst_n`` rises or later. The words on the first two edges
  are ignored, and the word on the third is ignored when the ring reset's
  synchronizer resolves late. Release 1.1's interface document promised the
  third edge, so check the ring master's first packet after a ring reset
  against the new rule (interface document, "First words after a ring
  reset", and design review, "Release review", RR-3). The RTL is unchanged.
- **Bench.** The first ``CTRL`` read after a ring reset is sampled on the
  fourth edge, after a ring reset alone and after both resets released
  together, and the bench tells from the node's output whether it took a
  read header on the third edge. The ``core_reset`` run's paired reads of
  ``FRAME_COUNT`` and ``STATUS`` give the four resets of each alignment one
  key for the synchronizer model, so that they resolve alike in random mode
  (RR-4). ``make reset-length`` now passes with no open run. It also builds
  the bench with a copy of ``rpe_registers`` that hides the count too
  briefly, and the paired check fails on it (run 29).
- **Hold figures.** ``make measure-hold`` times release 1.0's base layout in
  both modes at FF and SS, matches every endpoint with sign-off's record,
  and counts what the 12,660 hold buffers carry (run 28). Without its
  buffers, an estimate puts 1,975 endpoints under 0 ps and 7,519 under 25 ps
  at FF. The scan inputs whose previous flop shares the leaf or the clock
  gate need their buffers only for the repair's 25 ps margin. The gap
  between the flow's hold and sign-off's lies in the global route
  parasitics, 7.0 ps on this layout. Every hold delay is built of ``BUFx2``,
  because the platform's don't-use list removes the ``HB*xp67`` delay cells.
  These are figures, not targets.
- **Scan order (integration).** Each ``clk`` chain now visits the
  clock-gate groups from west to east, so that a chain crosses from one
  gate's branch to another's only between groups (specification, Scan
  chains). The chains keep their clocks, count, ports and lengths within two
  flops of each other, but their order changes: a test program that names
  flops by chain position must be generated again from the new netlist. The
  floorplan check fails above the hop count that the specification derives
  (runs 34 to 36).
- **Hold repair.** Design, setup and hold are repaired in that order after
  the tree and after global route, and only the hold call may use the
  ``HB1xp67`` to ``HB4xp67`` delay cells. The margin is 18 ps at both steps,
  derived by endpoint class (specification, Hold repair). At global route
  the hold buffers fell from 12,660 to 1,124 (runs 33 to 36).
- **SRAM clock lead.** Each SRAM is clocked 45 ps ahead of the registers
  that drive its inputs at FF, where its hold is checked (run 32). The clock
  report gives each SRAM's lead at FF and SS and the hold buffers in front of
  it, and reads the SPEF once per corner, which moves its FF and TT figures
  by up to 6 ps against release 1.1's report.
- **Hold floor.** ``make`` extracts the routed base and holds every hold
  endpoint at +5 ps or more, repairing and routing again where one is under
  (``make hold-floor``). The ECO stage checks hold after its route and may
  buffer base nets within its 300 cells, and a script checks its frozen
  exceptions against the cells that it changes.
- **Frames in progress (integration).** From commit 861615d, a frame whose
  ``pix_tuser`` beat was taken with run set counts as in progress while that
  beat waits for a grid line buffer, and it finishes if ``CTRL.run`` is
  cleared meanwhile. A list that a ring reset lets finish keeps ``busy`` at 1
  until its ``cand_last``. In both cases release 1.1 read ``stopped`` and
  accepted guarded writes and weight words into a running frame (design
  review, "Frame count and reset crossing revision", FC-1 and FC-2).
- **Resets and crossings (integration).** A ring reset's own clear of the
  stream error state no longer sets ``ERROR.stream``, at any reset length,
  and ``FRAME_COUNT`` reads 0 for two ring cycles after a core reset, one
  more than before (FC-3, FC-4). The minimum reset lengths are derived again
  over every crossing that a reset clears and every allowed ``clk`` period,
  and they stand at 60 ns and 40 ns. ``make reset-length`` runs at 1 and
  5 ns.
- **Write guard at a slow clk (open).** The write guard holds only for a
  ``clk`` period of 4.5 ns or less, not the 5 ns that release 1.1's
  integration notes allowed (FC-6, ``signoff/pending``).
- **Hand-off views.** The functional SDC and both Liberty views hold
  ``scan_en`` at 0, as sign-off times the functional mode (FC-5).

Release 1.1
-----------

Release 1.1 is commit c099db8, and both revisions are signed off in it (runs
25 to 27). A clean clone of commit aa39383 built the base revision to GDS on
12 threads and signed it off (run 25). Its ECO stage did not repeat release
1.0's layout, because the stage's random patterns were not seeded (design
review, "Release review", RR-5). Commit c099db8 seeds them. The clone was
moved on to it, and ``make signoff`` found every base stage up to date,
signed the base off again and made the ECO stage anew (run 26). The figures
did not move, so ``runs/signoff.csv`` stayed release 1.0's, and the two
steps of ``make release`` ran with the release bars (run 27).

Both layouts equal release 1.0's. The base's placed database, final netlist
and DEF, and the ECO's final netlist and DEF, have the checksums of runs 20
and 21. The hand-off views were therefore not written again, and release
1.0's views stand for release 1.1.

- Base revision: ``SIGNOFF PASS guillemot_rpe: 28 passed`` in the recorded
  run, which wrote the base's figures unchanged (runs 25 and 26), then
  ``SIGNOFF PASS guillemot_rpe: 29 passed`` with the release bars (run 27),
  every own check passing in each.
- ECO revision: ``SIGNOFF PASS guillemot_rpe_eco: 29 passed`` in the
  recorded run, which wrote the ECO's figures unchanged (run 26), then
  ``SIGNOFF PASS guillemot_rpe_eco: 30 passed`` with the release bars (run
  27), every own check passing in each and the frozen check passing with
  the ten named exceptions. The ECO adds 234 cells and moves none (5
  removed, 0 resized). Its clock tree, macros, pins and outline are
  unchanged.
- ``signoff/pending`` held two rows, both under the project's own keys and
  both from the reset-length check (RR-3 and RR-4, below). The sign-off
  command's own items were all closed.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes no layout. The RTL and the constraints are those of
release 1.0, the flow differs only in how the ECO stage seeds its random
patterns, and both revisions were built and signed off again.

- **Reset length (integration).** A 40 ns ``rst_n`` pulse could leave the
  core with the weight FIFO's old write pointer, so that it wrote a stale
  word into a weight bank (design review, "Release review", RR-1). Hold
  ``rst_n`` low for at least 60 ns and ``ring_rst_n`` for at least 40 ns,
  with both clocks running (interface document, "Resets"). The
  specification derives both lengths in "Minimum reset length". Check the
  SoC's reset sequencer against the new ``rst_n`` figure. Every reset test of the bench runs at
  these lengths.
- **Reset-length check.** ``make reset-length`` runs the bench with a
  synchronizer model that resolves chosen synchronizers at the third edge
  and delays the pointer crossings by 1.0 ns. It shows the fault at 40 ns
  and passes every run at the new lengths (run 23). It runs in ``make ci``
  and in the base revision's own checks.
- **Open items.** The same check found two cases that stayed open in
  ``signoff/pending``. A late ring reset synchronizer also drops the ring
  word on the third edge after ``ring_rst_n`` rises, where the interface
  document promised only the first two, and no reset length covers it
  (RR-3). A ``core_reset`` run with a randomly resolving
  ``u_core_rst_ring_sync`` fails a ``FRAME_COUNT`` check that pairs reads
  from two resets, which then resolved differently (RR-4). Reads within one
  reset pass in that mode. Main closes both after the release (run 29).
- **ECO frozen check.** The ECO configuration no longer excepts every
  counter-named cell from ``[frozen]``. It names the ten cells that the ECO
  changes on purpose, each with its reason (RR-2, run 24).
- **ECO stage repeats itself.** The script that matches the patched logic to
  the layout's nets by simulation drew its patterns from an unseeded
  generator, so the ECO stage could give a different layout on the same
  inputs (RR-5). Each input's patterns now come from the seed and the
  input's name, and with them the stage rebuilt release 1.0's ECO layout
  (run 26).
- **Measurements.** Power by group, cells by origin and the setup slack
  spread of release 1.0's base layout, with the scripts that made them
  (``make measure``, run 22).

Release 1.0
-----------

Release 1.0 is commit e256111, and both revisions are signed off in it (runs
20 and 21). A clean clone built the base revision to GDS on 12 threads (run
20), then made the ECO stage on that layout (run 21). The base build repeats
run 13 exactly, with the same placed database, final netlist and DEF. On
that machine ``make signoff`` took about 4 h 40 min, 2 h 13 min for the base
to GDS, 1 h 55 min for the ECO stage and half an hour for the ECO's
sign-off, most of it in the two detailed routes.

- Base revision: ``SIGNOFF PASS guillemot_rpe: 29 passed`` with the release
  bars, every figure within the record of run 13, and every own check
  passing (run 20).
- ECO revision: ``SIGNOFF PASS guillemot_rpe_eco: 29 passed`` in the
  recorded run, then ``SIGNOFF PASS guillemot_rpe_eco: 30 passed`` with the
  release bars against that record, with every own check passing, the scan
  shift through chain 7 and its new flop included (run 21). The ECO adds 234
  cells and moves none (5 removed, 0 resized). Its clock tree, macros, pins
  and outline are unchanged.
- ``signoff/pending`` was empty.

Hand-off views of both revisions were written from the release layouts
(``make views``, see the integration notes).

RTL freeze
----------

The RTL is frozen as of commit a43bb0f, the last commit that changed
``rtl/``. At freeze the floorplan fixes a die of 359.10 x 71.82 um and a
core of 353.70 x 70.74 um at 51.6 % utilization, and synthesis gives 46,524
cells (46,513 by sign-off's count, run 11). From freeze on, CI runs coverage
with the bench (90 % of lines and branches), and a change to ``rtl/`` needs
a reason from a report, a review or a failing test.

Two faults were found in the RTL after the freeze and fixed in commit
f295bf7 (design review, "After RTL freeze", FR-1 and FR-2). The core now
clears the weight FIFO's read pointer and the frame count in the first
``clk`` cycle after its reset, not as the reset starts, and the ring side
reads ``FRAME_COUNT`` as 0 while it sees the core reset and for one ring
cycle after it. The bench checks for both came first (commit 80c2e9c), and
the ``FRAME_COUNT`` check fails on the frozen RTL. The fix adds three flops
and about seven gates, and synthesis now gives 46,443 cells (run 13). The
outline stays as frozen, because ``flow/floorplan_size.tcl`` holds it rather
than sizing the die again.
