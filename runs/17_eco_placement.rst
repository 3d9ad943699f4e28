17 and 18: the ECO's new placement, judged at global route
==========================================================

Both runs ran ``make eco-synth`` and ``make redo-eco-grt`` (the first half of
the ECO stage, to global route) on run 13's build, 12 threads, to judge the
changes made after run 16's sign-off. Neither was routed in detail. Their
timing figures came from the patching session's own estimate, which run 19
found up to 100 ps too good.

Run 17, commit 42b4fcb
----------------------

The last new gate of each changed cone is placed beside the register it
drives (170 gates), the new flop takes scan enable from its chain
neighbour's branch, and repair has 20 ps of setup and 25 ps of hold margin.
The copy added 262 cells and removed 1; every changed endpoint was proved
equal to the patched netlist.

Timing at the 171 changed endpoints, estimated from global routing at SS:

==========================  ============  ===========
Point                       Setup (ps)    Hold (ps)
==========================  ============  ===========
after the copy              -1,479.7      +56.6
after repair of new cells   +21.7         +56.6
==========================  ============  ===========

With the last gates beside their registers, the 21 load-value lines of the
shared decoder now run across the array to eight gates each, driven by x1
gates. Repair gave them 67 buffers on 26 nets (slew) and resized 13 cells,
then resized 67 cells (49 threshold swaps, 18 upsized) and added 7 buffers
for setup: 78 cells. With the 262 of the copy that is 340 new cells, over
the goal of 300 cells added or moved, so this placement cannot be signed off
as it stands.

Run 18, commit 5cd0c85
----------------------

As run 17, and each new gate with four or more loads is given the strongest
drive of its function before legalization (23 gates), so that the
load-value lines need fewer buffers:

==========================  ============  ===========
Point                       Setup (ps)    Hold (ps)
==========================  ============  ===========
after the copy              -563.4        +56.6
after repair of new cells   +15.2         +53.9
==========================  ============  ===========

Repair gave 22 buffers on 11 nets for slew and resized 4 cells, then resized
74 cells (61 threshold swaps, 13 upsized) and added 26 buffers for setup,
which reached +13.3 ps after 206 steps and +20.8 ps, its margin, at the end:
52 cells. With the 262 of the copy that is 314 new cells, still 14 over the
goal.

Next: fewer repair cells. The setup margin alone bought the last 7.5 ps
with part of the 26 setup buffers; the load-value decoder could sit at the
middle of the eight columns with one strong driver a line. Either must be
judged at global route, then routed in detail and signed off.
