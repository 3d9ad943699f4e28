Guillemot-RPE specification
===========================

Guillemot-RPE finds candidate barcodes and 2D codes in each camera frame of a
fixed-mount reader, before the decoder cores see the frame. Pixels arrive from
the ISP on a 32-bit AXI4-Stream. A pyramid builder reduces each frame to an
eighth-scale grid of four channels, a small convolutional network runs on that
grid in a 4 x 8 weight-stationary INT8 array, and non-maximum suppression sends
the 32 strongest candidates out on a 64-bit stream. A register ring on its own
clock sets the layer shapes and loads the weights. The block is built in ASAP7
at 1.0 GHz and closed flat as one level.

What is seen at the ports and in the registers is defined in the interface
document (``doc/interface.rst``). This document describes how the block is
built to meet it.

Data flow
---------

================  ===================  ==========================================================
Unit              Module               Function
================  ===================  ==========================================================
Pyramid builder   ``rpe_pyramid``      input register slice, frame and row counting, half and
                                       quarter means, Haar split, grid row writes
Window unit       ``rpe_window``       the four grid line buffers, 3 x 3 taps for layer 0,
                                       1 x 1 reads of a feature bank for later layers
Sequencer         ``rpe_sequencer``    layer, segment, output group, input group and tap loops,
                                       weight fetch, grid row and bank control
MAC array         ``rpe_mac_array``    weight banks, 32 weight registers, 4 x 8 multipliers,
                                       column adder trees, 16 accumulators of 24 bits per column
Requantizer       ``rpe_requant``      shift, saturation and ReLU, feature bank writes
Heatmap           ``rpe_heatmap``      score, angle and type of each head output
Suppression       ``rpe_nms``          heatmap row buffer, 3 x 3 local maximum, sorted list,
                                       candidate stream
Ring node         ``rpe_ring_node``    ring protocol on ``ring_clk``
Registers         ``rpe_registers``    configuration and status on ``ring_clk``, write guard,
                                       layer table check
Crossings         ``rpe_cdc_fifo``,    weight FIFO with Gray pointers, two-flop synchronizers
                  ``rpe_sync``
Wrappers          ``rpe_clock_gate``   ICG cell, SRAM macros
                  and the memory
                  wrappers
================  ===================  ==========================================================

The number of array columns is the parameter ``COLS``, held at 8. A weight set
of 4 x 8 INT8 weights is 256 bits, which the two weight banks deliver in two
cycles of 128 bits. With 9 to 12 columns a set would need three cycles and a
six-cycle swap, and with 6 or 7 columns the 8-channel head and the feature bank
word of two cells by eight channels no longer fit, so 8 is the only size that
meets the throughput, the swap limit and the bank layout together.

Network schedule
~~~~~~~~~~~~~~~~

The engine processes one output grid row at a time. For output row r it runs
every layer over the row before it moves on:

.. code-block:: text

   for layer L in 0 .. LAYERS
     for segment s in 0 .. W/128 - 1            (16 cells)
       for output group g                      (8 output channels)
         for input group i, or tap t (layer 0)
           fetch weight set, then 16 positions, one cell per cycle

A weight set stays in the array for the 16 positions of a segment. Loading the
next set takes two cycles, so the array is busy 16 of every 18 cycles, 28.4 of
its 32 MACs per cycle. At the first pass of an output group the accumulators
are loaded with zero plus the first products. After the last pass each
accumulator holds the full sum of its cell, and the requantizer drains it
while the next output group's first pass overwrites it, position by position.

Layer 0 reads its inputs from the grid line buffers and writes feature bank
``u_fmap0``. Each later layer reads the bank that the previous layer wrote and
writes the other one. The head writes no bank: its outputs go to the heatmap.
Before a layer starts, the sequencer waits until the previous layer's last
writes have reached the bank.

The row r needs grid rows r-1, r and r+1 (zero outside the grid). Four grid
line buffers rotate: three feed the window while the fourth fills, so the next
row, and at the end of a frame the first rows of the next frame, arrive while
the array works.

Weight swap
~~~~~~~~~~~

The sequencer's decision register is the weight bank address register, placed
beside the banks. Counting edges from the one that loads the first address of
a set:

==========  =============================================================
Edge        Event
==========  =============================================================
0           the address register loads the set's first word address
1           the banks capture the address
2           the bank output register takes the first 128 bits
3           the distribution register in the array takes them
4           rows 0 and 1 of the weight registers load
5           rows 2 and 3 load, and the set is complete
==========  =============================================================

The second address follows one edge behind the first. An assertion in the RTL
counts the edges from each decision to the last weight-register load of its
set and fails above five. The sequencer issues each decision so that only the
two load cycles stall the array.

Accumulator loop
~~~~~~~~~~~~~~~~

The multiplier products and the column sums are registered stages. The
accumulator stage, a 24-bit add with its load mux, closes in one cycle. The
current layer's shift is held in a register beside the array, because the
requantizer uses it there.

Feature banks
~~~~~~~~~~~~~

A bank word holds two cells of eight channels: cell 2k in bits 63:0 and cell
2k+1 in bits 127:64, channel c of a cell in byte c. Word address
4 (x/2) + c/8 holds channels c/8 of cells x and x+1 (x even). The macro has no
write mask, so the requantizer writes whole words, one per pair of cells of an
output group. The array reads one word every second cycle. The bank is single
ported, so reads and writes take alternate cycles.

Line buffers
~~~~~~~~~~~~

============  ===========  ========================================================
Instance      Macro        Contents
============  ===========  ========================================================
u_lb_half     128 x 64     pair sums of the current even pixel row, four 16-bit
                           lanes per word (512 sums at W = 1024)
