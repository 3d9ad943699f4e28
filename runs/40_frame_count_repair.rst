40: the frame count and reset crossing repair laid out and signed off
=====================================================================

Run 40 lays out both revisions with the RTL repair of commit 861615d (design
review, "Frame count and reset crossing revision"). It is ``make signoff``
on 12 threads in a clean clone, which was made at commit 78988db and ran
synthesis to detailed route and the base's sign-off there. That sign-off
failed on slew (below), and the clone moved to commit 91b9dbd, which changes
the repair after global route and adds the bench's new tests, the documents
and the views scripts. ``make redo-grt`` and ``make signoff`` then built the
base again from global route, with synthesis to the tree kept, and made the
ECO stage anew. The base's sign-off was run once more with ``--record``,
because the figures of ``runs/signoff.csv`` were release 1.1's, and the
record check failed on them (cell area 7,611 um2 against 8,389, and 1,064
excepted endpoints against 1,060). It is not a release run.

First base layout
-----------------

At commit 78988db the base built from synthesis to GDS (the tree in 9 min
39 s, global route in 6 min 52 s, the detailed route in 45 min 56 s with no
marker after five passes, 24.5 GB). The hold floor stage found no endpoint
under +5 ps (worst +9.69 ps at FF). Sign-off failed on slew alone::

   FAIL  electrical   9 of 13 items passed
     fail slew/func/SS: 12 pins over; worst u_mac_array.g_position[2].u_gate.u_icg/ENA 0.3789 ns (at most 0.32), u_mac_array.g_position[8].u_gate.u_icg/ENA 0.3479 ns (at most 0.32)
     fail slew/func/FF: 10 pins over; worst _60373_/A1 0.3254 ns (at most 0.32), _60365_/A1 0.3254 ns (at most 0.32)

Two array position gates sit 75 um west and 16 um south of the ``AND3x1``
that drives their enable, and ten ``AO21x1`` inputs hang on a ``BUFx5``
net with 64 loads and 35 um of height. The repair after global route had
repaired slew to the 320 ps limit on the global route's estimate, which put
the worst enable at 255 ps and the ``BUFx5`` net at 319.9 ps. Commit 91b9dbd
repairs to 30 % under the limit there. The ECO stage of this layout was
stopped, and its sign-off was not run. The rest of the base's sign-off
passed, with setup +6.4 ps and hold +9.7 ps at FF.

Base layout
-----------

===============  ============  =======================================
Stage            Time          Result
===============  ============  =======================================
Global route     6 min 43 s    68 nets over the 30 % margin, 109
                               buffers in 61 nets and 8 cells resized;
                               109 hold buffers, setup +0.03 ps, hold
                               +17.24 ps, no overflow
Detailed route   40 min 15 s   14,656, 1,688, 970, 22, 1, 0 markers in
                               six passes (24.8 GB)
Hold floor       about 3 min   no endpoint under +5 ps, no repair
===============  ============  =======================================

The hold floor stage timed the routed base on its own extraction::

   hold floor:   sram               946      10.54       0
   hold floor:   clock_gate          66      84.11       0
   hold floor:   port               109      54.63       0
   hold floor: PASS, every hold endpoint is at least +5 ps (worst +40.43 ps at SS, +10.54 ps at FF), 5_route.odb unchanged

Sign-off of the base revision with ``--record``, with its own checks::

   SIGNOFF PASS guillemot_rpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   clk      SS insertion mean  348.7 min  315.0 max  379.6 ps over  8161 registers; port registers  171, skew  27.0 ps, off the mean  31.0 ps
   reset-length: OPEN, every other run as expected; 1 runs fail as signoff/pending lists
   scan shift: PASS
   vt share: PASS, SLVT is 2.1 % of 51238 cells, within the limit of 28.0 %
   PASS scan: 73 hops between clock-gate groups in the clk chains together (bound 79)
   check: all passed

The clone has no copy of the locked limits beside it, so the lock check had
nothing to compare there. It passes in the repository. The one open run of
the reset-length check is the write guard at a 5 ns ``clk``
(``guard_slow_clk``, design review FC-6). ``make measure`` ran on this
layout with the sign-off's activity.

