32 to 38: hold recovery judged at the tree and global route
===========================================================

Release 1.1's base layout holds 12,660 hold buffers, all ``BUFx2``, on
10,162 endpoints (run 28). Runs 32 to 36 took the three causes that run 28
found one at a time, each judged after the tree and after global route.
None of them was routed in detail. Runs 33 to 36 are trials: each ran the
flow's stages from a saved database of an earlier run, in a copy of the
working tree with the flow files as the commit named in the table, on 12
threads. Runs 37 and 38 changed where the SRAM clock buffers may hang, after
run 36's tree was found to miss the port-register skew target. The layout
of run 39 is the one that ``make`` builds.

=====  ============================  =======================================
Run    Start                         Changes against release 1.1's flow
=====  ============================  =======================================
32     run 20's final layout         none, clock report extended (measured)
33     run 20's ``3_place.odb``      hold repair on its own call with the
                                     ``HB`` cells, margin 15 ps
34     run 20's ``2_floorplan.odb``  as 33, and chains stitched by
                                     clock-gate group
35     run 34's ``3_place.odb``      as 34, and the SRAM lead aimed at 45 ps
                                     at FF
36     run 34's ``3_place.odb``      as 35, margin 18 ps (commit 91b0ff4)
37     run 34's ``3_place.odb``      as 36, SRAM buffers on register leaf
                                     nets only (tree only)
38     run 34's ``3_place.odb``      as 36, SRAM buffers on nets that drive
                                     registers or clock gates (tree only,
                                     commit a43d8b7)
=====  ============================  =======================================

32: SRAM clock lead on the release layout
-----------------------------------------

The clock report now gives each SRAM clock pin's arrival at FF and SS, the
mean arrival of the ``clk`` registers that launch its inputs, the lead at
both corners, the inputs' worst setup at SS and hold at FF, the hold at FF
with the hold buffers' cell delays taken out (run 28's method), and the hold
buffers in its inputs' fan-in. It reads the SPEF once for each corner.
Reading it once for all corners, as it did before, put the FF and TT figures
up to 6 ps away from sign-off's (FF insertion 180.0 ps against 186.4 ps).
On run 20's layout, read as sign-off reads it (ps):

===============  =======  =======  ===============  ========  ========
Macro            Lead FF  Lead SS  Hold FF without  Setup SS  Lead FF
                                   hold buffers     (inputs)  for +13
===============  =======  =======  ===============  ========  ========
``u_fmap0``      5.6      -1.4     -26.1            598.7     44.7
``u_fmap1``      22.1     21.4     14.1             505.5     21.0
``u_wbank0``     41.1     48.0     57.9             227.6     none
``u_wbank1``     23.5     26.5     54.6             248.9     none
``u_lb_heat``    18.9     16.8     -10.5            671.2     42.4
===============  =======  =======  ===============  ========  ========

The last column is the lead at FF that leaves +13 ps at every input with no
delay cell in front of it. Setup at SS allows hundreds of ps, and the read
paths' hold at FF (150 to 171 ps) is far above the need, so the lead is
limited only by a tree net in reach. The release's 40 ps aim at SS gave 5.6
to 41.1 ps at FF, because the SRAM's own buffer scales less than the tree
(lead at FF about 0.60 times the lead at SS plus 8.6 ps, up to 5.3 ps off).
Sign-off checks the macros' hold at 50 ps: the 10 % derate of the
typical-only views acts on their cell delays, not on their checks. The new
target is 45 ps at FF, aimed at FF (specification, Clock tree).

The report was seen to fail on a copy of the layout with
``u_window.u_fmap0.u_macro/clk`` disconnected::

   clock report: FAIL, u_window.u_fmap0.u_macro/clk has no arrival at FF, arrival at SS, setup slack, hold slack
   clock report: FAIL, 1 SRAM clock pins without their figures

33: hold repair alone
---------------------

