39: the hold recovery revision built and signed off
===================================================

Run 39 is ``make signoff SIGNOFF_FLAGS=--record`` on 12 threads in a clean
clone. The clone was made at commit b83af15 and ran ``make route``. Its
synthesis, floorplan and placement equal runs 34 to 38's (the same
``3_3_place_gp.odb`` and ``3_4_place_resized.odb`` checksums). Its detailed
route was stopped after 12 minutes, when runs 36 to 38 showed the
port-register skew, and the results from the tree on were removed. The
clone then moved to commit a43d8b7, and ``make signoff`` found synthesis to
placement up to date and built the rest. During the base's detailed route
the clone moved to commit ec3e624, which changes only the ECO's layout
script and documents. Every step that the base layout took is therefore
commit a43d8b7's, and the ECO stage is ec3e624's. No clean checkout of one
commit was built from end to end here, so this is not a release run.

Base layout
-----------

===============  ============  =======================================
Stage            Time          Result
===============  ============  =======================================
Tree             9 min 12 s    1,117 endpoints under 18 ps, 1,048 hold
                               buffers, setup +0.56 ps, hold +16.8 ps
Global route     7 min 29 s    102 more hold buffers, setup +0.04 ps,
                               hold +18.01 ps, no overflow
Detailed route   57 min 46 s   15,945, 1,594, 785, 21, 0 markers in
                               five passes (25.2 GB)
Hold floor       about 3 min   no endpoint under +5 ps, no repair
===============  ============  =======================================

The hold floor stage timed the routed base on its own extraction::

   hold floor:   Class        Endpoints Worst (ps)   Under
   hold floor:   scan_in           9011      11.25       0
   hold floor:   flop_d            8987      10.21       0
   hold floor:   sram               946       9.65       0
   hold floor:   clock_gate          66      79.97       0
   hold floor:   port               109      63.20       0
   hold floor: PASS, every hold endpoint is at least +5 ps (worst +28.65 ps at SS, +9.65 ps at FF), 5_route.odb unchanged

Sign-off of the base revision, with its own checks::

   SIGNOFF PASS guillemot_rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clk      SS insertion mean  341.1 min  282.3 max  376.7 ps over  8158 registers; port registers  171, skew  27.0 ps, off the mean  28.2 ps
   clock report: PASS
   scan shift: chain 6: length 1166, pattern of 384 bits seen after 1166 cycles: PASS
   check: all passed

The floorplan check on the final layout counted the same hops between
groups as at placement, within the bounds. Reset-length, the four-state
check, the scan shift through all eight chains and the threshold-flavour
share passed. The layout pictures ``layout_placed.png`` and
``layout_routed.png`` are this run's.

Targets of the revision
-----------------------

=========================================  ==============  ===============  ===========
Figure, base revision                      Release 1.1     Run 39           Target
=========================================  ==============  ===============  ===========
Hold buffers, routed stage included        12,660          1,150            4,000
Cells, no fill, tap or decap               62,791          51,255           55,000
Hold WNS at sign-off, FF / SS (both        +17.6 / +45.4   +9.6 / +28.6     +5
modes)
Setup WNS at SS at sign-off                +15.4           +15.4            +10
Port-register skew, SS                     12.1            27.0             30
Insertion at SS, mean (range)              312 (286-351)   341 (282-377)    near 300
Standard-cell power on the workload        11.3 mW         11.12 mW         11.3 mW
=========================================  ==============  ===============  ===========

The worst setup path is again in the MAC array
(``u_mac_array.operand[3][1]`` to ``product[3][62]``). The insertion is 41
ps over the plan's figure: ten of the sixteen array position gates got one
more level below them than in release 1.1, and the tree builder balanced
the register tree with a third delay buffer at its root (runs 36 to 38). It
is reported, not repaired.

Before and after
----------------

Release 1.1's figures are runs 22 and 28 on run 20's layout, this run's are
``make measure`` and ``make -j3 measure-hold`` on run 39's layout.

