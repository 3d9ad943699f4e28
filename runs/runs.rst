Runs
====

One line for each run that decided something. Timing is the functional mode
with ``scan_en`` held at 0: setup at SS with maximum RC, hold at FF with
minimum RC, 5 % OCV. Before the clock tree the clocks are ideal and the
parasitics are estimated from placement. Area is the design area that the
flow reports (standard cells and macros). Runs marked *trial* ran on a
working copy that the repository cannot rebuild (see their records). DRC
is the router's violation count where the router stopped, or the sign-off
deck's markers.

=====  =======  =====================  ========  ========  ========  ========  ======  ==========  ====================================
Run    Commit   Stage reached          WNS (ps)  TNS (ns)  Hold      Overflow  DRC     Area (um2)  Record
                                                           (ps)
=====  =======  =====================  ========  ========  ========  ========  ======  ==========  ====================================
01     e168edf  synthesis              n/a       n/a       n/a       n/a       n/a     12,431      ``01_synthesis.rst``
02     5e35b0f  RTL simulation         n/a       n/a       n/a       n/a       n/a     n/a         ``02_function.rst``
03     e168edf  detailed placement     -94.6     -34.6     -5.4      n/a       n/a     13,327      ``03_placement.rst``
04     27a4bc7  detailed placement     -55.2     -2.4      -4.8      n/a       n/a     13,031      ``04_delay_mapping.rst``
05     9a8a39f  detailed placement     -0.6      -0.0006   -5.0      n/a       n/a     13,031      ``05_placed_repair.rst``
06     trial    clock tree             +1.8      0         +9.9      n/a       n/a     13,975      ``06_trial_clock_tree.rst``
07     trial    global route           +4.7      0         > 15      0         n/a     14,012      ``07_trial_global_route.rst``
08     trial    detailed route failed  est. +6   0         est. +10  0         4,901   14,012      ``08_trial_detail_route.rst``
09     trial    sign-off, no wires     n/a       n/a       n/a       n/a       136     n/a         ``09_trial_signoff.rst``
10     7532c1f  detailed route failed  +0.01     0         > 15      0         5,017   n/a         ``10_route.rst``
11     eb72c1c  GDS and sign-off       +18.4     0         +1.2      0         4,808   13,962      ``11_route.rst``
12     trial    global route           +0.005    0         > 15      0         n/a     n/a         ``12_trial_closure_floorplan.rst``
13     25edf29  GDS and sign-off       +15.4     0         +17.6     0         0       14,335      ``13_closure.rst``
14     96745ca  ECO detail route fail  est -0.6  n/a       n/a       n/a       763     n/a         ``14_eco_incremental.rst``
15     8f961cc  detail route, stopped  n/a       n/a       n/a       0         14,677  n/a         ``15_release_candidate.rst``
16     2ce0951  ECO GDS and sign-off   -127.3    -4.38     +14.4     n/a       0       14,359      ``16_eco_signoff.rst``
17     42b4fcb  ECO global route       est+21.7  0         n/a       n/a       n/a     n/a         ``17_eco_placement.rst``
18     5cd0c85  ECO global route       est+15.2  0         n/a       n/a       n/a     n/a         ``17_eco_placement.rst``
19     c5d7f48  ECO global route       est+92.3  0         est+50.2  n/a       n/a     n/a         ``19_eco_predecoder.rst``
20     de467c9  GDS and sign-off       +15.4     0         +17.6     0         0       14,335      ``20_release.rst``
21     e256111  ECO GDS and sign-off   +12.0     0         +14.7     n/a       0       14,358      ``20_release.rst``
22     de467c9  measured, no layout    +15.4     0         n/a       n/a       n/a     n/a         ``22_measurements.rst``
23     aa39383  reset-length bench     n/a       n/a       n/a       n/a       n/a     n/a         ``23_reset_length.rst``
24     aa39383  ECO frozen, equiv      n/a       n/a       n/a       n/a       n/a     n/a         ``24_release_1_1.rst``
25     aa39383  GDS and sign-off       +15.4     0         +17.6     0         0       14,335      ``24_release_1_1.rst``
25     aa39383  ECO GDS, not repeated  n/a       n/a       n/a       n/a       0       n/a         ``24_release_1_1.rst``
26     c099db8  ECO GDS and sign-off   +12.0     0         +14.7     n/a       0       14,358      ``24_release_1_1.rst``
27     c099db8  release bars, both     n/a       n/a       n/a       n/a       n/a     n/a         ``24_release_1_1.rst``
28     de467c9  hold measured          n/a       n/a       +17.6     n/a       n/a     n/a         ``28_hold_figures.rst``
29     e3254a4  reset-length bench     n/a       n/a       n/a       n/a       n/a     n/a         ``29_reset_rules.rst``
30     e3254a4  function, mutants      n/a       n/a       n/a       n/a       n/a     n/a         ``29_reset_rules.rst``
31     e3254a4  ECO bench              n/a       n/a       n/a       n/a       n/a     n/a         ``29_reset_rules.rst``
32     de467c9  clock report measured  n/a       n/a       n/a       n/a       n/a     n/a         ``32_hold_recovery_trials.rst``
33     trial    global route           -2.14     -0.002    +15.01    0         n/a     13,965      ``32_hold_recovery_trials.rst``
34     trial    global route           +0.09     0         +14.96    0         n/a     13,620      ``32_hold_recovery_trials.rst``
35     trial    global route           +0.16     0         +15.02    0         n/a     13,600      ``32_hold_recovery_trials.rst``
36     91b0ff4  global route           -0.09     -0.0001   +18.00    0         n/a     13,634      ``32_hold_recovery_trials.rst``
37     trial    clock tree             +0.02     0         +16.78    n/a       n/a     13,694      ``32_hold_recovery_trials.rst``
38     a43d8b7  clock tree             +0.56     0         +16.82    n/a       n/a     13,626      ``32_hold_recovery_trials.rst``
39     a43d8b7  GDS and sign-off       +15.4     0         +9.6      0         0       13,637      ``39_hold_recovery_build.rst``
39     ec3e624  ECO GDS and sign-off   +15.5     0         +8.0      n/a       0       13,660      ``39_hold_recovery_build.rst``
40     78988db  GDS, sign-off failed   +6.4      0         +9.7      0         0       13,638      ``40_frame_count_repair.rst``
40     91b9dbd  GDS and sign-off       +4.3      0         +10.5     0         0       13,660      ``40_frame_count_repair.rst``
40     2d7dccd  ECO GDS and sign-off   +7.1      0         +9.8      n/a       0       13,683      ``40_frame_count_repair.rst``
41     e065597  GDS and sign-off       +8.6      0         +10.0     0         0       13,647      ``41_run_clear_repair.rst``
41     1bbadba  ECO GDS, failed slew   +9.8      0         +11.3     n/a       0       13,670      ``41_run_clear_repair.rst``
41     0f49c14  ECO GDS and sign-off   +6.8      0         +10.3     n/a       0       13,671      ``41_run_clear_repair.rst``
=====  =======  =====================  ========  ========  ========  ========  ======  ==========  ====================================

Pictures
--------

==========================  ==========================================================================
File                        Drawn from
==========================  ==========================================================================
``layout_placed.png``       run 41's detailed placement (``3_place.odb``), routing layers hidden
                            (``scripts/layout_image.tcl``, ``LAYOUT_CELLS_ONLY=1``)
``layout_routed.png``       run 41's final base layout without the M8 and M9 straps
                            (``scripts/layout_image.tcl``)
``layout_eco.png``          run 41's signed-off ECO layout, the ECO's cells highlighted
``layout_trial_final.png``  the trial layout of run 08
==========================  ==========================================================================
