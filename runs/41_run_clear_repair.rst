41: the run clear repair laid out and signed off
================================================

Run 41 lays out both revisions with the pyramid repair of commit e065597
(design review, "Run clear at a first beat", RC-1). It is ``make finish``
and then ``make signoff SIGNOFF_FLAGS=--record`` on 12 threads in a clean
clone. The clone was made at commit e065597, where synthesis to GDS ran.
It then moved to commit 1bbadba, which adds the bench test, its
reset-length runs, the regenerated ECO bench patch and the ECO's frozen
names, and changes no input of the base's flow (``rtl/``, ``constraints/``,
``flow/`` and the Makefiles are the same at both commits). ``make signoff``
found the base up to date, signed it off in the background and made the
ECO stage anew. The base passed, and the ECO revision failed on slew
(below). The clone moved to commit 0f49c14, which changes the ECO's timing
repair alone, and ``make redo-eco-grt``, ``make redo-eco-route`` and
``make eco-signoff SIGNOFF_FLAGS=--record`` made and signed off the ECO
revision again on the same base. The base's figures in the clone's
``runs/signoff.csv`` had been lost with that move, so the base's sign-off
command (without the own checks, which had passed) ran once more with
``--record`` on the unchanged layout and gave the same figures. The figures
of ``runs/signoff.csv`` are this run's. It is not a release run.

Base layout
-----------

===============  ============  =======================================
Stage            Time          Result
===============  ============  =======================================
Clock tree       8 min 14 s    971 of the final layout's hold
                               buffers come from this stage
                               (``make measure``)
Global route     5 min 30 s    57 slew violations repaired (87
                               buffers in 53 nets, 4 cells resized),
                               setup repaired from -50.6 to +0.2 ps,
                               then hold (144 of the final layout's
                               hold buffers); after them setup
                               -6.20 ps and hold +18.01 ps on the
                               global route's estimate, no overflow
Detailed route   43 min 48 s   15,766, 1,554, 854, 33, 6, 6, 0 markers
                               in seven passes (24.7 GB)
Hold floor       about 3 min   no endpoint under +5 ps, no repair
===============  ============  =======================================

The worst path at global route was a multiplier path
(``u_mac_array.operand[2][6]`` to ``product[2][46]``) whose launching flop
sits 85 ps later on the tree than the capturing one. On the extracted
layout setup came out at +8.6 ps, so no setup repair after routing was
needed. The hold floor stage timed the routed base on its own extraction::

   hold floor:   sram               946      14.38       0
   hold floor:   clock_gate          66      89.71       0
   hold floor:   port               109      56.26       0
   hold floor: PASS, every hold endpoint is at least +5 ps (worst +35.49 ps at SS, +10.03 ps at FF), 5_route.odb unchanged

Sign-off of the base revision with ``--record``, with its own checks::

   SIGNOFF PASS guillemot_rpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=46488 ... cell_area_um2=7597.8 ... power_mw=37.698 period_ns=1 setup_slack_ns=0.008591 hold_slack_ns=0.01003 ...
   clk      SS insertion mean  338.7 min  291.6 max  379.6 ps over  8160 registers; port registers  171, skew  20.0 ps, off the mean  32.9 ps
   reset-length: ok    run_clear_seed1_3ns (pass as expected)
   reset-length: ok    run_clear_late_seed1_4.5ns (pass as expected)
   reset-length: OPEN, every other run as expected; 1 runs fail as signoff/pending lists
   scan shift: PASS
   vt share: PASS, SLVT is 3.0 % of 51249 cells, within the limit of 28.0 %
   PASS scan: 72 hops between clock-gate groups in the clk chains together (bound 79)
   check: all passed

All nine ``run_clear_beat`` runs of the reset-length check passed, and the
one open run is still the write guard at a 5 ns ``clk`` (``guard_slow_clk``,
design review FC-6). The mutant check left five survivors, each explained in
the bench notes ("Known weaknesses"). The clone has no copy of the locked
limits beside it, so the lock check had nothing to compare there.

``make measure`` on this layout, with the sign-off's activity::

   measure power: 1115 hold buffers draw 0.045 mW of the combinational figure
   measure power: total 37.655 mW at SS on the workload
   measure slack: worst endpoint u_mac_array.g_position[2].entry[167]$_DFF_P_/D at 8.59 ps

The standard cells draw 11.155 mW of that total, and the macros are counted
at the specification's 26.5 mW.

ECO revision
------------

The first ECO stage, at commit 1bbadba, patched the base with 226 cells
and removed one, added four cells in its timing repair, routed in 41 min
15 s (16,091, 1,659, 931, 14 and 0 markers in five passes, 23.8 GB), and
its hold check added no cell (worst +11.26 ps at FF). The frozen check
passed with the ten named cells. Sign-off failed on slew alone::

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 3 pins over; worst eco_load_first/A 0.3889 ns (at most 0.32), place11520/A 0.3787 ns (at most 0.32)
   SIGNOFF FAIL guillemot_rpe_eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The patch places ``eco_load_first``, a new inverter with 21 loads, beside