Hold buffers by cell and by the class of the endpoints behind them (a
buffer counted once for each endpoint whose worst path runs through it):

=====================  ===================  =====================================
Figure                 Release 1.1          Run 39
=====================  ===================  =====================================
Hold buffers           12,657 ``BUFx2``,    1,146 ``HB4xp67``, 3 ``BUFx4`` SLVT,
                       1 ``BUFx8``, 2       1 ``BUFx2`` (resized by setup repair)
                       ``BUFx2`` SLVT
Their area             923.0 um2            117.3 um2
Cell delay at FF       10.7 to 33.2 ps      15.6 to 74.0 ps (mean 44.5)
On scan input paths    11,528 (6,328        647 (643 endpoints)
                       endpoints)
On flop input paths    4,183 (3,068)        846 (798)
On SRAM input paths    2,173 (766)          523 (410)
Scan inputs behind     4,283                33
them, previous flop
under another gate
=====================  ===================  =====================================

Cells by origin (``scripts/measure_cells.tcl``):

=========================================  ===========  ======
Origin                                     Release 1.1  Run 39
=========================================  ===========  ======
Synthesized                                46,432       46,432
Synthesized, removed by the flow           -2,863       -2,863
Tie cells                                  484          484
Port buffers                               188          183
Design repair in placement                 4,123        4,100
Timing repair after the tree and route     38           1
Clock tree buffers and dummy loads         1,729        1,768
Hold buffers after the tree                11,992       1,048
Hold buffers after global route            668          102
Final layout                               62,791       51,255
=========================================  ===========  ======

Area and power at SS on the workload:

====================================  =============  ===========
Figure                                Release 1.1    Run 39
====================================  =============  ===========
Standard-cell area, no taps           8,389 um2      7,587 um2
Clock buffers and gates               3.580 mW       3.613 mW
Register clock pins                   0.503 mW       0.499 mW
Sequential, without clock pins        3.441 mW       3.451 mW
Combinational                         3.781 mW       3.558 mW
Standard cells                        11.3 mW        11.12 mW
Hold buffers, of the combinational    0.30 mW        0.046 mW
LVT / SLVT cells                      5,363 / 1,235  5,475 / 753
====================================  =============  ===========

Setup slack spread at SS over the 19,143 setup endpoints:

============  ======  ======  =======  =======  =======
Layout        <25 ps  <50 ps  <100 ps  <150 ps  <200 ps
============  ======  ======  =======  =======  =======
Release 1.1   36      543     1,269    1,697    2,417
Run 39        30      294     1,158    1,669    2,252
============  ======  ======  =======  =======  =======

Hold at FF by endpoint class (worst ps, and endpoints under 25 ps):

==========  ===============  ============
Class       Release 1.1      Run 39
==========  ===============  ============
Scan input  17.6, 396        11.3, 4,067
Flop D      19.0, 58         10.2, 226
SRAM        17.8, 72         9.6, 93
All         17.6, 526        9.6, 4,386
==========  ===============  ============

More endpoints sit between +5 and +25 ps than before, as they must with an
18 ps margin in place of 25 ps and a floor of +5 ps.

The flow's view against the extraction
--------------------------------------

The repair's view after global route against sign-off at FF, for the 121
endpoints under 18 ps at sign-off: the mean change is 5.3 ps and the 95th
percentile 13.6 ps (scan inputs 6.9, flop inputs 14.1, SRAM inputs 18.4),
all of it in the wires. Over every endpoint it is 1.4 ps on average. Sign-off's
worst endpoint read +19.2 ps in the flow's view and +9.6 ps at sign-off::

   Sign-off Class           Flow    Final    Final    Wires   Launch  Endpoint
                             grt      grt     SPEF     data - capture
        9.6 sram            19.2     19.2      9.6    +11.5     -1.9  u_pyramid.u_lb_quarter.u_macro/wdata_in[5]