u_lb_quarter  128 x 64     words 0 to 63: pair sums of the current even half row;
                           words 64 to 95: the current even quarter row, eight
                           pixels per word
u_lb_grid0-3  64 x 64      one grid row each, two cells of four channels per word,
                           cell 2k in bits 31:0, channel c in byte c
u_lb_heat     64 x 64      two heatmap rows of 128 entries of 16 bits, four per
                           word, rows alternate between words 0-31 and 32-63
============  ===========  ========================================================

The write masks of the regfiles are tied high, and full words are written from
staging registers.

Suppression
~~~~~~~~~~~

A heatmap entry is 16 bits: score in bits 15:8, angle in 7:3, type in 2:0. The
suppression unit keeps two heatmap rows in ``u_lb_heat``. While row r arrives
it evaluates row r-1 against rows r-2, r-1 and r. After the frame's last row it
evaluates that row once more against nothing below, then sends the list. The
sequencer does not start the head layer of any row other than a frame's row 0
while the previous frame's list is still being sent, and does not start the
head layer of a frame's row 0 until the previous frame's last row has been
evaluated.

Memories
--------

============================  ====================  ======  =========================================
Instance                      Macro                 Count   Use
============================  ====================  ======  =========================================
``u_lb_half``                 fakeregfile_128x64    1       pyramid, half level
``u_lb_quarter``              fakeregfile_128x64    1       pyramid, quarter level
``u_lb_grid0`` - ``3``        fakeregfile_64x64     4       grid rows
``u_lb_heat``                 fakeregfile_64x64     1       heatmap rows
``u_fmap0``, ``u_fmap1``      fakeram_256x128       2       feature maps, ping-pong
``u_wbank0``, ``u_wbank1``    fakeram_256x64        2       weight bits 63:0 and 127:64
============================  ====================  ======  =========================================

Each macro sits behind a wrapper named for its use (``rpe_pyramid_buffer``,
``rpe_grid_buffer``, ``rpe_heat_buffer``, ``rpe_fmap_bank``,
``rpe_weight_bank``), and the wrapper's instance carries the name above. The
macro inside is ``u_macro``. The macros have typical timing only, so every
figure that touches them is an estimate.

Clocks and resets
-----------------

``clk`` drives every unit except the ring node, the registers and the ring side
of the weight FIFO, which run on ``ring_clk``. The two clocks are asynchronous.

===============================  ===========================  ==============================
Crossing                         From, to                     Scheme
===============================  ===========================  ==============================
weight FIFO pointers             both ways                    Gray code, two-flop synchronizer
weight FIFO data                 ``ring_clk`` to ``clk``      held in the FIFO, read after
                                                              the write pointer is synchronized
run (``run`` and table valid     ``ring_clk`` to ``clk``      two-flop synchronizer
and no weights pending)
stopped, busy                    ``clk`` to ``ring_clk``      two-flop synchronizer
stream error event               ``clk`` to ``ring_clk``      toggle through a two-flop
                                                              synchronizer
frame count                      ``clk`` to ``ring_clk``      Gray code, two-flop synchronizer
configuration fields             ``ring_clk`` to ``clk``      static: written only while the
                                                              core is stopped
core reset                       ``clk`` to ``ring_clk``      two-flop synchronizer
ring reset                       ``ring_clk`` to ``clk``      two-flop synchronizer
===============================  ===========================  ==============================

Each reset pin is sampled by a two-flop synchronizer of its own domain. Every
other register that needs a reset takes it synchronously, because the ASAP7
scan flops have no asynchronous reset. Datapath registers (accumulators,
weights, window and bank data) have none. Each domain's reset is also passed,
synchronized, to the other domain, where it clears that side of the weight
FIFO. The ring reset seen in the core domain aborts the frame in progress
(pyramid, sequencer, array control, requantizer, heatmap and the list being
built), but lets a list that is being sent finish, and the sequencer keeps
that list in its count of frames in progress. The ring node and the
registers take their reset from ``u_ring_rst_sync`` alone, and the interface
document gives the ring words that they ignore after ``ring_rst_n`` rises
("First words after a ring reset").

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset clears state on both sides of several crossings: the weight FIFO
pointers, the stream error toggle, the frame count, and run and the status
bits. Each pin must stay low for the longest time that one of them needs, at
every ``clk`` period that the integration notes allow.

The derivation uses the ``ring_clk`` period Tr (10 ns), the ``clk`` period Tc,
from 1.0 ns to 5 ns (``clk`` at least twice as fast as ``ring_clk``), and the
1.0 ns maximum delay of every crossing path, Dx. A two-flop synchronizer's
output follows its input at the second edge after the change reaches it, or at
the third when the first stage resolves late, so after more than one and at
most three periods of its clock. The reset pin goes low at 0 and high at L. A
pin's own synchronizer samples the fall and the rise on the same edges, so its
output stays high for more than L - 2 Tc on ``clk``, and for at least L - Tr
on ``ring_clk`` when L is a whole number of ``ring_clk`` periods.

==========================================  =====================================
Event                                       Time
==========================================  =====================================
``core_rst`` rises (``u_rst_sync``)         R, at most 3 Tc
``core_rst`` falls                          F, after L + Tc and more than
                                            L - 2 Tc after R
``core_rst_ring`` rises                     at most R + Dx + 3 Tr
``core_rst_ring`` falls                     K, after F + Tr
``ring_rst`` rises (``u_ring_rst_sync``)    P, at most 3 Tr
``ring_rst`` falls                          Q, after L + Tr and at least
                                            L - Tr after P
