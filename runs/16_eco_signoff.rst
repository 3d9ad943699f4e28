16: the rounding ECO routed in full on run 13's layout, and its sign-off
========================================================================

Commit 2ce0951, ``make redo-eco-route`` on 12 threads, from the
``eco_grt.odb`` that run 14 wrote on run 13's build (``eco/eco_layout.tcl``
did not change between the two commits), then ``make eco-signoff
SIGNOFF_FLAGS=--record`` and the ECO's views (``make revision-views
REVISION=eco``) on the result. The ECO layout is routed and clean, but it is
**not signed off**: it misses setup by 127 ps and the new flop's scan enable
breaks the slew limit.

Detailed route
--------------

Every signal and clock wire was removed and the layout routed again from its
guides, every cell in place. 1 h 39 min on 12 threads, peak 25.3 GB:

=====  ==========
Pass   Markers
=====  ==========
0      15,806
1      1,699
2      1,047
3      29
4, 5   9
6      0
=====  ==========

Changed cells, from ``eco/eco_count.tcl`` on the final layout and from
sign-off's ``frozen`` check alike: 270 added, 0 moved, 5 removed, 0 resized
(goal: added and moved at most 300). The count that ``eco/eco_route.tcl``
printed in this run (43,176 removed) took the base's decap and fill cells
for removed cells; ``eco/eco_count.tcl`` corrects that.

The new cells lie at x 70 to 140 um around the array's accumulators and
near the registers at the east end (the picture of run 16 was replaced by
run 21's in ``runs/layout_eco.png``).

Sign-off
--------

``make eco-signoff SIGNOFF_FLAGS=--record``, 25 minutes on eight jobs::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst u_registers.cfg_round/SE 0.7611 ns (at most 0.32), hold24490/A 0.5437 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.12732 ns (at least 0), u_mac_array.product_pos[0]$_DFF_P_/QN to u_mac_array.accumulator_operand[1][36]$_SDFF_PP0_/D; 92 of 19036 endpoints miss, by 4.38 ns in all
   SIGNOFF FAIL guillemot_rpe_eco (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

The other checks passed as well: bench 16 of 16 on the patched RTL
(88.75 % MAC use), coverage 100 % of lines and branches, mutants, crossings,
clocks, constraints, gate-level simulation. Hold: +14.4 ps (FF). Setup in
shift mode: +8.0 ps. Power 38.3 mW at SS, IR drop 0.77 %.

The own checks on the ECO layout all passed: scan shift through all eight
chains of the ECO netlist, chain 7 now 854 flops with
``u_registers.cfg_round`` in it; SLVT 2.0 % of 63,056 cells; clock report,
``clk`` insertion 315.3 ps on average at SS (291.5 to 353.7) and 11.9 ps of
skew at the port registers, ``ring_clk`` 162.5 ps and 12.5 ps; the floorplan
check on the final layout (9,012 of 9,012 scan flops in the eight chains);
the four-state reset check on the patched RTL.

Causes
------

- Setup. The worst path ends in the last new gate of an accumulator
  operand's cone, ``eco_64065`` (AO21x1), which drives 11.9 fF of wire to the
  flop and is driven through 12.9 fF of wire by the old gate ``_77336_``; the
  slew at the flop's D pin is 186 ps. The ECO had placed each new gate at the
  middle of what it connects to, and the shared load-value decoder pulled
  these gates away from their flops. The estimate after the ECO's global
  route had given -0.64 ps at the changed endpoints.
- Slew. The ECO wired the new flop's scan enable to the ``scan_en`` port net,
  which enters at the west edge and before the ECO had one load, a hold
  buffer beside the pin; the new flop at the east end put some 340 um of
  wire on it.

Commit 42b4fcb places every new gate that alone drives a register's data
input beside that register, takes the new flop's scan enable from its chain
neighbour's branch of the scan-enable tree, and repairs the new logic with
20 ps of setup and 25 ps of hold margin (the hold margin had been given as
0.025, which is 0.025 ps in the session's unit). It has been judged at
global route only (see the runs table); the ECO layout has to be routed and
signed off again.