the registers it drives, 110 um west of ``u_mac_array.product_first``,
whose x1 ``QN`` output feeds it. The net belongs to the base, and the ECO's
timing repair held every net that no new cell drives, so nothing could
buffer it. Commit 0f49c14 frees the base nets that a new cell reads through
a data pin for the slew repair alone, and repairs slew to 30 % under the
limit there, as the base flow does after global route. The stage then
freed 188 such nets and buffered four nets with ten cells, four of them a
chain from ``product_first`` to ``eco_load_first``.

===============  ============  =======================================
Stage            Time          Result
===============  ============  =======================================
Patch and        4 min 37 s    226 cells added and one removed by the
repair                         patch, 10 by the repair
Detailed route   40 min 12 s   16,215, 1,617, 954, 12, 5, 5, 0 markers
                               in seven passes (23.9 GB)
Hold check       about 3 min   worst +10.29 ps at FF and +35.19 ps at
                               SS, no cell added
===============  ============  =======================================

::

   eco frozen: the ECO adds 240 cells, of which 5 take a clock, and removes, moves or resizes 5 base cells
   eco frozen: PASS, [frozen] except names exactly the 10 cells that the ECO changes

Sign-off of the ECO revision with ``--record``, with its own checks::

   SIGNOFF PASS guillemot_rpe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=46752 ... setup_slack_ns=0.006776 hold_slack_ns=0.010291 ... eco_cells_added_or_moved=240
   clk      SS insertion mean  339.9 min  291.3 max  380.4 ps over  8160 registers; port registers  171, skew  20.3 ps, off the mean  32.0 ps
   scan shift: chain 7: length 856, pattern of 384 bits seen after 856 cycles: PASS
   vt share: PASS, SLVT is 3.0 % of 51484 cells, within the limit of 28.0 %
   check: all passed

The ECO revision's mutant check left five survivors. One of them, the
match of ``if (!frame_count_hidden)`` in ``rpe_registers`` stuck at 0,
survived run 40's ECO sign-off as well; the bench notes do not explain it,
and no test was added for it here.

Views
-----

``make revision-views`` wrote the base's views from this layout at commit
1bbadba and the ECO's from its second layout at 0f49c14, and
``views-check`` passed on both (one case analysis and no false path on
``scan_en`` in the functional SDC, no timing arc on ``scan_en`` in either
Liberty view). The base and ECO LEF abstracts are identical. ``cand_valid``
takes 523 ps at SS and 299 ps at FF from the clock port in the base's
views, and 524 and 299 ps in the ECO's, at the smallest load and clock
slew of the tables.

Before and after
----------------

=========================================  ===============  ===============  ===========
Figure                                     Run 40           Run 41           Target
=========================================  ===============  ===============  ===========
Setup WNS at SS, base / ECO                +4.3 / +7.1      +8.6 / +6.8      +10
Hold WNS at FF, base / ECO                 +10.5 / +9.8     +10.0 / +10.3    +5
Hold buffers                               1,214            1,115            4,000
Cells, no fill, tap or decap, base / ECO   51,238 / 51,468  51,249 / 51,484  55,000
Synthesized cells, base / ECO              46,518 / 46,682  46,488 / 46,752  100,000
Port-register skew at SS, base             27.0             20.0             30
Insertion at SS, mean (range)              349 (315-380)    339 (292-380)    near 300
Standard-cell power on the workload        11.16 mW         11.16 mW         11.3 mW
ECO cells added / moved                    235 / 0          240 / 0          300
=========================================  ===============  ===============  ===========

The worst setup path is the array's accumulator loop
(``u_mac_array.column_sum`` to ``g_position[*].entry``) again, at +8.6 ps,
1.4 ps short of release 1.2's +10 ps. Why it moved against run 40 was not
looked into.

Not checked or left open
------------------------

- This is not a release run: synthesis to GDS of the base are commit
  e065597's, its sign-off ran at 1bbadba with the same flow inputs, and the
  ECO revision that was signed off was made at 0f49c14. ``make release``
  was not run.
- ``make measure-hold`` was not run on this layout.
- The lock check was not applicable in the clone (no locked limits beside
  it). In the repository, ``signoff run --only lock`` passes for both
  revisions' configurations at commit 6427da8.
- Release 1.2's setup target of +10 ps is not met in either revision
  (+8.6 ps in the base, +6.8 ps in the ECO).
- The first ECO layout's views were written before its sign-off failed and
  were replaced; ``layout_eco.png`` is drawn from the second.