``abort`` rises                             at most P + Dx + 3 Tc
``abort`` falls                             A, after Q + Tc
==========================================  =====================================

The crossings need these lengths. The last column gives what the pin's
minimum below leaves over the larger of the two figures.

===================  ==============  ==================  =========  ========  =====
Crossing             Reset           L at least          Tc 1.0 ns  Tc 5 ns   Spare
===================  ==============  ==================  =========  ========  =====
FIFO write pointer   ``rst_n``       5 Tr + Tc + 2 Dx    53 ns      57 ns     3 ns
frame count          ``rst_n``       2 Tr + Tc + Dx      22 ns      26 ns     34 ns
stopped, busy        ``rst_n``       2 Tr + 3 Tc + Dx    24 ns      36 ns     24 ns
FIFO write pointer   ``ring_rst_n``  3 Tr - 2 Tc + Dx    29 ns      21 ns     11 ns
FIFO read pointer    ``ring_rst_n``  Tr + 4 Tc + 2 Dx    16 ns      32 ns     8 ns
run                  ``ring_rst_n``  2 Tr + 2 Tc + Dx    23 ns      31 ns     9 ns
===================  ==============  ==================  =========  ========  =====

A reset clears the FIFO pointers on its own side at once, and the other side's
pointers only after its synchronizer has passed the reset over. Each pointer
synchronizer leaves reset with its own domain and samples the other side's
pointer at its next edge, so the clear must reach that synchronizer before
then, with a margin of one ``ring_clk`` period. The pointer rows include that
margin. After a core reset the ring side clears ``write_gray`` one
``ring_clk`` edge after ``core_rst_ring`` rises, and the clear reaches the
core by R + 2 Dx + 4 Tr. ``u_write_gray_sync`` first samples at F + Tc, more
than L - Tc - 2 Dx - 4 Tr later, which gives the first row. The core clears
its read pointer at F + Tc, and the ring side's read-pointer synchronizer
first samples one edge after K, after F + 2 Tr, which keeps the margin at any
length while Tc + Dx is at most Tr. After a ring reset the ring side clears
``write_gray`` at P + Tr, and the core first samples at A + Tc, after Q + 2
Tc. The core clears its read pointer one ``clk`` edge after ``abort`` rises,
by P + Dx + 4 Tc, and the clear reaches the ring side by P + 2 Dx + 4 Tc,
while the ring side first samples at Q + Tr.

Only the core reset clears the frame count. The core clears it at F + Tc, and
the ring side reads ``FRAME_COUNT`` as 0 while ``core_rst_ring`` is high and
for two ``ring_clk`` cycles after K. The hiding must start before the clear
can reach the synchronizer outputs, more than F + Tc + Tr, which gives the
frame count row. It must also last until the cleared count has settled there.
The clear reaches the synchronizers by F + Tc + Dx, which is before K while Tc
+ Dx is at most Tr, so a late synchronizer settles it by the second edge after
K. At Tc = 5 ns this leaves 4 ns.

``stopped`` and ``busy`` cross through synchronizers that no reset clears. The
core reset sets ``busy`` to 0 and ``stopped`` to 1 at R + Tc, and the ring
side's synchronizers must show these values by K. They do so by R + Tc + Dx +
3 Tr, which gives the ``stopped``, ``busy`` row. Otherwise a read just after
``STATUS.core_reset`` falls could return the status from before the reset. A
ring reset leaves a list that is being sent in the core's count, so
``stopped`` stays 0 and ``busy`` 1 across it. The ring reset clears
``run_request`` at P + Tr, and the core sees that by P + Tr + Dx + 3 Tc, which
must come before ``abort`` falls. Otherwise a ``pix_tuser`` beat taken just
after the reset could start a frame while the ring side still reads
``stopped`` from before ``CTRL.run`` was set, and the write guard would open
over that frame. This gives the run row.

The core clears ``stream_error_toggle`` while ``abort`` is high, and the next
flip waits for the 64-cycle holdoff, so the toggle stays 0 until at least A +
64 Tc. After a ring reset the ring side takes no change of the toggle as an
event until it has seen the toggle at 0. The cleared value reaches its
synchronizer's output by P + 2 Dx + 4 Tc + 3 Tr and stays there past Q + 65 Tc
+ Tr, so the ring side sees it after every ring reset, and the clear never
sets ``ERROR.stream``, at any length. A core reset leaves the toggle as it is,
and the ring side ignores toggle changes while ``core_rst_ring`` is high.

When both resets are asserted together, every sampling edge comes no earlier
and every clear no later than for either reset alone, so each pin held for its
own minimum covers both. Either pulse is also long enough for the other
domain's synchronizer to see it, which takes more than two periods of that
clock.

Rounded up to whole ``ring_clk`` periods, ``rst_n`` must stay low for six
(60 ns) and ``ring_rst_n`` for four (40 ns). The slowest ``clk`` needs the
most of both, 57 ns for the write pointer and 32 ns for the read pointer.
With a slower ``ring_clk`` every row still holds at six and four of its
periods, while ``clk`` stays at least twice as fast. The interface document
states these as the pins' minimum lengths.

Clock gating is explicit. Accumulator entries, weight registers, list entries
and staging registers are gated by ``rpe_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable.

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns.

Scan chains
~~~~~~~~~~~

The block has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``
on the west edge, all shifted with ``scan_en``. Chains 0 to 6 hold the 8,158
``clk`` flops and chain 7 the 853 ``ring_clk`` flops, so no chain mixes
clocks. The seven ``clk`` chains differ in length by at most two flops. A
synchronizer's first stage is always followed by its own second stage, so no
chain ends on a first stage.

