Guillemot-RPE integration notes
===============================

Guillemot-RPE is delivered as one flat hard block with its GDS, LEF abstract,
Liberty views, netlist, SPEF and an SDC for each mode. This note tells you how
to connect it in the reader SoC. The ports and registers are defined in the
interface document.

Revisions
---------

The block comes in two revisions. The base revision truncates at each
requantization. The ECO revision adds rounding to nearest, turned on by bit
31 of ``FRAME_SHAPE`` and off after the ring reset, and with the bit clear it
gives exactly the base revision's outputs. The ECO revision was made on the
base revision's routed layout: the outline, the pins, the supply straps, the
macros and the clock tree are the same, so the two revisions are
interchangeable in the SoC's floorplan, and only their GDS, netlist, SPEF and
Liberty views differ. Each revision has its own set of views (see
`Hand-off views`_); do not mix them.

The revisions return the same ``ID``. Software tells them apart by writing
``FRAME_SHAPE`` with bit 31 set while the engine is stopped and reading it
back: the base revision returns 0 in bit 31 and the ECO revision 1 (interface
document, "ECO revision", "Telling the revisions apart"). In the layout, the
ECO revision has the flop ``u_registers.cfg_round``, which the base lacks.

Placement
---------

The block is a 5:1 strip meant to sit between the ISP on its north long edge
and the memory fabric on its south long edge. The pin sides follow that:

==============================  ===================================
Pins                            Edge
==============================  ===================================
``pix_*``                       north, west half
``clk``, ``rst_n``              north, middle
``cand_*``                      south, east half
``ring_*``                      east
``scan_*``                      west
==============================  ===================================

Routing over the block
----------------------

The block is wired on M1 to M7 for signals, and its power grid takes M7, M8
and M9 over the whole strip: 2.0 um M9 straps and 1.6 um M8 straps, each
rail every 6.0 um, and full-height 0.544 um M7 straps, each rail every 4.8 um
(``flow/pdn.tcl``). Nothing of the SoC may be routed over the block, on any layer. The
SoC's M9 supply straps continue the block's straps at its north and south
edges (see `Supply`_), and SoC signals go round the strip. The same holds for
both revisions.

Supply
------

The supply pins are the block's M9 straps, 2.0 um wide and the full height
of the die. Counted from the die's west edge, a VSS strap is centred at
3.7 um and a VDD strap at 6.7 um, and each rail repeats every 6.0 um, 59
straps a rail. The SoC's own M9 straps, which run north and south across the
ISP and the memory fabric, must continue every one of them at the block's
north and south edges, so that each strap is fed at both ends. The block's
static IR drop of 2 % (12.6 mV at 0.63 V) is its own share, measured from
those strap ends, and the SoC's drop up to them is the SoC's budget.

The block draws 37.8 mW on the workload at the slow corner (run 13's
sign-off), 60 mA a rail. Spread over the 118 strap ends of a rail, that is
0.51 mA an end on average. The west end, where six regfiles and the pyramid
sit, draws about twice the average power for its length, so its strap ends
carry about 1 mA each. These currents are derived from the power, not read
from the solver. With the block's own supply points fixed there, the static
drop inside the block was 0.69 % on VDD and 0.76 % on VSS (runs 13 and
20). The ECO revision draws 38.2 mW and drops at most 0.76 % (run 21).

The memories draw the specification's power in this figure (4, 3, 2.5 and
1.5 mW for the 256 x 128, 256 x 64, 128 x 64 and 64 x 64 macros). Sign-off
reads copies of the placeholder Liberty views with their power groups
removed, because the placeholders' own tables would count each macro a second
time (``flow/macro_views.tcl``). The production memories' figures replace
these, and the drop must be checked again with them.

Memory abstracts
----------------

The memories are placed and routed against abstracts of the platform's
placeholder macros. The four fakerams lie on their side, and the router can
reach their pins only from above, so their abstracts were used with the M4
obstruction and the supply strips stopping 0.1 um short of the pin edge, as
the platform's regfile abstracts have them (``flow/macro_abstracts.tcl``).
The production memories' abstracts must leave the same strip clear on M4, or
the pin access of those four macros must be checked again.

Estimates
---------

The memories inside are the platform's placeholder macros. Every figure that
depends on them is an estimate until the production memories' views replace
them, in both revisions:

- Timing. The placeholders have typical timing only. The constraints derate
  their cell delays by 10 % (0.90 early, 1.10 late) at every corner, and the
  block's Liberty views carry that estimate on every path through a memory.
  Setup at the memories' address and data inputs and hold behind their
  outputs must be checked again with the production views.
- Clock. The memories' clock pins load the register tree as the placeholders'
  pins do; a different pin capacitance moves their arrival, and with it the
  hold buffers in front of their inputs.
