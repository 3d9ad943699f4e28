24 to 27: release 1.1
=====================

Frozen exception of the ECO revision (run 24)
---------------------------------------------

The ECO configuration excepted ``u_registers.cfg_round`` and ``_*_`` from
``[frozen]``. The second pattern matches every cell that synthesis named by
a counter, most of the base's gates among them. Run 21's frozen check
noted what the exception had allowed::

   note: clock_tree: frozen.except allows 9 changes
   note: placement: frozen.except allows 5 changes

Its start and final cell lists, set side by side, name those changes:
``cfg_round`` (a new ``ring_clk`` sink), four flops that the ECO script
renames from the base's counter names ``_80713_`` to ``_80716_`` to the
patched netlist's ``_81088_`` to ``_81091_`` (each keeps its master, place
and clock net, but the tree sees one sink go and another come), and
``_78922_``, the AND3x1 that drove ``u_ring_node.ring_out_data[31]``, whose
next state the patch changes. The ECO script builds that cone anew and
removes the gate. The exception now names exactly these ten cells, with a
reason for each.

Sign-off on run 21's layout with the narrowed exception (``--only
frozen,goals,equiv``, then with ``bench`` and ``placement`` added, because
two of the goals are their figures)::

   PASS  placement    4 of 4 items passed, 64 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  frozen       5 of 5 items passed, 160 s
           note: clock_tree: frozen.except allows 9 changes
           note: placement: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PARTIAL guillemot_rpe_eco (not signed off): 5 passed; ...

The frozen check's ``listed`` item passed, so every excepted name matches a
change. The first run, with ``frozen,goals,equiv`` alone, failed only in
``goals`` (``this run measured no figure bench_mac_utilization_pct``). The
bench of this run is release 1.0's, since the run used that build's ECO
sources.

Base revision from a clean clone (run 25)
-----------------------------------------

A clean clone of commit aa39383 ran ``make signoff SIGNOFF_FLAGS=--record``
on 12 threads. A first start without ``--record`` was stopped in global
placement and started again with it; ``make`` kept the synthesis and
floorplan databases of the first start. The base build repeats run 20:

===========================  ===================================================================
Database                     SHA-256 in runs 20 and 25
===========================  ===================================================================
``3_place.odb``              ``b30fcdf69d469331ff415919fc292d15115d898665178807557882a00bdf1949``
``6_final.v``                ``f2b0a5d7fc6da0d51900db3f8ab2f74313c07c89c43641508f0ea7604e74b231``
``6_final.def``              ``2c178696d96ff8321ce1e38bac0be6a8910b9821b16d49c352f85d18b6a36fbb``
===========================  ===================================================================

The router's passes gave run 20's counts (14,677 markers after the first, 0
after the seventh). The machine was faster than run 20's:

===========================  ===========
Stage                        Time (s)
===========================  ===========
synthesis                    88
floorplan                    113
placement                    758
clock tree                   722
global route                 686
detailed route               3,860
fill, report and GDS         282
all                          6,509
===========================  ===========

The detailed route peaked at 25.4 GB. The recorded sign-off::

   PASS  slack        36 of 36 items passed, 188 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guillemot_rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the base's figures unchanged (setup +15.4 ps, hold +17.6 ps, 37.85
mW, 46,432 synthesized cells). Every own check passed: the four-state reset
check, the reset-length check (its three runs open as ``signoff/pending``
lists, every other run as expected), the scan shift through the eight
chains, the threshold share (SLVT 2.0 % of 62,791 cells), the clock report
and the floorplan check.

ECO stage of run 25: not repeated
---------------------------------

The ECO stage then patched run 25's final layout with the scripts of release
1.0 (only the bench patch had changed). Its estimate at the changed
endpoints was run 21's (+92.3 ps), but it reused 16 layout nets for the
patched logic where run 21 had reused 13, and added one more gate (an
``AND5x1``, 230 cells from the copy). The router's first pass left 15,127
markers (run 21: 15,068), and the seventh 0. The final netlist and DEF
differ from run 21's::

   f2ceec12a12e07e2183ee41f4e0403bec49c4335e10223130754f858f00820ff  6_final.v
   03e5d538131f6ec5fd2adc9c2017688afa54b4ea53bb8d899f0e0f1c706197e3  6_final.def