The chains are stitched after the first global placement, when the clock gates
are known and the clock tree is not yet built. They follow the clock-gate
groups, so that a scan input and the flop before it sit on one gate's branch
wherever possible. A group holds the flops under one clock gate, which is the
first gate above the flop's clock pin through buffers and inverters. The
ungated flops of each clock form regions of their own. They are cut along x
into regions of equal count, as many as are needed to keep each region no
larger than the largest gate group (192 flops).

Each clock's groups are visited from west to east by their mean x, and each
group's flops along a serpentine of columns, so a chain changes group only
between groups. The sequence is then cut into chains of equal length. A cut is
the only place where a group is split between two chains. Chain 0 starts at
the west end and chain 6 ends at the east end of the block, so you will find
long scan port nets to the eastern chains. The flow buffers these nets like
any other.

Hops between groups
^^^^^^^^^^^^^^^^^^^

A hop is a scan input whose previous flop is under another clock gate, or
where one of the two flops is gated and the other is not. The hops set most of
the hold repair on the scan paths, because the two clock branches reach the
flops at different times.

Let a clock have G groups and C chains. A chain that visits each group once
holds one run of flops per group, and each of the C - 1 cuts adds at most one
run. The chains of the clock then hold at most G + C - 1 runs, and their hops
together are at most G + C - 1 - C = G - 1. A split group costs a hop in each
of the two chains that share it.

One chain of L flops that touches m groups holds m - 2 of them whole, since
only its first and last group can be shared. The m - 2 whole groups are at
least as large as the m - 2 smallest groups of the clock. If k is the largest
number of the smallest groups whose flops add up to at most L - 2, a chain can
have no more than min(G, k + 2) - 1 hops.

The floorplan check derives both bounds from the placed database in this way
and fails when a chain or a clock goes over. It counts the groups with the
region rule above, which uses flop counts alone. It does not count a step
between two ungated regions of one clock as a hop, because the later placement
moves flops across region edges, and both flops hang on the clock root.

==========  =====  ===============  =======  ======  ============  ===========
Clock       Gates  Ungated flops    Regions  Groups  Bound, clock  Bound, chain
==========  =====  ===============  =======  ======  ============  ===========
clk         66     2,629            14       80      79            39
ring_clk    0      853              5        5       4             4
==========  =====  ===============  =======  ======  ============  ===========

The chain bound for ``clk`` is set by the 32 entry gates of the suppression
unit (30 flops each) and the six 32-flop gates of the window and array, which
together fit in one chain of 1,165 flops.

Unit interfaces
---------------

These signals connect the units in ``guillemot_rpe``. All are on ``clk`` unless
stated, and active high.

Configuration (from ``rpe_registers``, static while the core runs):
``cfg_width_units[2:0]``, ``cfg_height_units[5:0]``, ``cfg_threshold[7:0]``,
``cfg_layers[2:0]``, ``cfg_out_groups[15:0]`` (two bits per layer, layer L in
bits 2L+1:2L), ``cfg_shift[39:0]`` (five bits per layer) and ``cfg_relu[7:0]``.

Core control (in ``guillemot_rpe`` and the sequencer):

* ``core_rst`` is the synchronized core reset. ``abort`` is the synchronized
  ring reset seen on ``clk``. Units that build a frame clear their frame state
  while either is high.
* ``run_core`` is the synchronized ``run_request`` of the registers, which is
  ``CTRL.run`` and a valid table and no pending weight words.
* Each pixel beat carries the value of ``run_core`` at the cycle in which it
  was taken. ``frame_start`` (pyramid) pulses when a ``pix_tuser`` beat
  outside a frame leaves the input register and starts its frame, which needs
  a grid credit and ``run_core`` either when the beat was taken or now.
* ``frame_waiting`` (pyramid) is high while a ``pix_tuser`` beat that was
  taken with ``run_core`` high lies in the input register outside a frame,
  from the cycle after the edge that took it up to and including the cycle
  in which it starts its frame. It is a combinational flag of the input
  register, so the sequencer counts the frame from that cycle, even when
  ``run_core`` falls at the edge that took the beat.
* The sequencer counts frames in progress, one more at ``frame_start`` and
  one less at ``list_done``. ``abort`` sets the count to 1 while
  ``list_sending`` is high and to 0 otherwise, because that list completes
  through ``cand_last`` after the ring reset.
* ``core_busy`` is high while the count is not zero or ``frame_waiting`` is
  high, ``core_stopped`` while ``run_core`` is low and neither holds, and
  ``weight_load_enable`` while neither holds. The three are registers of
  these conditions, and only ``core_rst`` resets them. ``frame_start``
  follows ``frame_waiting`` in the next cycle, so ``core_stopped`` reads 0
  from the edge that takes a ``pix_tuser`` beat with ``run_core`` high until
  the edge after its frame's ``list_done``.

Pyramid to window (grid row writes):
``grid_wr_en``, ``grid_wr_buffer[1:0]``, ``grid_wr_addr[5:0]``,
``grid_wr_data[63:0]``. The pyramid writes grid row n (counted from reset,
across frames) into buffer n mod 4, and pulses ``grid_row_done`` with
``grid_row_first`` and ``grid_row_last`` after its last word. It starts a new
grid row only while it holds a credit. It has four credits after reset and
gains one for each ``grid_row_release`` pulse of the sequencer.

Weight FIFO to array (core side): ``weight_valid``, ``weight_addr[7:0]``,
``weight_data[127:0]``, ``weight_pop``. The array pops a word and writes it
into the banks in the same cycle, at most every second cycle, and only while
the sequencer's ``weight_load_enable`` shows that no frame is in progress.

