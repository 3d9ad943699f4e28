28: hold figures of the release layout
======================================

Run 28 makes no layout. It measures hold on run 20's base layout (commit
de467c9, the release layout that runs 25 to 27 found unchanged) with two
scripts of its own. ``scripts/measure_hold.tcl`` times one view of a
database and writes every hold endpoint with its worst path, and
``scripts/measure_hold_tables.tcl`` makes the tables below from those
files. ``make measure-hold`` runs both into ``build/measure/``, and the
variables point it at a kept build as for ``make measure``::

   make -j3 measure-hold MEASURE_RESULTS=$RUN20/flow/results/asap7/guillemot_rpe/base \
      MEASURE_LOGS=$RUN20/flow/logs/asap7/guillemot_rpe/base \
      MEASURE_SIGNOFF=$RUN20/signoff/full

``$RUN20`` is run 20's ``build/`` folder. Each view is a target of its own
(``measure-hold-func_FF`` and so on), so that ``-j3`` times three views at
once on two threads each (``MEASURE_HOLD_THREADS``). The run took 6 min 38 s.
These are figures, not targets. Every figure below is from that run's
logs unless the text names another run.

Views
-----

=============  ===============  ===============================  ==============================  =======
View           Database         Constraints                      Wires                           Corners
=============  ===============  ===============================  ==============================  =======
func_FF, _SS   ``6_final.odb``  ``constraints/func.sdc``,        ``6_final.spef``                FF, SS
                                ``scan_en`` at 0
shift_FF, _SS  ``6_final.odb``  ``constraints/shift.sdc``        ``6_final.spef``                FF, SS
flow_cts       ``4_1_cts.odb``  ``4_cts.sdc``, ``scan_en`` free  placement estimate, clock       SS, FF
                                                                 wires on M5
flow_grt       ``5_1_grt.odb``  ``5_1_grt.sdc``                  global route estimate           SS, FF
final_grt      ``6_final.odb``  ``6_final.sdc``                  global route estimate           SS, FF
final_spef     ``6_final.odb``  ``6_final.sdc``                  ``6_final.spef``                FF
=============  ===============  ===============================  ==============================  =======

The four sign-off views read the layout as sign-off's timing scripts do:
the SPEF before and after the mode's SDC, propagated clocks, recovery and
gated-clock checks, 5 % OCV from the SDC and 10 % on the macros.
``6_final.spef`` is sign-off's own extraction but for its date line (``cmp``
finds three bytes apart). Sign-off also reads its own copies of the flop
Liberty files, which drop the condition on the clock gates' gated-clock
arc, and the script reads them too. With the copies, every endpoint's slack
in all four views agrees with sign-off's record to 0.001 ps, and the tables
script fails where a view does not::

   func_FF    19119 endpoints here,  19119 in sign-off,  19119 matched, 0 apart by over 0.01 ps, largest 0.001 ps
   shift_FF   19119 endpoints here,  19119 in sign-off,  19119 matched, 0 apart by over 0.01 ps, largest 0.001 ps

The shift view was also run once with the stock files, by pointing
``MEASURE_HOLD_LIBERTY`` at an empty copy of the library folder. It timed
6,988 of the 19,119 hold endpoints (worst +17.8 ps), and the tables script
failed on it::

   shift_FF    6988 endpoints here,  19119 in sign-off,   6988 matched, 269 apart by over 0.01 ps, largest 49.966 ps
   measure hold tables: FAIL, shift_FF does not read the layout as sign-off does

A path report to one of the missing scan inputs, in a scratch session,
found its capture flop behind a clock gate unclocked. With ``scan_en`` at 1
the stock files stop the clock at the gates. Anyone who times the shift
mode in a session of their own needs sign-off's copies.

The other four views read as the flow's repair did (see below). The last
two take the final layout through the flow's reading, so that the change
from the repair's view to sign-off splits into the layout, the wires and
the constraints.

Hold slack by endpoint class
----------------------------

An endpoint is a scan input (``SI`` of a scan flop), a flop ``D``, an SRAM
input, a clock gate enable (``ENA`` or ``SE`` of a gate), or the rest (the
109 output ports). Counts are of endpoints under each slack:

==========  =========  =====  ====  ====  =====  =====  ======  ==========  ====
Class       Endpoints  Worst  < 0   < 8   < 15   < 25   < 50    Worst at    < 50
            (FF)       (ps)                                     SS (ps)     at SS