A second run of the stage's first half (``make redo-eco-grt``) on the same
base databases, in another clone, reused 13 nets and added 229 cells, with
another ``eco_grt.odb``. The script that matches nets by simulation
(``eco/netlist_compare.tcl``) drew its patterns from Tcl's ``rand()``
without ``srand()``, so Tcl seeded it from the clock and each run drew other
patterns. The nets that the patterns only just tell apart decide the plan
(design review, RR-5). The ECO's sign-off was stopped, and this layout is
not signed off.

Commit c099db8 starts the generator from the seed and each leaf's name. Two
runs of the first half with it, in two clones, gave the same databases::

   4c248e4870cdedb7723ed88d3be05b9f55453458c23cc28458915b4491b1f8d6  eco_patched.odb
   17b7ba3003aab9c9bfabc102c2dd6366d53a088187348033af171a49e13ff159  eco_grt.odb

Both reused 13 nets and added 229 cells, as did the unseeded second run,
whose ``eco_grt.odb`` has the same checksum.

ECO revision (run 26)
---------------------

The clone was moved on to commit c099db8, which differs from aa39383 only in
``eco/netlist_compare.tcl``, and ``make signoff SIGNOFF_FLAGS=--record`` ran
again on 12 threads. Every base stage was up to date. The base was signed
off again beside the ECO stage, with run 25's result (``SIGNOFF PASS
guillemot_rpe: 28 passed``, figures unchanged, every own check passing).
The ECO stage was made anew:

===========================  ===========
Step                         Time (s)
===========================  ===========
ECO synthesis                76
patch (``eco_layout.tcl``)   235
repair (``eco_repair.tcl``)  82
detailed route               3,897
report and GDS               247
all, with the sources        4,562
===========================  ===========

The patch reused 13 layout nets, added 229 cells and removed one, and the
repair added one buffer, as in run 21. ``eco_patched.odb`` and
``eco_grt.odb`` have the checksums of the two runs above, and the router's
passes gave run 21's counts (15,068, 1,599, 835, 14, 1, 1 and 0). The final
layout is run 21's::

   f15017a38ebd7a3e9d3437f303360ff671ff02029bceab0440d17839bbbfd519  6_final.v
   9c81d49c1306decb530092713319e744e6ebc735d6aa22ed3159b27782d23cda  6_final.def

The recorded sign-off, with the narrowed frozen exception::

   PASS  frozen       5 of 5 items passed, 242 s
           note: clock_tree: frozen.except allows 9 changes
           note: placement: frozen.except allows 5 changes
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guillemot_rpe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: both revisions pass

It wrote the ECO's figures unchanged, so ``runs/signoff.csv`` is the same as
in release 1.0 and needed no new commit. The scan shift (chain 7 of 854
flops), the threshold share (SLVT 2.0 % of 63,020 cells), the clock report,
the floorplan check and the four-state check on the patched RTL passed.
``make signoff`` took 1 h 42 min in this run, with the base stages up to
date.

Release bars (run 27)
---------------------

The figures did not move, so commit c099db8 is release 1.1, and
``make release``'s two steps ran in the same clone at that commit. ``make
base-signoff SIGNOFF_FLAGS=--release`` ran beside the ECO stage of run 26,
once the base's recorded sign-off had ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS guillemot_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, the reset-length check with its three open runs as
``signoff/pending`` lists them. ``make eco-signoff SIGNOFF_FLAGS=--release``
ran after run 26::

   PASS  frozen       5 of 5 items passed, 272 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guillemot_rpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The scan shift, the threshold share, the clock report, the floorplan check
and the four-state check on the patched RTL passed again.

CI (``.ci/run`` with an empty ``HOME`` on a clean clone of c099db8) passed
in 22 min 13 s. The ECO's release run was going on beside it on the same
machine.

Not run
-------

``make release`` did not run as one command: its two steps ran one by one,
as above, so that the base's step (about 45 minutes) could run beside the
ECO stage. No clean clone of c099db8 was built from the start. The base
stages of run 25 come from aa39383, which differs from c099db8 only in the
ECO script, and the base does not read that script. The hand-off views were
not written again, because the layouts are release 1.0's. The ECO layout of
run 25 was not signed off.