Requantizer to heatmap: ``head_valid``, ``head_x[6:0]``, ``head_y[6:0]``,
``head_data[63:0]`` (output c in byte c), ``head_row_last``,
``head_frame_last``. Cells come in raster order, one per cycle at most.

Heatmap to suppression: ``heat_valid``, ``heat_x``, ``heat_y``,
``heat_entry[15:0]``, ``heat_row_last`` and ``heat_frame_last``.

Sequencer to window, array and requantizer: a feed of one position a cycle
(``feed_*``: position, first and last pass, segment, tap offset, grid buffer,
bank and input group) and the set's layer fields (``set_*``: shift, ReLU,
head, write bank, output group, row). The window turns the feed into
``window_*`` operands, and the array gives ``result_*`` sums with the layer's
shift and ReLU to the requantizer, which writes ``fmap_wr_*`` to the window's
banks or ``head_*`` to the heatmap.

Suppression to sequencer: ``nms_row0_ready`` (the previous frame's last row
has been evaluated) and ``nms_row_ready`` (that, and no list is being sent).

Suppression to core control: ``list_done`` pulses when a ``cand_last`` beat
transfers, and ``list_sending`` is high from the start of a list until then.
``abort`` does not clear it.

Weight FIFO, ring side (from ``rpe_registers``): ``weight_push``,
``weight_push_addr[7:0]``, ``weight_push_data[127:0]``, ``weight_full``,
``weight_empty`` (all words written, as the ring side sees it).

Floorplan
---------

The die is a 5:1 rectangle sized from the synthesized area at 52 % starting
utilization. The floorplan script counts every flop at the size of its scan
twin, because scan flops replace the flops right after the floorplan:

======================================  ==================
Item                                    Value
======================================  ==================
Standard cells, flops as scan flops     6,973.3 um2
Macros                                  5,945.6 um2
Core for 52 %                           24,844 um2
Core, 5:1 on the row and track grid     353.70 x 70.74 um
Die, with 2.7 um and 0.54 um margins    359.10 x 71.82 um
======================================  ==================

These are the figures of the run after the switch to ABC's delay mapper (run
04 in ``runs/``). The core height of 70.74 um leaves 70.74 - 2 x 16.72 =
37.3 um between two banks lying on their side on opposite edges, for the
array and the weight bus. Data flow runs west to east along the strip: the
pyramid under the
``pix_`` pins at the west end of the north edge, the grid buffers, the feature
banks, the array between the weight banks, and the heatmap, suppression,
candidate registers and ring logic at the east end. The ``cand_`` pins are on
the east half of the south edge, the ``ring_`` pins on the east edge, and the
``scan_`` pins on the west edge.

=============  =================  ============================================  ==================================
Region         x (um)             Logic                                         Macros
=============  =================  ============================================  ==================================
Pyramid        0 to 40            pixel input registers, pyramid builder        ``u_lb_half``, ``u_lb_quarter``
                                                                                north, upright
Grid buffers   40 to 100          window unit, line-buffer side, between the    ``u_lb_grid0``, ``2`` at 44.0 um,
                                  two macro columns                             ``u_lb_grid1``, ``3`` at 84.0 um,
                                                                                upright, north and south
Feature banks  100 to 190         window unit, bank side; requantizer writes    ``u_fmap0`` north, ``u_fmap1``
                                                                                south, on their side
Array          190 to 280         MAC array, weight registers, accumulators,    ``u_wbank0`` north, ``u_wbank1``
                                  sequencer                                     south, on their side
Output         280 to 356         heatmap, suppression, candidate registers,    ``u_lb_heat`` south at 282.0 um,
                                  ring node and crossings                       upright
=============  =================  ============================================  ==================================

The 256 x 128 banks are 84 um tall, so they lie on their side, as do the
256 x 64 banks, with their pin edges facing the array and the window logic
across the middle of the strip. Their pins are 288 nm apart, so they are
reached on M5 in the layer's own direction.

Every regfile stands upright (8.36 um wide), with its pin edge vertical. Its
pins are horizontal M4 at a 96 nm pitch (64 x 64) or 144 nm (128 x 64), so
they are left on M4 in the layer's direction. On its side, a 64 x 64 regfile
puts the same pins on a horizontal edge, where every pin must be left by a
via and the stubs of neighbouring pins break the M4 end-of-line and spacing
rules, which the first routed layout showed (run 11). The macros are placed as
follows:

* The pyramid buffers stand at the west end of the north edge, their pin
  edges facing each other across a 14 um channel of pyramid logic.
* The grid buffers form two columns, one macro at the north edge and one at
  the south edge in each. The west column (``u_lb_grid0``, ``2``, mirrored)
  has its pins on its east edge and the east column (``u_lb_grid1``, ``3``)
  on its west edge, so both face the window's line-buffer logic in the
  31.6 um between them. In each column, two 28 um macros with their 2 um
  halos leave a 10.7 um channel (14.7 um between the macros) for the
  east-west wiring on M2 and M4.
* The heat buffer stands at the south edge of the output region, mirrored,
  with its pins on its east edge facing the suppression logic.

Every macro keeps a halo of at least 2 um, a channel of at least 10 um where
two pin edges face each other, and a soft blockage 4 um deep in front of its
pin edge. The array region is kept below 70 % density. Each macro is then
moved inward by less than one track pitch, so that its pin centres lie on M4
tracks and, for a macro on its side, on M5 tracks too.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, full-height M7 straps, M8
straps, and M9 straps that run the full height of the die and are the
block's supply pins. Signals stop at M7, so M8 and M9 go almost entirely to
power and M7 gives about a quarter of its tracks. The SoC's own M9 straps run
north and south across the block's neighbours and join every M9 strap of
both rails at the block's north and south edges (see the integration notes).
Static IR drop stays within 2 % on each rail, 12.6 mV at 0.63 V, measured
from those strap ends. The SoC's drop up to them is the SoC's own budget.