``flow/post_cts.tcl`` and the new ``flow/global_route_repair.tcl`` repair
design, then setup, then hold on a call of its own, which alone may use
``HB1xp67`` to ``HB4xp67`` (``flow/repair_hold.tcl``). The resizer takes
the buffer with the most delay for its area, and chose ``HB4xp67`` every
time::

   [INFO RSZ-0046] Found 4461 endpoints with hold violations.
   ...
   [INFO RSZ-0046] Found 168 endpoints with hold violations.

After global route the layout held 4,395 ``HB4xp67`` hold buffers against
12,660 ``BUFx2``, but 3,790 of them served scan inputs, and 3,692 scan
inputs behind them had their previous flop under another clock gate. The
stitch was the next cause to remove.

34: scan chains by clock-gate group
-----------------------------------

``flow/scan_stitch.tcl`` now visits the clock-gate groups from west to east
and each group's flops along a serpentine (specification, Scan chains)::

   scan: clk has 66 clock-gate groups and 14 ungated regions of about 192 flops
   scan: chain 6 has 1166 flops in 29 groups with 28 hops between groups, ...
   scan: 83 hops between groups in 8 chains

The floorplan check derives a bound of hops for each chain and each clock
from the placed database. On a placement with the new stitch it passed,
and on run 20's ``3_3_place_gp.odb`` it failed as it must::

   FAIL scan: chain 0 has 543 hops between clock-gate groups (bound 39)
   FAIL scan: chain 6 has 801 hops between clock-gate groups (bound 39)
   FAIL scan: 4581 hops between clock-gate groups in the clk chains together (bound 79)

The flop-to-flop scan wiring grew from 26.0 mm to 36.2 mm at global
placement. The tree's repair found 1,004 endpoints under the margin and the
layout held 879 hold buffers after it, 987 after global route, of which 327
served scan inputs and 377 SRAM inputs.

35 and 36: SRAM lead at FF, margin
----------------------------------

``flow/post_cts.tcl`` now takes the reference from the registers in each
macro's input fan-in and aims each SRAM at 45 ps ahead of them at FF. The
east end reached it, and the west end came closer than before (run 36's
tree, placement estimate)::

   clock: u_window.u_fmap0.u_macro on clknet_leaf_4_clk through sram_clock_buffer_5, 146 ps against 197 ps for its registers at FF, a lead of 52 ps
   clock: u_nms.u_lb_heat.u_macro on delaynet_7_clk through sram_clock_buffer_2, 166 ps against 225 ps for its registers at FF, a lead of 58 ps
   clock: u_pyramid.u_lb_half.u_macro on clknet_3_2_0_clk_regs through sram_clock_buffer_3, 234 ps against 225 ps for its registers at FF, a lead of -9 ps

The hold buffers in front of SRAM inputs fell from 377 to 150 (run 35). Run
36 raised both margins from 15 to 18 ps, the largest need by endpoint class
(specification, Hold repair), for 335 more delay cells.

Before and after, at global route
---------------------------------

Hold buffers are cells named ``hold`` by the resizer, counted in the
database. By class, each buffer is counted once, for the first endpoint
whose worst path runs through it (``make measure-hold-flow_grt``). Setup
and hold are the flow's own view after its repair at global route, SS and
FF; release 1.1's setup was read the same way on run 20's ``5_1_grt.odb``.

===============================  ===========  ======  ======  ======  ======
Figure                           Release 1.1  33      34      35      36
                                 (run 20)
===============================  ===========  ======  ======  ======  ======
Hold buffers after the tree      11,993       4,232   879     687     1,010
Hold buffers after global route  12,660       4,395   987     789     1,124
 serving scan inputs                          3,790   327     345     612
 serving flop inputs                          244     255     249     291
 serving SRAM inputs                          341     377     150     162
