20 and 21: release 1.0, both revisions from a clean clone
=========================================================

A clean clone of commit de467c9 built the base revision to GDS with
``make finish`` on 12 threads (run 20). The checkout was then moved on to
commit f537e6e, whose changes since de467c9 lie only in ``eco/``, ``doc/``,
``runs/``, ``README.md`` and ``signoff/pending``, and ``make signoff
SIGNOFF_FLAGS="--record --release"`` found every base stage up to date,
started the base's sign-off and made the ECO stage on the base's final
layout (run 21). Both sign-offs stopped at once with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The base's record in ``runs/signoff.csv`` was run 13's, so the base was
signed off again with ``make base-signoff SIGNOFF_FLAGS=--release``. The
ECO's figures had to be recorded first (below). ``make release`` now runs
the release bars by themselves, after a recorded run.

Base revision (run 20)
----------------------

The build repeats run 13, which ran on 8 threads: ``3_place.odb``, ``6_final.v`` and
``6_final.def`` have the same checksums, the router's passes gave the same
counts (14,677 markers after the first, 0 after the seventh), and the views
written from it equal run 13's except for the order of two lines of the
functional SDC.

===========================  ===========
Stage                        Time (s)
===========================  ===========
synthesis                    110
floorplan                    120
placement                    796
clock tree                   792
global route                 735
detailed route               5,153
fill, report and GDS         268
all                          7,974
===========================  ===========

The detailed route peaked at 25.9 GB. Sign-off with the release bars::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guillemot_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +15.4 ps and hold +17.6 ps, as in run 13. Every own check passed
(four-state reset check, scan shift through the eight chains, threshold
share, clock report, floorplan check), and ``make base-views`` wrote and
checked the hand-off views.

ECO revision (run 21)
---------------------

The ECO stage ran on run 20's final layout with the scripts of run 19 (12
threads): the same 229 copied cells, one removed, 168 operand bits joined to
the predecoded load lines, and the same changed-endpoint estimate before
repair (+92.3 ps setup). Repair added one buffer on the new flop's long
output net and sized the flop up. The detailed route of every net from its
guides took 1 h 42 min, 35 minutes of it beside the base's sign-off:

=====  ========
Pass   Markers
=====  ========
0      15,068
1      1,599
2      835
3      14
4      1
5      1
6      0
=====  ========

The recorded sign-off (``signoff run signoff/guillemot_rpe_eco.toml --record``,
by hand, the command that ``make eco-signoff`` runs)::

   PASS  slack        36 of 36 items passed, 273 s
   PASS  frozen       5 of 5 items passed, 301 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guillemot_rpe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===============================  ==============  ==============
Figure                           Run 16          Run 21
===============================  ==============  ==============
cells added                      270             234
cells moved, resized             0, 0            0, 0
cells removed                    5               5
setup WNS at SS                  -127.3 ps       +12.0 ps
changed endpoints, setup         -127.3 ps       +97.9 ps
hold WNS at FF                   +14.4 ps        +14.7 ps
worst slew                       761 ps          302.6 ps
static IR drop (VSS)             0.77 %          0.76 %
power at SS                      38.3 mW         38.2 mW
===============================  ==============  ==============

Four of the added and removed cells are the same registers under the names
that the patched synthesis gave them, so the layout gained 230 cells. The
worst setup path (``u_mac_array.product[3][47]``) and the worst hold path
(``u_window.u_fmap0.u_macro/addr_in[6]``) are base paths, changed only by the
new routing. The changed endpoints read 5.6 ps better at sign-off than the
fresh estimate at global route. ``runs/layout_eco.png`` shows the layout's
cells with the new ones highlighted: the OR gates beside the operand
registers at x 30 to 170 um, the predecoder near x 105 um, and the new flop
and its read-back gates at the east end.

The figures were committed (commit e256111) and the checkout moved on to it.
``make eco-signoff SIGNOFF_FLAGS=--release`` then ran the release bars and
every own check on the ECO layout::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guillemot_rpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The scan shift (chain 7 of 854 flops, the new one included), the
threshold share, the clock report, the floorplan check and the four-state
check on the patched RTL all passed.

Views
-----

``make base-views`` took 3 minutes and ``make eco-views`` 3 minutes, each
ending with ``views: PASS``. The base views equal run 13's (above), and the
two revisions' LEF abstracts are identical, byte for byte. ``cand_valid`` at
the smallest load takes 463 ps at SS and 266 ps at FF in the base views, and
467 ps and 268 ps in the ECO's.

Not run
-------

No run here checks the block inside the SoC. The recorded ECO sign-off was
run by hand with the same command and configuration as ``make eco-signoff``,
without the own checks, which ran in run 21's ``make signoff`` and again with
the release bars.