The macros draw 4, 3, 2.5 and 1.5 mW for the 256 x 128, 256 x 64, 128 x 64
and 64 x 64 macros, 26.5 mW for the eleven. The logic drew 11.2 mW on the
workload at SS in run 11, so the block draws about 37.7 mW, 59.8 mA a rail.
The west end sets the densities: the two 128 x 64 and four 64 x 64 regfiles
and the pyramid draw about 12.5 mW in the first 60 um, 0.33 mA for each um
of the strip's length, twice the average.

The 12.6 mV is shared out as follows:

====================================  ======  ==========================================================
Segment                               Budget  Structure
====================================  ======  ==========================================================
M9, M8 and M7, from the strap ends    4.5 mV  M9 2.0 um wide, one strap of each rail every 6.0 um;
to the middle of the strip                    M7 0.544 um, one of each rail every 4.8 um, full height;
                                              M8 1.6 um, one of each rail every 6.0 um
Via stacks from M9 down to M5         2.5 mV  M9 to M8 and M8 to M7 by arrays at every crossing, M7 to
                                              M6 by 3 x 7 cuts, M6 to M5 by 2 cuts
M5, M6 and the rails                  3.0 mV  M5 0.12 um and M6 0.288 um, one of each rail every 5.4 um;
                                              M1 and M2 rails on every row
Into the macros' supply pins          2.6 mV  upright regfiles: M5 straps 0.12 um wide, one of each rail
                                              every 1.2 um over the macro; fakerams: every M6 strap
                                              across their M4 pins by stacked vias
====================================  ======  ==========================================================

An M9 strap fed at both ends and loaded evenly drops I R / 8 at its middle.
At 0.401 ohm a square, a 2.0 um strap over the die's 71.82 um has 14.4 ohm,
and a 6 um column at the west end draws 1.98 mA, so M9 alone would drop
3.6 mV there. The widest M7 strap in the layer's width table, 0.544 um, has
52 ohm over the core's height. At one strap of each rail every 4.8 um (two
straps and their spacing cover 19 of the 75 tracks in 4.8 um, a quarter),
a 6 um column holds 1.25 of them, which brings the column to 10.7 ohm and
the drop at the west end's middle to 2.7 mV. The M8 straps tie every M9
strap to the M7 straps below it, and spread the west end's current to its
neighbours. M9 and M8 are at the spacing of wide wires (1.0 um for M9's
2.0 um straps), and the via arrays between them have their cut pitch set,
because the default arrays break the cut spacing.

Every macro supply pin is joined at many points. An upright regfile's 19
(64 x 64) or 45 (128 x 64) horizontal M4 pins of each rail meet six M5
straps of each rail, 1.2 um apart, which start 1.2 um from the macro's west
edge and so stay clear of the pin edge. A fakeram on its side has vertical
M4 pins that start 48 nm from its pin edge. No M5 strap runs over it, because
an M5 strap on those pins would take the M5 tracks that 75 % of the signal
pins need for their vias. Each M6 strap crosses every one of its M4 pins
instead, through a stacked via (three crossings of each rail over the 16.72
um height). The M6 straps are offset so that none lies within 1 um of a
fakeram's pin edge, where the stacks' M5 pads would take the same tracks.

The grid was chosen with OpenROAD's own power-grid analysis on a placed
database, with the workload's instance power from run 11's sign-off and the
macro power above (``scripts/ir_estimate.tcl``). That design estimate gave
0.52 % on VDD and 0.45 % on VSS on run 12's placement, worst in the pyramid
region. Sign-off's figure on the routed layout is in the README.

Clock tree
----------

The ``clk`` tree starts at the north pin in the middle of the strip and runs a
balanced H-tree along the core's length, four levels of BUFx12 (LVT) over
about 200 clusters of registers, with two more levels below each clock gate.
The clock wires are estimated on M5 for the tree build. The targets are 30 ps
of skew at the port registers and about 300 ps of insertion at the slow
corner. Run 13 gave 312 ps (286 to 351 ps over the registers) and 12 ps of
skew at the port registers. With the chains stitched by clock-gate group, ten
of the sixteen array position gates span 108 to 114 um instead of 97 um and
get one more buffer level below them, so the tree builder balances the
register tree with a third delay buffer at its root. Run 39 gave 341 ps
(282 to 377 ps) and 27.0 ps of skew. The insertion sets no budget of the SoC,
because the port delays count from the mean arrival at the port registers.

The SRAM clock pins are taken off the macro tree, which would clock them well
ahead of the registers, and are hung on the register tree after it is built.
Each SRAM gets a clock buffer of its own beside its clock pins, driven from
the leaf net that clocks it closest to 45 ps ahead of the ``clk`` registers
that drive its inputs, at the fast corner (``flow/post_cts.tcl``). A shorter
lead counts double in that choice. A leaf net is one that drives registers or
clock gates. The buffer never hangs on a trunk net, because its wire would
delay every register below that net. On one placement, the tree with taps on
trunk nets (run 36) put the latest register at 429 ps and the port-register
skew at 38.6 ps at SS, and the tree with taps on leaf nets only (run 38) at
395 ps and 23.4 ps (placement estimate).