==========  =========  =====  ====  ====  =====  =====  ======  ==========  ====
Scan input  9,011      17.6   0     0     0      396    8,827   45.4        3
Flop D      8,987      19.0   0     0     0      58     2,664   56.0        0
SRAM        946        17.8   0     0     0      72     558     78.9        0
Clock gate  66         87.5   0     0     0      0      0       167.3       0
Rest        109        68.4   0     0     0      0      0       135.2       0
All         19,119     17.6   0     0     0      526    12,049  45.4        3
==========  =========  =====  ====  ====  =====  =====  ======  ==========  ====

The table is the functional mode. The shift mode gives the same counts and
worst figures in every class but the rest (+72.7 ps at FF, +145.0 ps at
SS), because the timer keeps both the ``D`` and the ``SI`` check of every
scan flop in both modes and the modes differ only at the ports. The SRAM
figures rest on the typical-only macro views and are estimates.

Endpoints behind hold buffers
-----------------------------

A hold buffer is a cell named ``hold`` by the resizer, as in run 22. For
every endpoint the script takes its worst hold path at FF through any hold
buffer (``report_checks -through`` the buffers' outputs). The chain delay
is the time from the pin that drives the first buffer of a run of hold
buffers to the pin that its last buffer drives, added over the runs on the
path. The slack without the buffers is that path's slack less the buffers'
cell delays, with every wire kept, or the endpoint's own worst slack where
that is lower.

The estimate leaves out the change in the driver's load (the whole wire and
the endpoint's pin instead of the first buffer's input), the slower slew at
the endpoint and the hold time that follows it, the growth of one long wire
over the sum of its pieces, other edges through the same buffers, and the
placement and routing that the design would have had without them. It is a
count of where the buffers carry the slack, not a prediction.

==========  ======  ========  =====  =====  =====  =====  =======  ====  =====  =====  =====
Class       Behind  Buffers   Chain  Chain  Cells  Worst  Without  < 0   < 8    < 15   < 25
            (FF)    on paths  mean   max    mean   with   worst
==========  ======  ========  =====  =====  =====  =====  =======  ====  =====  =====  =====
Scan input  6,328   11,528    25.2   95.5   25.0   17.6   -55.9    1374  3,204  4,326  6,313
Flop D      3,068   4,183     19.1   73.5   18.7   19.0   -31.9    225   313    419    601
SRAM        766     2,173     43.9   99.2   41.3   18.5   -44.1    376   474    532    605
All         10,162  17,884    24.8   99.2   24.3   17.6   -55.9    1975  3,991  5,277  7,519
==========  ======  ========  =====  =====  =====  =====  =======  ====  =====  =====  =====

Times are in ps, and the last four columns count endpoints that would miss
each slack without their buffers. No clock gate enable or port lies behind
a hold buffer. The buffer column counts a buffer once for each endpoint
behind it, and 12,606 of the 12,660 hold buffers lie on these paths, with
cell delays of 10.7 to 33.2 ps at FF (13.9 ps on average). The shift mode
gives the same table.

Scan inputs are split by where the flop that drives them through the
buffers is clocked. A flop's leaf is the net on its clock pin, and its gate
is the first clock gate above the leaf through buffers and inverters, or
the clock port where there is none:

====================================  ======  ========  =====  =====  =====  =====  =====
Driving flop                          Behind  Buffers   Chain  < 0    < 8    < 15   < 25
====================================  ======  ========  =====  =====  =====  =====  =====
same leaf net                         943     1,046     16.2   0      0      14     940
other leaf, same clock gate           144     171       17.7   0      0      57     143
other leaf, both ungated from clk     951     1,095     18.1   16     71     353    947
different gates, or gated and not     4,283   9,174     28.9   1,351  3,126  3,895  4,276
scan-in port                          7       42        76.1   7      7      7      7
====================================  ======  ========  =====  =====  =====  =====  =====

On one leaf, or under one gate, no scan input would miss 0 or 8 ps without
its buffers. Since the slack already counts the 8 ps of uncertainty, those
1,217 buffers serve the repair's 25 ps margin alone. The buffers that hold
itself needs sit where a chain crosses from one gate's branch to another's,
and there 1,351 scan inputs would fail outright without them.

The repair's view against sign-off
----------------------------------

Hold repair runs twice in the flow, both times with ``repair_timing
-setup_margin 0 -hold_margin 25`` at the SS and FF libraries (``CORNERS``),
the 5 % derates and 8 ps hold uncertainty of ``constraints/func.sdc``, and
``scan_en`` free (``SCAN_ENABLE_FREE``). After the tree, ``flow/post_cts.tcl``
reads the SDC again and repairs on placement parasitics from the platform's
layer values, with clock wires estimated on M5 (``SKIP_CTS_REPAIR_TIMING``
turns the stock repair off). After global route, the stock step repairs on
``4_cts.sdc`` with global route parasitics from the same layer values. Both
logs name no hold cell::

   [INFO RSZ-0046] Found 7242 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1097 hold buffers.
   ...
   [INFO RSZ-0046] Found 636 endpoints with hold violations.
       final |       0 |     167 |            0 |    +0.3% |  25.007 |   0.000 | u_mac_array.column_sum[1][35]$_DFF_P_/SI