Hold cell                        ``BUFx2``    HB4     HB4     HB4     HB4
Cells, no fill, tap or decap     62,802       54,544  51,107  50,908  51,243
Area at global route (um2)       14,439       13,965  13,620  13,600  13,634
Setup WNS, SS (ps)               -0.72        -2.14   +0.09   +0.16   -0.09
Hold WNS, FF (ps)                +24.6        +15.01  +14.96  +15.02  +18.00
Overflow                         0            0       0       0       0
===============================  ===========  ======  ======  ======  ======

A handful of the ``hold`` cells were later resized by setup repair (two
``BUFx4`` SLVT in run 35, four in run 36) and are counted with the rest.
Cells leave out fill, taps and decaps, as the release's cell target counts them
(run 22 gives 62,791 for run 20's final layout), and area leaves out fill
and decaps only.

37 and 38: clock skew
---------------------

The clock report on run 36's tree (placement estimate, which read release
1.1's tree 18.4 ps against its final 12.1 ps) failed the port-register skew::

   clock report: FAIL, clk skew at the port registers is 38.6 ps at SS, over 30 ps
   clk      SS insertion mean  369.3 min  308.9 max  429.1 ps over  8158 registers; port registers  171, skew  38.6 ps, off the mean  59.3 ps

Two causes showed in the paths. First, ten of the sixteen ``g_position``
gates' subtrees came out one buffer deeper than in release 1.1 (their sinks
span 108 to 114 um against 97 um), so the tree builder balanced the register
tree with a third delay buffer at its root (25 in all against 12), which
moved every register about 25 ps later. Second, the latest registers, the
pixel input registers at x 12 to 27 um, hung below two trunk nets that also
fed SRAM clock buffers of the west-end regfiles: ``clknet_3_2_0_clk_regs``
drove two children and ``sram_clock_buffer_3`` 50 um away (a 60.6 ps stage),
and ``clknet_1_0_1_clk_regs`` six loads spread over 65 um. Run 34, with the
old lead rule on the same placement, read 406.3 ps and 28.7 ps.

Run 37 allowed only nets that drive registers. The skew fell to 23.4 ps and
the latest register to 394.9 ps, but the SRAMs lost their lead, because the
register tree's leaves are its latest nets (28 to 51 ps late at FF). Run 38
also allowed the leaves of the gate tree, which drive clock gates and arrive
early::

   clock: u_mac_array.u_wbank0.u_macro on clknet_leaf_7_clk through sram_clock_buffer_0, 162 ps against 215 ps for its registers at FF, a lead of 53 ps
   clock: u_window.u_lb_grid3.u_macro on clknet_leaf_3_clk through sram_clock_buffer_10, 184 ps against 227 ps for its registers at FF, a lead of 43 ps
   clock: u_pyramid.u_lb_half.u_macro on clknet_leaf_33_clk_regs through sram_clock_buffer_3, 275 ps against 225 ps for its registers at FF, a lead of -51 ps
   clk      SS insertion mean  364.8 min  308.9 max  394.9 ps over  8158 registers; port registers  171, skew  23.4 ps, off the mean  30.0 ps

After the tree's repair, run 37 held 1,731 hold buffers (51,850 cells) and
run 38 1,050 (51,171 cells), against run 36's 1,010. The east SRAMs kept leads of 48 to 53 ps (``u_fmap1`` 19 ps), three grid
buffers gained 36 to 43 ps, and ``u_lb_half`` found no early leaf within
80 um and lags by 51 ps, so its inputs take more delay cells. The deeper
gate subtrees were left as they are, and the insertion is reported, not
met: 364.8 ps on average at SS in this estimate against about 300 ps.

Run 38's rule went into commit a43d8b7, from which run 39 builds the base.

Not checked
-----------

The trials were not routed in detail or extracted, so the flow's hold
against sign-off's could not be compared on them. The classes by first
endpoint leave out 17 to 58 buffers per run whose paths the script did not
trace. TT was not measured.