The lead is aimed at FF, because that is where the macros' hold is checked.
Sign-off checks it at 50 ps, since the 10 % derate of the typical-only views
applies to the macros' cell delays and not to their checks. A lead aimed at SS
does not carry over to FF by the tree's ratio alone. On the release 1.1 layout
the lead at FF was about 0.60 times the lead at SS plus 8.6 ps over the 18
SRAM clock pins, up to 5.3 ps off at single pins, because the SRAM's own
buffer and its wire scale less than the tree (0.51 to 0.54 against 0.60).

The lead is bounded by the setup slack of the macro's input paths at SS and by
the hold slack of its read paths at FF. On the release 1.1 layout these were
at least 228 ps and 150 ps, so neither binds near 45 ps. The lead that leaves
+13 ps of hold at FF at every input with no delay cell in front of it was
44.7 ps for ``u_fmap0``, 21.0 ps for ``u_fmap1`` and 42.4 ps for ``u_lb_heat``
(write data), and the weight banks' inputs held more than 54 ps with none.
Hence 45 ps. Only the east end can reach it. Tree nets that arrive early
enough at FF lie within 50 um of ``u_fmap0``, while no tree net within 80 um of
the pyramid and grid buffers does, because the west end holds the tree's
latest branches. A tap higher in the tree would need a branch of its own
across more than 100 um of the strip, whose delay takes the lead back. The
west-end regfiles therefore take the earliest net in reach, and their hold is
met by delay cells. The clock report (``scripts/clock_report.tcl``) gives each
SRAM clock pin's lead at FF and SS, its worst input setup at SS and hold at
FF, and the hold buffers in front of its inputs.

The ``ring_clk`` tree is local to the east end.

Hold repair
~~~~~~~~~~~