Neither database before a repair was saved. ``CTS_SNAPSHOTS`` is off, so
``4_1_cts.odb`` (the same bytes as ``4_cts.odb``) is the layout after the
repair and its detailed placement, and ``5_1_grt.odb`` follows the repair,
the detailed placement and the incremental route. The nearest figures are
the repair's view measured again on the saved database, and the slack
before the repair, estimated as above by taking out that stage's buffers
(after global route, only the 668 buffers that it added):

============  ======  ======  ======  ======  =======  ========  ======  ======  =======  =======
Stage         Margin  Log,    Log,    Log,    Log,     Hold      View,   View,   Before,  Before,
                      under   first   last    buffers  cells in  worst   under   under    worst
                      margin                           database          margin  margin
============  ======  ======  ======  ======  =======  ========  ======  ======  =======  =======
Clock tree    25      7,242   -82.4   +2.8    1,097    11,993    +3.0    237     7,556    -57.5
Global route  25      636     +2.7    +25.0   167      668       +24.6   4       642      -0.7
============  ======  ======  ======  ======  =======  ========  ======  ======  =======  =======

The view after the tree gives the +3.0 ps that ``post_cts.tcl`` printed
(``worst slack min 3.02``). After global route it gives +24.6 ps against
the log's +25.007 ps, which came before the detailed placement and the
incremental route that followed. The estimate before the repair agrees
with the log after global route (642 against 636 endpoints) but not after
the tree (7,556 against 7,242, and -57.5 against -82.4 ps). The setup
repair that ran first in the same command (475 cells resized), the
legalization after it and the estimate's own limits all lie between the
two, and the difference was not traced further. As run 22 found, the logs
count fewer hold buffers than the databases hold.

For the endpoints behind each stage's buffers, the slack that the stage's
view gives against sign-off's (func_FF), with the gap as the view's slack
less sign-off's:

============  ==========  =====  ======  ========  =====  ======  =====  ====  =========  =========
Stage         Class       Count  View,   Sign-off  Gap    Gap     Gap    Gap   Sign-off   View
                                 worst   worst     mean   median  95 %   max   under 25   under 25
============  ==========  =====  ======  ========  =====  ======  =====  ====  =========  =========
Clock tree    Scan input  6,195  3.0     17.6      -0.6   0.1     3.7    16.2  282        168
Clock tree    Flop D      2,453  24.6    19.0      0.5    0.2     10.4   35.9  42         1
Clock tree    SRAM        753    20.8    18.5      -0.5   0.3     7.6    21.2  62         52
Clock tree    All         9,401  3.0     17.6      -0.3   0.1     5.9    35.9  386        221
Global route  Scan input  577    24.7    19.5      0.3    0.4     4.6    8.7   22         3
Global route  Flop D      791    24.6    19.1      1.3    1.4     7.5    39.4  6          1
Global route  SRAM        75     26.7    23.4      0.1    0.3     6.6     7.6  2          0
Global route  All         1,443  24.6    19.1      0.9    0.8     6.5    39.4  30         4
============  ==========  =====  ======  ========  =====  ======  =====  ====  =========  =========

The view after the tree still left 221 of these endpoints under the
margin, and the second repair, on its own estimate, found 636 endpoints
under it, so only the view after global route can be set against
sign-off. Over sign-off's 19,119 endpoints
the worst slack is +24.6 ps in that view and +17.6 ps at sign-off, a gap
of 7.0 ps on this layout. It splits as follows (mean ps over the
endpoints):

======================  ======  ======  =====  ===========  =====  ===========
Endpoints               Count   Layout  Wires  Constraints  Total  Total, 95 %
======================  ======  ======  =====  ===========  =====  ===========
All                     19,119  0.0     1.3    0.0          1.3    5.8
Under 25 at sign-off    526     0.0     3.8    0.0          3.8    8.2
======================  ======  ======  =====  ===========  =====  ===========

