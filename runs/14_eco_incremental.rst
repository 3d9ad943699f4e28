14: the rounding ECO on run 13's layout, incremental detailed route
===================================================================

Commit 96745ca, ``make eco-layout`` on the build of run 13 (the signed-off
base layout of commit 25edf29; no file that the flow reads changed in
between), 12 threads. The run stopped in detailed routing and left no ECO
layout. It decided how the ECO stage routes.

Synthesis and patch
-------------------

The patched RTL synthesized to 46,631 cells, against 46,443 for the base
RTL with the same settings. 171 of 19,771 register and output endpoints
differ between the two netlists, all of them the accumulator operands of
the array, ``u_registers.cfg_round`` and ``u_ring_node.ring_out_data[31]``.
``eco/eco_layout.tcl`` copied their fan-in cones into the layout, adding 260
cells and removing 1, and proved all 171 changed endpoints equal to the
patched netlist, once after the copy and once after repair (Yosys ``equiv``
on each endpoint's cone, ``eco_proof.log`` and ``eco_proof_repaired.log``).
The new cells went into the array region (x from 40 to 140 um) and along the
path to the registers at the east end. The new flop ``u_registers.cfg_round``
joined scan chain 7 between ``u_registers.cfg_relu[7]`` and
``u_registers.cfg_shift[6]``, on the existing ``ring_clk`` leaf net
``clknet_leaf_64_ring_clk``.

Timing at the 171 changed endpoints, estimated from global routing at SS:

==========================  ============  ===========
Point                       Setup (ps)    Hold (ps)
==========================  ============  ===========
after the copy              -613.6        +63.4
after repair of new cells   -0.64         +63.4
==========================  ============  ===========

Repair could only size the new cells and buffer their nets (every other
cell and net was held): 3 cells sized and 6 buffers for slew, then 57 cells
resized for setup (50 threshold swaps, 7 upsized). Its own last figure was
+0.28 ps; the report after the incremental global route gave -0.64 ps at
``u_mac_array.accumulator_operand[1][11]``. The worst hold of the whole
design in this estimate, -27.1 ps at ``u_window.u_lb_grid3.u_macro/raddr_in[2]``,
is a base path that the ECO does not touch; run 13's sign-off, on the
extracted layout, gave the base +17.6 ps of hold.

Detailed route
--------------

The stage kept the wires of every net that the ECO had not touched and
left the router to route only the 467 nets without wires. The router's first
passes run in its incremental mode, which skips nets that already have
wires:

=====  ==========  ========
Pass   Markers     Time
=====  ==========  ========
0      3,719       24 min
1      763         24 min
2      stopped     1.4 min
=====  ==========  ========

Pass 2 stopped with::

   [ERROR DRT-1231] Pin u_nms.gen_entry\[21\].value\[29\]$_DFF_P_/SI does not have access point

That pin's net is a scan net that the ECO did not touch, and no new or
resized cell lies within the 30 x 10 um box around the flop. Pin access alone
on the same database, in a session of its own, gave every standard-cell pin
a preferred access point, so the router lost this one inside the
incremental passes. Each pass took as long as a full pass over the die
(24 min on 12 threads, 26.6 GB at the peak), because each worker loads all
the kept wires of its region.

An earlier attempt in the previous working session, on the same base
layout and 6 threads, had all nets' guides in place, went through the same
incremental passes (3,542 markers after pass 0 in 54 min) and was stopped
with the session.

Result
------

``eco/eco_route.tcl`` now removes the wires of every signal and clock net
and routes the whole layout again from its global-route guides, with every
cell where it stands. The nets that the ECO changed have the guides of the
incremental global route and the others those of the base's global route.
That costs a full detailed route, as long as the base's, and changes the
wiring of untouched nets, but not their placement. Run 15 uses it.
