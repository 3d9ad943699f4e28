13: upright regfiles, the new power grid, and the closure sign-off
===================================================================

Commit 25edf29, built from a clean clone with ``make finish`` on eight
threads: synthesis to GDS in one run. Against run 11 it has the post-freeze
RTL fix (commit f295bf7), the five 64 x 64 regfiles upright, the new power
grid, a hold repair margin of 25 ps, and the die held at the frozen outline.
The commits after 25edf29 up to the sign-off change no file that the flow
reads (``git diff --stat 25edf29`` of ``flow``, ``rtl``, ``constraints``,
``sim`` and ``design.json`` is empty), so the sign-off ran on this build from
a checkout of the later commit.

The first start of this run sized the die from the new synthesis (357.75 x
71.55 um, one row less than the frozen outline). It was stopped during
global placement, ``flow/floorplan_size.tcl`` now holds the frozen outline,
and the run started again from the same synthesis.

Floorplan and pin access
------------------------

The floorplan check passed on the placed database (all eleven macros on
their planned edges and orientations, M7 straps 21.8 % of M7, 9,011 scan
flops in eight chains). Pin access alone (``make pin-access``) on the placed
database::

   #stdCellPinNoAp        = 0
   #macroNoAp             = 0
   [INFO DRT-0166] Complete pin access.

Timing through the stages
-------------------------

==============================  ===========  ==========  ========  ============
Stage                           Setup (ps)   Hold (ps)   Overflow  Hold buffers
==============================  ===========  ==========  ========  ============
placement, ideal clocks         see below    n/a         n/a       0
clock tree, after repair        -0.61        +3.0        n/a       1,097
global route, after repair      +0.054       > 25        0         167 more
==============================  ===========  ==========  ========  ============

Hold repair after the tree stopped short of the 25 ps margin (RSZ-0064) with
1,097 buffers, against 301 at run 11's 15 ps margin, and repair at global
route reached it. Global routing used 39.9 % of M2, 28.8 % of M3, 24.3 % of
M4, 4.1 % of M5, 11.1 % of M6 and 0.08 % of M7.

Detailed routing
----------------

The router converged in seven passes, 2 h 16 min on eight threads (part of
it shared with a CI run), with a peak of 23.9 GB:

=====  ==========
Pass   Markers
=====  ==========
0      14,677
1      1,607
2      879
3      19
4, 5   2
6      0
=====  ==========

The last two markers were M3 spacing between signal wires and the M3 pads of
the supply stacks (at 95.04, 35.89 um and 116.39, 39.93 um), and the
stubborn-tile pass cleared them. Where the markers of passes 0 to 3 lay was
not read. Run 11 ended with 4,807 markers after 20 passes, all in the pin
rows of the regfiles on their side.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on this build, from a checkout of
commit c8893a8, 35 minutes on eight jobs::

   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed
   figures: ... power_mw=37.848 period_ns=1 setup_slack_ns=0.015362 hold_slack_ns=0.017605 ...
   SIGNOFF PASS guillemot_rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off of this build, from commit e0f8db2, failed on two items
only. Its crossings check found the entry for the read pointer's top bit
naming ``read_bin[2]``, where the post-freeze synthesis keeps
``read_gray[2]`` instead, and the routing, LVS and IR checks found nothing
left under their four pending rows. Commit c8893a8 names the kept flop and
empties ``signoff/pending``. The own checks had not run after that failure,
because make's ``-e`` shell stopped the recipe at the failing command; the
recipe now runs them in every case.

===============================  ===================  ===================
Figure                           Run 11               Run 13
===============================  ===================  ===================
Router markers, shorts           4,808, 2             0, 0
Setup, hold (ps)                 +18.4, +1.2          +15.4, +17.6
IR drop, VDD and VSS             12.45 %, 12.47 %     0.69 %, 0.76 %
Power (mW)                       87.6                 37.8
Cells at the end                 57,621               62,791
Cell area (um2)                  8,017                8,389
Insertion at SS (ps)             334                  312
Skew at port registers (ps)      16.5                 12.1
SLVT share                       2.1 %                2.0 %
===============================  ===================  ===================

Power and IR drop
-----------------

Sign-off read the macro Liberty copies without power groups, so the 37.8 mW
holds the specification's 26.5 mW of macro power once. On run 11's routed
layout the copies left every setup and hold figure of both modes at SS, TT
and FF identical to the platform's views, to the last digit (func SS setup
0.018357 ns and FF hold 0.001201 ns with either), and took the macro power
from 76.4 to 26.5 mW.

As a margin figure, not a target, the same layout was checked with the
platform's views and their own macro power counted as well (a scratch copy
of the configuration, ``--only power,ir``): 87.7 mW, 1.20 % on VDD and 1.34 %
on VSS.

Sign-off's voltage files give one node for each instance pin on M1, so the
budget's split was read by place rather than by layer. In each 6 um column,
the rise from the lowest drop near the strap ends (within 4 um of the north
or south edge) to the highest at mid-height bounds what M9, M8 and M7 carry:

==================================  ========  ========  =========
Part                                VDD       VSS       Budget
==================================  ========  ========  =========
Worst total                         4.38 mV   4.78 mV   12.6 mV
Strap end to mid-height, largest    2.58 mV   4.50 mV   4.5 mV
Near the strap ends, that column    0.19 mV   0.13 mV
==================================  ========  ========  =========

The largest rise was at x = 18 to 24 um, under the pyramid, as the plan
expected for the west end. The worst nodes lay beside the pin edges of the
grid-buffer columns (54.6, 26.2 um on VDD, 81.7, 26.5 um on VSS). The vias,
the M5 and M6 straps and the rails together take the rest of the worst
figure, about 1.8 mV on VDD; they were not separated further.

Clock and SRAM hold
-------------------

``scripts/clock_report.tcl`` on the final layout with its SPEF::

   clk      SS insertion mean  311.7 min  285.5 max  350.8 ps over  8158 registers; port registers  129, skew  12.1 ps
   SRAM inputs 1422, 312 behind hold buffers, 334 hold buffers in all; worst hold slack 14.2 ps at u_nms.u_lb_heat.u_macro/wdata_in[22]

The SRAM clock pins arrived 31 ps ahead (``u_wbank0``) to 45 ps after
(``u_lb_half``) the mean of all registers at SS. The plan's 40 ps lead is
reached nowhere at the west end, and the specification now gives the reason
and asks for none there.

Own checks
----------

``make signoff`` ran the four-state reset check (PASS), the scan shift
through all eight chains on the final netlist (PASS), the threshold-flavour
share (SLVT 2.0 % of 62,791 cells), the clock report (PASS) and the
floorplan check (all passed, M7 straps 21.8 % of M7).

Not checked
-----------

The DRC deck ran on 58 of the die's 288 windows, as sign-off draws them. The
macro figures rest on typical-only placeholder views. Where the router's
markers lay in its first passes was not read.
