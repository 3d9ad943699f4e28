22: power, cells and setup slack of the release layout
======================================================

Run 22 makes no layout. It measures run 20's base layout (commit de467c9,
the release 1.0 build that sign-off passed) with three scripts of its own,
which ``make measure`` runs into ``build/measure/``. You point the make
variables at a kept build when the checkout holds none::

   make measure MEASURE_RESULTS=$RUN20/flow/results/asap7/guillemot_rpe/base \
      MEASURE_LOGS=$RUN20/flow/logs/asap7/guillemot_rpe/base \
      MEASURE_ACTIVITY=$RUN20/signoff/full/activity/activity.tcl \
      MEASURE_MACRO_LIB=$RUN20/macro_lib

``$RUN20`` is run 20's ``build/`` folder. Each variable defaults to the
checkout's own ``build/``. The three scripts take about four minutes in all,
on one thread each. These are figures, not targets.

Power
-----

``scripts/measure_power.tcl`` reads the final database and its SPEF with
the SS libraries of all three threshold flavours, the functional SDC with
propagated clocks, and the macro views without power groups that sign-off
also reads (``make macro-views``). Every pin takes the toggle density and
duty of the workload run that sign-off's activity step wrote. Each macro is
then counted at the specification's figure (4, 3, 2.5 and 1.5 mW, 26.5 mW for
the eleven), which the script holds in a table, because the placeholder
views' own power would count the macros a second time.

The timer books the internal power of a register's clock pin to the
register. The script reads the registers again with their clock pins at zero
activity and moves the difference to the clock tree.

===================================  ======  ========  =========  =======  ======
Group (mW)                           Cells   Internal  Switching  Leakage  Total
===================================  ======  ========  =========  =======  ======
Clock buffers, dummy loads, gates    1,795   1.783     1.718      0.079    3.580
Register clock pins                  9,011   0.503     0          0        0.503
Sequential, without clock pins       9,011   3.155     0.211      0.075    3.441
Combinational                        51,985  1.589     2.022      0.170    3.781
Macros, the specification's figure   11                                    26.500
Total                                        7.031     3.950      0.324    37.805
===================================  ======  ========  =========  =======  ======

The clock tree draws 4.08 mW, 36 % of the 11.3 mW of the standard cells.
Its switching figure holds the clock wires and every clock pin's
capacitance, the macros' included, since the timer charges a net to its
driver. The macros' own clock power lies inside the specification's figure
and cannot be separated. The 12,660 hold buffers draw 0.30 mW of the
combinational figure.

==========  ======  ==========  ===================  ============
Flavour     Cells   Share       Power (mW)           Share of the
                                                     cells' power
==========  ======  ==========  ===================  ============
RVT         56,193  89.5 %      6.081                53.8 %
LVT         5,363   8.5 %       4.659                41.2 %
SLVT        1,235   2.0 %       0.565                5.0 %
==========  ======  ==========  ===================  ============

The LVT share of power is high because the clock tree's buffers are LVT:
3.432 mW of the LVT cells' 4.659 mW is drawn in the clock tree. Sign-off
gave 37.848 mW. The groups as the timer forms them agree with
it: clock 3.580 mW in both, sequential 3.944 against 3.946 mW, combinational
3.781 against 3.794 mW, macros 26.500 against 26.528 mW. The 0.028 mW of the
macros is the switching of the nets that they drive. Sign-off's run-time
copies of the macro views give the read arc as combinational, so that the
read data nets take their workload activity, while the views that ``make
macro-views`` writes keep it edge-triggered, and with them the timer gives
those nets no switching power. The remaining 0.015 mW lies in the
registers' and gates' internal power. Sign-off's power session reads no
mode SDC, only the ports' loads and drivers, and this gap was not traced
further.

Cells by origin
---------------

``scripts/measure_cells.tcl`` reads the database of every stage from
``1_synth`` to ``6_final``, follows each instance by name and master, and
names the origin of every added cell by the name that the tool gave it
(``hold``, ``place``, ``clkbuf``, ``input``) and the stage where it appeared.
Synthesis gave 46,432 cells and 11 macros. Tap, filler and decap cells are
counted apart and, as in sign-off's 62,791, left out:

==========================================  ========
Origin                                      Cells
==========================================  ========
synthesized                                 46,432
synthesized, removed by the flow            -2,863
tie cells (floorplan)                       484
port buffers (placement)                    188
design repair (global placement)            4,122
design repair (placement, resized stage)    1
timing repair after the clock tree          11
timing repair after global route            27
clock tree buffers                          1,081
clock tree dummy loads                      648
hold buffers after the clock tree           11,992
hold buffers after global route             668
final layout                                62,791
==========================================  ========

The layout also holds 3,559 tap cells, 37,117 fillers and 43,171 decaps.
Of the 2,863 synthesized cells that were removed, 2,861 are the buffers that
the resizer takes out before global placement, and 2 went at the floorplan.
The floorplan swapped 9,011 flops for scan flops. Apart from those swaps,
1,264 of the synthesized cells that remain were resized later. Counting each
cell of the final layout once for every stage that resized it, the
floorplan's setup repair resized 77, design repair in global placement 451,
the detailed placement repair 145, the repair after the tree 434 and the
repair after global route 500. The logs give most of the last two as
threshold swaps (439 and 481).

