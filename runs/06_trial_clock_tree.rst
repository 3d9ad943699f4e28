06: detailed placement and the clock tree
=========================================

This run was a trial on a working copy: its netlist was synthesized before
the last edits of the compute core were committed (commit 5a431ae) and with
ABC's default script (before commit 27a4bc7), so it cannot be rebuilt from
the repository. It is kept for the failures it found. Run 10 repeats the
clock tree and global route on committed inputs.

Detailed placement (``make redo-detail-place``) legalized the globally placed
database with 9 repair buffers and no placement fault. The tree step
(``make redo-cts``) then ran three times before it gave a usable database.

Clock script
------------

``flow/clock_tree.tcl`` estimates clock wires on M5 (``set_wire_rc -clock
-layer M5``) and takes the 18 SRAM clock pins off ``clk`` before
``clock_tree_synthesis``. The tree uses ``BUFx12_ASAP7_75t_L`` only. The
builder still splits ``clk`` into a tree for the 66 clock gates, which it
treats as macros, and one for the 2,628 free registers::

   [INFO CTS-0011]  Clock net "clk" for macros has 66 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2628 sinks.
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0010]  Clock net "ring_clk" has 852 sinks.

``flow/post_cts.tcl`` then hangs the SRAMs on the register tree. The first
attempt put each SRAM clock pin straight on the nearest leaf net whose driver
arrived 40 ps before the registers around the macro. The pins came out late
instead (366 to 474 ps against about 365 ps for the registers), because the
leaf wire and its load sit between the driver and the pin. The second attempt
gives each SRAM a ``BUFx4_ASAP7_75t_L`` of its own beside its clock pins, fed
from the tree net whose sinks arrive about 95 ps before the registers around
the macro, tries the three best nets and keeps the closest measured arrival.
Only four of the eleven macros came within 20 ps of the 40 ps lead.

Repair after the tree
---------------------

The SDC is read again with ``::clock_tree_built`` set, so port delays count
from the registers' mean arrival, and ``repair_timing`` runs at both corners
with a 15 ps hold margin. The shift paths (``scan_en`` left free in the flow)
take most of the hold buffers::

   worst slack max -50.82
   worst slack min -85.94
   [INFO RSZ-0046] Found 3894 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6479 hold buffers.
   worst slack max 1.83
   worst slack min 9.91

Figures
-------

``make clock-report`` (``scripts/clock_report.tcl`` on ``4_cts.odb``,
placement parasitics, clock wires on M5):

==========  =========  ==========  ===========  ==================  ==================
Clock       Corner     Mean (ps)   Range (ps)   Port-register skew  Port registers off
                                                (ps)                the mean (ps)
==========  =========  ==========  ===========  ==================  ==================
clk         SS         353.9       317 to 398   18.3                42.3
clk         TT         258.3       231 to 292   16.9                32.8
clk         FF         205.0       182 to 233   15.9                27.3
ring_clk    SS         197.9       196 to 200   4.7                 2.4
ring_clk    TT         138.9       137 to 141   3.5                 1.8
ring_clk    FF         106.4       105 to 108   3.1                 1.6
==========  =========  ==========  ===========  ==================  ==================

SRAM clock pins against the mean register arrival at SS: ``u_wbank0`` -20 ps,
``u_fmap0`` -19 ps, ``u_fmap1`` -17 ps, ``u_wbank1`` +6 ps, ``u_lb_grid1`` to
``3`` +6 to +10 ps, ``u_lb_heat``, ``u_lb_quarter`` and ``u_lb_grid0`` +23 to
+25 ps, ``u_lb_half`` +61 ps.

===========================  ================  ===============
Figure                       Placed (3_place)  Tree (4_cts)
===========================  ================  ===============
Setup WNS, both corners      +39 ps (ideal)    +1.8 ps
Hold WNS, both corners       not timed         +9.9 ps
Standard cells               49,196            57,425
Cell area (um2)              7,243             8,029
Utilization, cells and       51.9 %            55.0 %
macros over the core
SLVT share                   11.3 %            10.1 %
===========================  ================  ===============

What is left
------------

The insertion at SS is 354 ps against the specification's 300 ps, and seven
SRAMs are clocked late rather than 40 ps early, ``u_lb_half`` by 61 ps. The
SRAM clock buffers should be fed from nets chosen by measured arrival at each
tree level, not from an estimate. The 6,479 hold buffers, mostly on scan
paths, cost 3.5 % of area.