Hold is repaired twice, after the tree (``flow/post_cts.tcl``) and after
global route (``flow/global_route_repair.tcl``, which takes the place of the
flow's incremental repair). Each step repairs slew, capacitance and fanout
first, then setup, and then hold on a call of its own
(``flow/repair_hold.tcl``), at the SS and FF libraries with ``scan_en``
free, so that one repair covers the checks of both modes. Only the hold call
may use the RVT delay cells ``HB1xp67`` to ``HB4xp67``. The don't-use list
(Makefile) keeps every weak ``x1p`` and ``xp`` cell, these four among them,
out of synthesis and of design and setup repair, because a delay cell on a
setup path costs the slack that the 10 ps setup target needs.

A hold endpoint at sign-off must keep at least +5 ps, so that the ECO's new
detailed route, which moved a base endpoint by 3.1 ps in release 1.0, cannot
take it below zero. A repair step leaves every endpoint at its margin or above
in its own view, so the margin is the floor plus the error of that view
against the extraction at the endpoints that end near the margin. The error is
read at single endpoints, not between the two worst figures, because the
repair leaves many endpoints at the margin and sign-off's worst is the one
whose estimate erred most. Run 28 measured it on the release 1.1 layout, for
the view after global route against sign-off at FF (ps, the view's slack less
sign-off's):

==========  ==========  ========  ======================  =====  ======
Class       95th        Largest   Sign-off's three worst  Floor  Margin
            percentile                                           needed
==========  ==========  ========  ======================  =====  ======
Scan input  4.6         8.7       9.4                     5      14.4
Flop D      7.5         39.4                              5      12.5
SRAM input  6.6         7.6       12.4, 9.7               5      17.4
==========  ==========  ========  ======================  =====  ======

The first two columns are over the endpoints that the step after global route
repaired, and the third gives the error at sign-off's three worst endpoints.
The flop input with the 39.4 ps error still read +19 ps or more at sign-off,
since no flop input read less, so the 95th percentile stands for that class.
Over all 526 endpoints under 25 ps at sign-off the 95th percentile is 8.2 ps.

The repair takes one margin per call, so each step uses the largest need,
18 ps, for every class. The scan and flop inputs get a few ps more than they
need, which costs few delay cells once the chains follow the clock gates.
The view after the tree erred less than the view after global route on that
layout (95th percentile 5.9 ps over every endpoint behind its buffers, mean
-0.3 ps), and the step after global route repairs what the route's estimate
moves, so the tree's step uses the same 18 ps. An endpoint that ends under
the floor all the same is repaired on the routed layout's extraction by the
hold floor stage.

Budgets
-------

=====================  ==================================================================
Item                   Budget
=====================  ==================================================================
Logic per ``clk``      about 830 ps at SS: 1000 less 30 of uncertainty, about 50 of OCV and
stage                  about 90 for the scan flop's clock-to-output and setup
SRAM read              218 ps clock to output, 240 ps with the derate, captured in a
                       register within 20 um
Pixel inputs           350 ps outside, about 570 ps to the first register
Candidate outputs      500 ps outside, about 420 ps from the clock pin to the port
Ring ports             4.5 ns each way at 10 ns
Crossings              ``set_max_delay`` of 1.0 ns
SLVT                   at most 28 % of cells
Throughput             87.5 % of the MACs on the workload table, 88.75 % by the count
                       below and in run 39
=====================  ==================================================================

Port delays count from the mean clock arrival at the registers, so hold at the
ports needs only the skew.

Throughput is measured by the testbench over back-to-back frames after the
first frame's fill, as the MACs that the configured network needs divided by
4 x ``COLS`` times the cycles measured, and printed as
``FIGURE mac_utilization_pct``.

The target is held to the workload table of the test cases, 108 weight sets
at 1024 x 16. Each set load keeps the array busy for 16 of its 18 cycles, and
each layer after the first costs eight idle cycles per grid row, while the
sequencer waits for the previous layer's last bank writes. A grid row of the
workload takes 864 set loads (108 sets in each of eight segments) and three
layer changes, 864 x 18 + 3 x 8 = 15,576 cycles for 13,824 busy ones, which is
88.75 %, the figure that run 39 measured. Smaller tables reach less, because
the layer changes weigh more. Eight one-group layers at 256 x 32, for example,
take 46 set loads (23 sets in each of two segments) and seven layer changes
per grid row, 736 busy cycles in 46 x 18 + 7 x 8 = 884, about 83 %. That
figure is derived in this way and was not measured.

ECO revision
------------

The ECO revision adds the rounding mode of the interface document, turned on
by ``FRAME_SHAPE.round`` (bit 31). It is made after netlist freeze as a change
to the routed base database, so the base RTL, the flow scripts and
``make signoff`` of the base stay as they are, and the base database still
rebuilds exactly. The RTL change is planned at about 100 gates and one flop.

=================  ==================================================================
Module             Change
=================  ==================================================================
``rpe_registers``  one flop, ``cfg_round``, on ``ring_clk``: cleared by the ring reset,
                   loaded from bit 31 of an accepted ``FRAME_SHAPE`` write, read back
                   in bit 31
``guillemot_rpe``  ``cfg_round`` wired from the registers to the array
``rpe_mac_array``  the first-pass load value of the accumulators, decoded from
                   ``cfg_round`` and the held layer shift ``layer_shift``
=================  ==================================================================

``cfg_round`` reaches the core as a static configuration field, in the same
way as the other ``cfg_*`` fields. It can change only while the core is
stopped, and the crossing entry and the 1.0 ns ``set_max_delay`` of
``u_registers.cfg_*`` cover it with no new constraint.

In the array the load value enters the load mux in front of
``accumulator_operand``, one stage ahead of the accumulator add, so the
24-bit add closes in one cycle as before. The shift comes from ``layer_shift``,
the register beside the array that holds the current set's shift for the
requantizer. It is loaded when the first position of a set enters the
multipliers, so during a first pass it holds that set's own shift, and every
pass of an output group belongs to one layer. A shift s of 1 to 21 sets bit
s-1 of the load value, a larger shift sets bit 20, and a shift of 0 or
``cfg_round`` clear gives zero. Bit 20 is enough for every larger shift,
because no sum reaches 2^20 in magnitude, and it keeps the change to bits 20
to 0 of the load mux. The decoder is shared by the eight columns. With
``cfg_round`` clear the load value is zero and the array is the base
revision's logic.

In the layout the load value is not copied from the patched netlist, whose
decoder reuses the shifter's loaded nets and is nine gates deep. The ECO
script builds it as a predecoder instead. The two low shift bits are
decoded with ``cfg_round`` into four lines and the three high bits into six,
and one AND gate a load bit joins ``product_first`` with one line of each,
so that each of the 21 load lines is three gates from its registers and
feeds one gate at each of the eight columns. That gate, an OR of the
operand's old data input and its load line, sits beside the operand
register. The result is proved equal to the patched netlist at every changed
endpoint.

The new gates are placed among the accumulator operand registers, which the
base placement spreads over x 30 to 170 um, west of the weight banks: each OR
gate beside its register, and the predecoder near their middle (run 19). The
flop joins an existing ``ring_clk``
leaf at the east end and scan chain 7. The clock tree and the macros are not
changed.

The ECO revision is built from patches, which ``make`` applies to a copy:

====================================  ================================================================
File or target                        Use
====================================  ================================================================
``eco/rtl.patch``                     the RTL change, ``diff -u`` of ``rpe_registers.sv``,
                                      ``rpe_mac_array.sv`` and ``guillemot_rpe.sv``
``eco/tb.patch``                      the testbench runs of the rounding mode
``eco/model.patch``                   the rounding mode of the reference model and its cases
``eco/design.patch``                  the bench runs of the ECO revision in ``design.json``
``make eco-sources``                  copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and
                                      ``design.json`` to ``build/eco/``, applies every
                                      ``eco/*.patch``, generates the cases with the patched
                                      model (the base cases must come out unchanged) and points
                                      ``build/eco/design.json`` at the copy
``make eco-synth``                    synthesizes ``build/eco/rtl`` with the base's settings into
                                      ``build/eco_flow``
``make eco-patch``                    regenerates one patch from the edited copy, for example
                                      ``make eco-patch AREA=rtl NAME=rtl``
``make eco-layout``                   the ECO on the base revision's routed layout:
                                      ``eco/eco_layout.tcl`` copies the changed registers' fan-in
                                      cones into it, builds the load value, places the new cells
                                      with every other cell locked and routes them globally
                                      (``eco_patched.odb``); ``eco/eco_repair.tcl`` reads that
                                      afresh, reports the changed endpoints and repairs the new
                                      logic (``eco_grt.odb``); ``eco/eco_route.tcl`` routes it in detail,
                                      fills the rows and counts the changed cells; the flow's
                                      final report and GDS steps follow; 12 threads
``make redo-eco-grt``                 the first half alone, to ``eco_grt.odb``, to judge a change
                                      at global route
``make redo-eco-route``               the second half alone, from ``eco_grt.odb``
``make eco-signoff``                  sign-off of the ECO layout, and the own checks on it
``signoff/guillemot_rpe_eco.toml``    the ECO's sign-off configuration, with the same locked limits;
                                      its function and logic checks run on the patched sources
====================================  ================================================================

A patch is applied without fuzz, so ``make eco-sources`` fails as soon as the
base changes under one of its hunks. You then apply the failed hunks by hand
in ``build/eco`` and regenerate the patch with ``make eco-patch``.