Hold buffers are the largest group: 12,660 cells, all but three of them
BUFx2 (RVT), in chains of one to five. 11,319 of them end on a scan input (``SI``), because
the flow repairs hold with ``scan_en`` free, and the shift paths from a flop's
output to the next flop's ``SI`` carry almost no delay. Of the rest, 803
end on gate inputs, 346 on SRAM inputs and 184 on flop ``D`` pins. By the
unit of the cell that drives each chain, 8,176 sit in the MAC array, 1,615
in suppression and 1,057 in the pyramid. By place, the feature
bank region holds 4,429 and the grid buffer region 3,792.

Note that the flow's own logs undercount both groups. ``RSZ-0032`` reports
1,097 hold buffers after the tree and 167 after global route, where the
databases gain 11,993 and 668 cells named ``hold``. The run 13 record
repeats the log's 1,097. In global placement the two ``RSZ-0038`` lines give
1,553 buffers, but the second timing-driven pass rebuilt the buffer trees
(``GPL-0109``: 4,161 cells created, 5,716 deleted), and 4,134 ``place`` cells
remain after it. The databases are what the layout holds.

The 4,122 design repair buffers sit mostly in the array region (2,355) and
on nets that synthesis left unnamed (2,136). The most buffered net is
``scan_en`` with 197 buffers, and the next nine (``_27185_`` with 37 and
down to 14) are unnamed gate outputs. By the unit of the driving cell, 1,183
are in the MAC array.

Setup slack
-----------

``scripts/measure_slack.tcl`` times the final layout at SS with its SPEF,
the stock libraries and macro views, ``constraints/func.sdc`` with
``scan_en`` held at 0 (so 5 % OCV, 10 % on the macros, and 30 ps and 300 ps
of setup uncertainty), propagated clocks, and recovery and gated-clock
checks on. It takes the worst slack of each of the 19,143 setup endpoints,
half of sign-off's 38,286 timed endpoints, which counts setup and hold. A
unit is named by the first level of the instance name. Eight endpoints sit
on flops that synthesis left unnamed.

==============  =========  ======  ======  =======  =======  =======
Unit            Endpoints  <25 ps  <50 ps  <100 ps  <150 ps  <200 ps
==============  =========  ======  ======  =======  =======  =======
MAC array       9,559      33      533     1,173    1,492    1,824
Pyramid         1,770      3       6       10       15       19
Suppression     3,580      0       1       63       147      482
Requantizer     636        0       2       10       17       41
Sequencer       248        0       1       11       24       46
Window          1,337      0       0       0        0        1
Unnamed flops   8          0       0       2        2        4
Others          2,005      0       0       0        0        0
All             19,143     36      543     1,269    1,697    2,417
==============  =========  ======  ======  =======  =======  =======

"Others" are the heatmap, ring node, registers, crossings and the 109
output ports. The 9,011 scan inputs are timed too, but none is under 200 ps.
The worst slack is +15.4 ps at ``u_mac_array.product[3][47]``, the same as
sign-off's +15.362 ps to the last digit. The ten worst paths, each a distinct
start and end point:

=====  ==========  ==========  =================================================================
Slack  From        To          Start, end
(ps)
=====  ==========  ==========  =================================================================
15.4   MAC array   MAC array   ``operand[3][4]``, ``product[3][47]``
17.0   MAC array   MAC array   ``operand[2][1]``, ``product[2][78]``
18.5   MAC array   MAC array   ``weight_lower[1][20]``, ``product[1][46]``
20.7   MAC array   MAC array   ``weight_lower[0][51]``, ``product[0][110]``
20.7   MAC array   MAC array   ``operand[3][2]``, ``product[3][62]``
20.7   MAC array   MAC array   ``operand[3][3]``, ``product[3][30]``
21.3   MAC array   MAC array   ``column_sum[0][60]``, ``result_data[93]``
21.7   Registers   Pyramid     ``u_registers.cfg_width_units[1]``, ``u_pyramid.row[6]``
21.8   MAC array   MAC array   ``column_sum[1][37]``, ``g_position[15].entry[167]``
22.1   MAC array   MAC array   ``column_sum[1][37]``, ``g_position[9].entry[167]``
=====  ==========  ==========  =================================================================

Names without a unit prefix are in ``u_mac_array``. The 21.7 ps path is a
crossing, timed against its 1.0 ns ``set_max_delay``. Grouped by register bus
rather than by bit, the ten worst are the multiplier (operand and both
weight halves into ``product``, +15.4, +18.5 and +26.0 ps), the column adder
into ``result_data`` and the accumulator entries (+21.3 and +21.8 ps), the
product into ``column_sum`` (+27.6 ps), the configuration crossings into the
pyramid's row counter (+21.7 and +47.2 ps), ``layer_shift`` into the
requantizer (+31.4 ps) and the sequencer's layer into its row counter
(+36.7 ps). None of them starts or ends at an SRAM macro, so none rests on
the typical-only views. The script marks such paths with ``E``.

Not measured
------------

The macros' power is the specification's figure, not a measurement, and
the SRAM paths' slack rests on typical-only views, so both are estimates.
Run 13 gives the placeholder views' own macro power as a margin figure. Hold,
the shift mode and the TT and FF corners were not measured here. The split
of the register clock pins rests on one second reading with those pins
quiet, and the clock power of the macros cannot be split from their
figure. The cause of the log's low hold buffer count inside the resizer was
not traced.