ECO revision
------------

The ECO stage patched the new base in 6 minutes (230 cells, one removed,
four registers renamed, and one ``BUFx12f`` from its timing repair), routed
it in 56 minutes with 14,912, 1,644, 906, 16, 5, 5 and 0 markers in seven
passes, and its hold check added no cell (worst +9.78 ps at FF). The frozen
check then failed, because ``[frozen] except`` still named release 1.1's
synthesis::

   eco frozen:   MISSING   _79063_ (removed)
   eco frozen:   MISSING   _81206_ (added, takes a clock)
   eco frozen:   EXTRA     _80713_ (the ECO does not change it)
   eco frozen: FAIL, 18 names differ between [frozen] except and the cells that the ECO changes

Commit 2d7dccd names the new cells, and the clone moved to it. The rest of
the stage's recipe ran by hand on the routed ECO layout: the frozen check
(``PASS, [frozen] except names exactly the 10 cells that the ECO changes``),
the flow's final report and GDS, and then ``make eco-signoff
SIGNOFF_FLAGS=--record``::

   SIGNOFF PASS guillemot_rpe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   clk      SS insertion mean  349.8 min  315.6 max  379.5 ps over  8161 registers; port registers  171, skew  25.5 ps, off the mean  29.7 ps
   scan shift: chain 7: length 856, pattern of 384 bits seen after 856 cycles: PASS
   check: all passed

Views
-----

``make revision-views`` wrote both revisions' views from these layouts, at
commit 2d7dccd, and ``views-check`` passed on both: one case analysis and no
false path on ``scan_en`` in the functional SDC, and no timing arc on
``scan_en`` in either Liberty view. The base and ECO LEF abstracts are
identical. ``cand_valid`` takes 511 ps at SS and 295 ps at FF from the clock
port, at the smallest load and clock slew of the tables, in both. The same
check failed on views of the base written with the scripts of commit
17cc602::

   views: guillemot_rpe_func.sdc: 0 case analysis lines and 1 false paths on scan_en
   views: guillemot_rpe_fast.lib: 2 timing arcs on scan_en
   views: FAIL, guillemot_rpe_func.sdc does not hold scan_en at 0
   views: FAIL, guillemot_rpe_func.sdc has a false path on scan_en: set_false_path -setup     -from [get_ports {scan_en}]
   views: FAIL, guillemot_rpe_fast.lib times scan_en (2 arcs), so it is not the functional mode

Before and after
----------------

=========================================  ===============  ===============  ===========
Figure                                     Run 39           Run 40           Target
=========================================  ===============  ===============  ===========
Setup WNS at SS, base / ECO                +15.4 / +15.5    +4.3 / +7.1      +10
Hold WNS at FF, base / ECO                 +9.6 / +8.0      +10.5 / +9.8     +5
Hold buffers                               1,150            1,214            4,000
Cells, no fill, tap or decap, base / ECO   51,255 / 51,486  51,238 / 51,468  55,000
Synthesized cells, base / ECO              46,432 / 46,620  46,518 / 46,682  100,000
Port-register skew at SS, base             27.0             27.0             30
Insertion at SS, mean (range)              341 (282-377)    349 (315-380)    near 300
Standard-cell power on the workload        11.12 mW         11.16 mW         11.3 mW
ECO cells added / moved                    236 / 0          235 / 0          300
=========================================  ===============  ===============  ===========

The worst setup path is now the array's accumulator loop
(``u_mac_array.column_sum`` to ``g_position[*].entry``) at +4.3 ps, 5.7 ps
short of release 1.2's +10 ps. The first base layout, without the slew
repair, gave +6.4 ps, so the loss against run 39 does not come from that
repair. Its cause was not looked into, and nothing was done about it here.

Not checked or left open
------------------------

- This is not a release run: synthesis to the tree are commit 78988db's, the
  base from global route on is 91b9dbd's, and the ECO's frozen check and
  finishing steps ran by hand at 2d7dccd. ``make release`` was not run.
- ``make measure-hold`` was not run on this layout.
- The lock check was not applicable in the clone (no locked limits beside
  it).