The layout step (``5_1_grt.odb`` to ``6_final.odb`` with the same
estimate) and the constraints step (the flow's SDC, stock Liberty and
``scan_en`` free to sign-off's reading, with the same SPEF) move nothing.
The whole gap lies in the wires, between the global route estimate and
the extraction. By term of the check:

======================  ======  ====  =======  ====  =====  =====
Endpoints               Launch  Data  Capture  CRPR  Check  Total
======================  ======  ====  =======  ====  =====  =====
All                     19.9    2.1   -21.9    1.4   -0.2   1.3
Under 25 at sign-off    20.3    2.5   -20.1    1.2   0.0    3.8
======================  ======  ====  =======  ====  =====  =====

Each term is signed by what it does to the estimate's slack against the
extraction's. The estimate puts both clock arrivals about 20 ps later at FF
than the extraction does, and the two nearly cancel. The worst endpoints
at sign-off, with each view's slack in ps::

   Sign-off Class           Flow    Final    Final    Wires   Launch  Endpoint
                             grt      grt     SPEF     data - capture
       17.6 scan_in         27.0     27.0     17.6     +6.2     +3.3  u_mac_array.weight_lower[0][39]$_DFF_P_/SI
       17.8 sram            30.2     30.2     17.8    +13.8     -1.4  u_window.u_fmap0.u_macro/addr_in[6]
       18.4 sram            28.1     28.1     18.4     +6.5     +1.7  u_nms.u_lb_heat.u_macro/wdata_in[22]

Cause of the gap
----------------

The gap between the flow's hold and sign-off's is the parasitics, the
global route estimate against the extraction. The corners, the derates and
the uncertainty are the same in both readings: the flow times FF with the
same libraries, its SDC carries the same 5 % and 10 % derates and 8 ps of
uncertainty, and the constraints step is zero. On average the estimate is
1.3 ps optimistic, but repair leaves many endpoints just above its margin,
and sign-off's worst is then the one whose estimate erred most. The gap
between the two worst figures therefore follows the upper tail of the
error (5.8 ps at the 95th percentile, 9.4 ps at sign-off's worst endpoint),
not its mean. For the 526 endpoints under 25 ps at sign-off, 2.5 ps of the
3.8 ps lies in the data path, where the estimate gives the wires more delay
than the extraction, and 1.4 ps in the clock tree's estimate (launch less
capture, with the larger pessimism credit that its longer common branches
earn). The data term also holds the launch flop's clock-to-output delay,
which follows the estimated clock slew, and that part was not separated.

The 14 ps of ``flow/config.mk`` was read on run 11's layout, which was not
kept, so it could not be split this way. This layout gives 7.0 ps for the
same comparison.

Cells that hold repair may use
------------------------------

The platform's ``config.mk`` sets ``DONT_USE_CELLS`` to ``*x1p*_ASAP7*
*xp*_ASAP7*`` and adds ``SDF* ICG*``. ``flow/config.mk`` sets none, and the
Makefile gives every stage from floorplan to finish its own list on make's
command line, because the platform overwrites the variable. The tables
script matched the library's hold cells against that list::

   don't use, ./Makefile: *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
   HB1xp67_ASAP7_75t_R    excluded by *xp*_ASAP7*
   HB4xp67_ASAP7_75t_R    excluded by *xp*_ASAP7*
   BUFx2_ASAP7_75t_R      allowed

All four ``HB`` delay cells fall under ``*xp*_ASAP7*``, so hold repair
builds its delay from the buffers that remain. The resizer's source ranks
them by delay for area, which was read and not measured, and the repair
took the smallest RVT buffer. After the tree the database held 11,992
``BUFx2_ASAP7_75t_R`` hold buffers and one ``BUFx8_ASAP7_75t_R``, and the
hold repair's table in the log shows one resize. The final layout holds
12,657 ``BUFx2_ASAP7_75t_R``, the ``BUFx8`` and two ``BUFx2_ASAP7_75t_SL``,
which were RVT after the tree and were swapped by the repair after global
route (``hold20147`` and ``hold23872``). A hold chain is therefore built of
``BUFx2`` cells at 10.7 to 33.2 ps each at FF.

Failed on a bad input
---------------------

The target was run once against a results folder that held the databases
and SDC files but no SPEF. The first view failed and make stopped::

   measure-hold: view func_FF
   measure hold: FAIL, no .../results/6_final.spef
   make: *** [scripts/own_checks.mk:104: measure-hold-func_FF] Error 1

The tables script fails in the same way on a missing view, sign-off record,
log or repair table.

Not measured
------------

The TT corner was not measured. The databases before each repair were not
saved, so the repair's own starting figures are estimates, and the one
after the tree does not match its log. The without-buffer slack leaves out
the load, slew and wire changes listed above. Whether the ``HB`` cells
would beat ``BUFx2`` on delay for area, were they allowed, was not checked.
The flow's views also time the ``SE`` pins of 9,011 flops and 66 clock
gates, which sign-off holds constant, and six hold buffers lie on paths to
them alone. These endpoints are left out of the tables, which keep to
sign-off's.
