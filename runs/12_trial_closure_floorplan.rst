12: trial of the upright regfiles and the new power grid
========================================================

A working copy of commit 585839f with the new ``flow/macro_place.tcl`` and
``flow/pdn.tcl`` (as first committed in b08e6ee), started from run 11's
synthesis, so it used the frozen RTL. The repository cannot rebuild it
exactly, because the netlist predates the post-freeze RTL fix. The run went
through placement, the clock tree and global routing on eight threads, to
judge the floorplan and the grid before the full run.

Floorplan
---------

The five 64 x 64 regfiles stand upright: ``u_lb_grid0`` and ``2`` mirrored at
x = 44.0 um with their pins on the east edge, ``u_lb_grid1`` and ``3`` at
84.0 um with their pins on the west edge, and ``u_lb_heat`` mirrored at
282.0 um. The window's line-buffer logic sits in the 31.6 um between the two
columns. The floorplan check passed on the floorplan and the placed database
(M7 straps 22.6 % of M7).

Pin access alone (``scripts/pin_access.tcl``) on the placed database found no
pin without an access point::

   #stdCellPinNoAp        = 0
   #macroNoAp             = 0
   [INFO DRT-0166] Complete pin access.

Timing and routing
------------------

=====================================  ===========  ==========  ========
Stage                                  Setup (ps)   Hold (ps)   Overflow
=====================================  ===========  ==========  ========
placement, ideal clocks                +0.9         -4.0        n/a
clock tree, after repair               -1.05        -29.1       n/a
global route, after repair             +0.005       > 15        0
=====================================  ===========  ==========  ========

Global routing used 40.9 % of M2, 28.4 % of M3, 25.3 % of M4, 4.8 % of M5,
12.5 % of M6 and 0.15 % of M7, after the M7 straps took their share.

Power grid
----------

The grid was judged with OpenROAD's own power-grid analysis
(``scripts/ir_estimate.tcl``) on the placed database, with run 11's
workload instance power, the specification's macro power, and the supply fed
at both ends of all 59 M9 straps of each rail. This is a design estimate,
not sign-off:

=========================================  =========  =========
Case                                       VDD        VSS
=========================================  =========  =========
34.1 mW, specification's macro power       0.52 %     0.45 %
537.6 mW, macro power twenty times over    7.99 %     7.01 %
=========================================  =========  =========

The second case shows that the macros' current reaches the grid through
their pins. The worst cell was in the pyramid region, at mid-height.

On the first grid the M6 straps passed 0.12 to 0.77 um inside the pin edges
of the four fakerams, so the stacked vias to their supply pins put M5 pads
next to the signal pins. Commit be69903 moved the M6 straps by 1.95 um, and
none now lies within 1 um of a pin edge.

Not checked
-----------

A detailed route on six threads was stopped 40 % into its first pass, to
leave the memory to run 13, so this run gives no marker count. No sign-off
ran on it.
