08: detailed route stopped, layout finished from the global route
=================================================================

This run was a trial on a working copy: its netlist was synthesized before
the last edits of the compute core were committed (commit 5a431ae) and with
ABC's default script (before commit 27a4bc7), so it cannot be rebuilt from
the repository. It is kept for the failures it found. Run 10 repeats the
clock tree and global route on committed inputs.

Detailed routing (``make redo-detail-route``, eight threads, at most 20
passes) completed pin access in 7 minutes and then stopped halfway through
its first pass, after 22 minutes and 18 GB::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
   [ERROR DRT-0255] Maze Route cannot find path of net sram_clock_7 in worker of routeBox ( 47880 59850 ) ( 51870 63840 ).
       Completing 30% with 4901 violations.
   [ERROR DRT-0255] Maze Route cannot find path of net u_window.u_lb_grid0.rd_data\[0\] in worker of routeBox ( 71820 59850 ) ( 75810 63840 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_window.u_lb_grid1.rd_data\[13\] in worker of routeBox ( 103740 59850 ) ( 107730 63840 ).
       Completing 50% with 4901 violations.
   Error: detail_route.tcl, 54 DRT-0255

Every failing worker lies in the band from y = 59.85 to 63.84 um under
``u_lb_grid0`` and ``u_lb_grid1``, the fakeregfiles on their side at the
north edge, and every unreached pin is one of theirs (``wclk``,
``waddr_in[0]``, ``wdata_in``, ``rdata_out``). Two of the nets are the SRAM
clock nets added in ``06_trial_clock_tree.rst``, whose buffers are legalized right in front of those
pin edges. Global route had no overflow there, and the 4 um band in front of
each of those pin edges holds only 18 and 22 cells (2 % of its area), so the
cause is neither congestion nor crowding. No worker failed at the south
fakeregfiles, turned the other way (R270). The cause was not found; a
``detailed_route_debug`` run on one of the failing worker boxes is the next
step.

To have a complete database for sign-off, the layout was finished from the
global route (``SKIP_DETAILED_ROUTE=1`` for the route and report steps, then
``do-gds``). ``6_final.odb`` and ``6_final.gds`` therefore hold placed cells,
fill cells and the power grid, but no signal wires.

==========================  ======================================
Figure                      Value
==========================  ======================================
Detailed route              stopped in pass 0 at 50 %, DRT-0255
Router violations at stop   4,901
Nets left unrouted by plan  809 (run 07, turned fakerams)
Standard cells              57,924 (without fill and taps)
Cell area                   8,066 um2
Utilization                 55.2 % (cells and macros over the core)
SLVT share                  10.0 %
==========================  ======================================

What failed or went unchecked
-----------------------------

Every timing check of sign-off needs extracted wires, so none could run.
Setup and hold were estimated instead in OpenSTA with placement parasitics
(run 09). Router rule checks, antenna checks on wires and the DRC classes of
routed metal remain unknown until a detailed route completes.

``layout_trial_final.png`` is this final layout: placed cells, fill and the
power grid, with no signal wires.