The 18 ps margin held the floor with 4.6 ps to spare, and the hold floor
stage had nothing to repair. The SRAM inputs' tail (18.4 ps at the 95th
percentile over 12 endpoints) is wider than run 28's, so the margin has
little room left on them.

SRAM clock lead
---------------

The clock report on the final layout (ps):

====================  =======  =======  ==============  =================
Macro                 Lead FF  Lead SS  Hold FF, worst  Hold buffers in
                                                        front
====================  =======  =======  ==============  =================
``u_wbank0``          49.0     79.6     50.1            0
``u_wbank1``          48.4     78.5     58.2            0
``u_fmap0``           59.3     101.7    42.0            0
``u_fmap1``           27.5     47.6     29.6            0
``u_lb_heat`` (wclk)  43.8     59.6     16.8            1
``u_lb_grid0`` to 3   15.3 to  9.0 to   15.8 to 43.6    71 to 73 each
(wclk)                41.9     51.8
``u_lb_quarter``      -8.4     -16.6    9.6             117
(wclk)
``u_lb_half`` (wclk)  -52.8    -101.5   17.8            87
====================  =======  =======  ==============  =================

The east-end macros hold with no delay cell in front of them. The west end
carries the SRAM hold buffers, most of all ``u_lb_half``, whose nearest
early leaf lies beyond 80 um.

ECO revision
------------

The ECO stage ran on the new base from 13:49 to 14:59 (synthesis of the
patched RTL, patch and repair to global route in 7 minutes, then the full
detailed route in 59 minutes with 16,426, 1,703, 998, 24, 1, 1 and 0
markers, then the hold check, the frozen check and the final report). The
patch reused 13 layout nets and placed the new flop on the ring clock leaf
of its chain neighbours::

   eco: u_registers.cfg_round joins chain 7 between u_registers.cfg_shift\[2\]$_SDFFE_PN0P_ and u_registers.cfg_relu\[4\]$_SDFFE_PN0P_, on clock net clknet_leaf_71_ring_clk

The hold check after the route found nothing to repair and added no cell.
The endpoints that lost most against the base lost up to 12.9 ps at SS and
8.2 ps at FF, all far above zero::

   eco hold:   worst at fast +8.01 ps at u_pyramid.u_lb_quarter.u_macro/wdata_in[5]
   eco hold: PASS, every hold endpoint is at least +0 ps (worst +29.95 ps at SS, +8.01 ps at FF), 6_1_fill.odb unchanged
   eco frozen: PASS, [frozen] except names exactly the 10 cells that the ECO changes

Its sign-off, recorded, and its own checks::

   SIGNOFF PASS guillemot_rpe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan shift: chain 7: length 854, pattern of 384 bits seen after 854 cycles: PASS
   clock report: PASS
   signoff: both revisions pass

=======================================  ============  ==========
Figure, ECO revision                     Release 1.1   Run 39
                                         (run 21)
=======================================  ============  ==========
Cells added or moved (target 300)        234           236
Cells removed, resized                   5, 0          5, 0
Hold cells added by the hold check       none          0
Setup WNS at SS                          +12.0 ps      +15.5 ps
Hold WNS at FF / SS                      +14.7 ps      +8.0 / +30.0 ps
Port-register skew, insertion at SS      11.6, 315 ps  27.5, 342 ps
IR drop, VDD and VSS                     0.70, 0.76 %  0.70, 0.72 %
=======================================  ============  ==========

The ECO's worst hold endpoint is the base's, 1.6 ps lower after the full
detailed route, so the +5 ps floor of the base left it 8.0 ps. The picture
``layout_eco.png`` is this layout with the ECO's cells highlighted.

Not checked
-----------

The TT corner was not measured. The hold floor stage's repair and route
did not run, because nothing was under the floor, and neither did the ECO
hold check's repair, so both paths are tested only up to their global
route (on release 1.1's layouts). ``make release`` and ``make views`` were
not run on these layouts. Release 1.2 waits for a clean checkout of one
commit built end to end.