- Power and IR drop. The memories count at the specification's power (see
  `Supply`_), not at a characterized figure.
- Pin access. The abstracts are the placeholders', with the clear strip
  described under `Memory abstracts`_.

Clocks
------

============  ==========  =========================================================
Clock         Period      Notes
============  ==========  =========================================================
``clk``       1.0 ns      core clock; the tree starts at the north pin
``ring_clk``  10 ns       asynchronous to ``clk``; local tree at the east end
============  ==========  =========================================================

The block must never be timed with the two clocks related. Every crossing is
inside the block and is bounded by a 1.0 ns maximum delay there. In the scan
shift mode both clocks run at 10 ns and ``scan_en`` is 1.

The core logic relies on ``clk`` running at least twice as fast as
``ring_clk``. The write guard of the configuration registers waits four
``ring_clk`` cycles for the core's acknowledgement, which holds only for a
``clk`` period of 4.5 ns or less. From 4.6 to 5 ns, a guarded write on the
fourth edge after ``CTRL.run`` is cleared can land in a frame that a run pulse
of two ``ring_clk`` cycles started, when both synchronizers on the way resolve
late. This is an open item of the current RTL. Until it is repaired, run
``clk`` at 4.5 ns or faster.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronized
inside. Either may be asserted alone. Hold each low, with both clocks
running, for at least the minimum length that the interface document gives
("Resets"). Release 1.1 raised the minimum for ``rst_n``, so check the SoC's
reset sequencer against it. The effect of each reset is also given there.

After a ring reset, the node is sure to take a packet, its own or one that
it passes on, only when the header is sampled on the fourth ``ring_clk`` edge
after ``ring_rst_n`` rises or later. Time the ring master's first packet to
that edge. Earlier releases promised the third edge, which a late
synchronizer drops. The interface document gives the rule ("First words
after a ring reset").

Timing budgets
--------------

The port budgets below are the specification's. The delays count from the
mean clock arrival at the block's port registers, so the SoC must place its
own registers against the same reference.

==============  ====================  =====================================
Ports           Outside delay         Load or driver
==============  ====================  =====================================
``pix_*``       350 ps                5 fF
``cand_*``      500 ps                5 fF
``ring_in_*``   4.5 ns                BUFx2_ASAP7_75t_R
``ring_out_*``  4.5 ns                10 fF
==============  ====================  =====================================

The block drives every output from a register and registers every data input
behind its pin. ``pix_tready`` and ``cand_ready`` go through register slices,
so no combinational path crosses the block.

Ring node
---------

The block answers to ring node 0x10. It forwards every word with one
``ring_clk`` cycle of delay and never inserts a word, so a ring of such nodes
needs no backpressure. Read responses replace the request's placeholder word.

Test
----

The block has eight scan chains, full scan, and explicit clock gates whose
test enable is ``scan_en``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``ring_clk``. Scan flops invert their data through the chain, because the
kit's scan flop has only an inverted output, so the test pattern generator must
use the netlist that is delivered with the block. From release 1.2 on, each
``clk`` chain visits the flops of one clock gate together, so the chain order
differs from release 1.1's, and patterns must be generated again from the
release 1.2 netlist.

Hand-off views
--------------

``make views`` writes each revision's views into ``build/views/base`` and
``build/views/eco`` from its final layout. Each Liberty view is written in a
session that loads its corner alone, from the functional SDC without its
driving cells, so that the port driver is not counted into every arc, and
with ``scan_en`` held at 0, as sign-off times the functional mode. Each mode's
SDC is written from the final layout with the built tree, so its port delays
refer to the register nearest the clock's mean arrival by name and need
none of the helpers that the source constraints call.

=====================  =================================================
View                   File
=====================  =================================================
Layout                 ``guillemot_rpe.gds``
Abstract               ``guillemot_rpe.lef``
Timing                 ``guillemot_rpe_slow.lib``, ``guillemot_rpe_fast.lib``
Netlist                ``guillemot_rpe.v``
Parasitics             ``guillemot_rpe.spef``
Constraints            ``guillemot_rpe_func.sdc``, ``guillemot_rpe_shift.sdc``
=====================  =================================================

The views were written from run 41's base and ECO layouts, both signed
off. The two revisions' LEF abstracts are identical, byte for byte.
Clock-to-output at the ports counts from the clock port through the block's
tree: ``cand_valid`` at the smallest load and clock slew of the tables takes
523 ps at SS and 299 ps at FF in the base's views, and 524 ps and 299 ps in
the ECO's.

The SRAMs inside have typical timing only, so the Liberty views of the block
are estimates where macro paths bind.
