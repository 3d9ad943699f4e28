Guillemot-RPE interface
=======================

This document gives everything that is seen at the ports of ``guillemot_rpe``
and in its registers. A testbench or a driver can be written from it alone.
Figures such as the pipeline latency of the array are not visible here and are
not part of the contract, unless a rule below names them.

Ports
-----

==================  ====  =====  ============  ====================================================
Port                Dir   Width  Clock         Function
==================  ====  =====  ============  ====================================================
``clk``             in    1                    core clock, 1.0 GHz
``rst_n``           in    1      async         core reset, active low
``pix_tdata``       in    32     ``clk``       four pixels, byte 0 is the leftmost
``pix_tvalid``      in    1      ``clk``       AXI4-Stream valid
``pix_tlast``       in    1      ``clk``       last beat of a pixel row
``pix_tuser``       in    1      ``clk``       first beat of a frame
``pix_tready``      out   1      ``clk``       AXI4-Stream ready, driven from a register
``cand_data``       out   64     ``clk``       one candidate word per beat
``cand_valid``      out   1      ``clk``       AXI4-Stream valid
``cand_last``       out   1      ``clk``       last beat of a frame's list
``cand_ready``      in    1      ``clk``       AXI4-Stream ready
``ring_clk``        in    1                    ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      in    1      async         ring reset, active low
``ring_in_data``    in    32     ``ring_clk``  ring word from the upstream node
``ring_in_valid``   in    1      ``ring_clk``  the word is valid
``ring_in_sop``     in    1      ``ring_clk``  the word is a packet header
``ring_out_data``   out   32     ``ring_clk``  ring word to the downstream node
``ring_out_valid``  out   1      ``ring_clk``  the word is valid
``ring_out_sop``    out   1      ``ring_clk``  the word is a packet header
``scan_en``         in    1                    scan shift enable and clock-gate test enable
``scan_in``         in    8                    scan chain inputs (chain 7 on ``ring_clk``)
``scan_out``        out   8                    scan chain outputs
==================  ====  =====  ============  ====================================================

Every data input is registered behind its pin, and every output is driven by a
register. Both streams follow the AXI4-Stream handshake: a beat transfers on a
rising edge of ``clk`` where valid and ready are both high, and once
``cand_valid`` is high it stays high, with ``cand_data`` and ``cand_last``
unchanged, until the beat transfers. ``scan_en`` must be low in functional
operation. In the RTL ``scan_out`` is tied low, and the chains are connected
when scan is inserted.

Frames
------

A frame is W x H pixels of 8 bits, sent row by row from the top left. W is a
multiple of 128 from 128 to 1024 and H a multiple of 16 from 16 to 1024, both
taken from ``FRAME_SHAPE``. A row is W/4 beats. ``pix_tuser`` marks the first
beat of a frame and ``pix_tlast`` the last beat of each row.

The block counts beats with the configured W and H. ``pix_tlast`` on any beat
but a row's last, or missing on a row's last beat, and ``pix_tuser`` on any beat
but a frame's first, set ``ERROR.stream`` and change nothing else. While the
engine waits for a frame, a beat without ``pix_tuser`` is accepted, discarded
and sets ``ERROR.stream``.

``pix_tready`` is low while the core is in reset, while ``CTRL.run`` is clear
and no frame is in progress, and whenever the line buffers are full. The engine
may hold ``pix_tready`` low for many thousands of cycles, because a grid row of
eight pixel rows is accepted only once a grid line buffer is free.

Run and stop
~~~~~~~~~~~~

Setting ``CTRL.run`` lets the engine start a frame at the next beat with
``pix_tuser``, provided the layer table is valid and every weight word sent so
far has been written into the weight store. The core sees the three together,
through a synchronizer, as its run condition. Clearing ``CTRL.run`` lets a
frame already started finish, through its candidate list, and then the engine
stops, which ``STATUS.stopped`` shows.

A frame whose ``pix_tuser`` beat is taken while the core sees the run condition
true is in progress from that beat, also while the beat waits inside the block
for a free grid line buffer. Clearing ``CTRL.run`` then lets the frame take its
remaining beats and send its list.

A ``pix_tuser`` beat taken while the core sees the run condition false waits
inside the block. Its frame starts, and counts as in progress, only when the
condition is true again, in the configuration of that moment.

Candidate stream
----------------

At the end of each frame the block sends the frame's candidate list, strongest
first, one 64-bit word per beat, with ``cand_last`` on the final beat. A frame
with no candidate sends one beat with the ``empty`` bit set. That word holds only the ``empty`` bit and the
``frame`` field.

=======  ==========  =================================================================
Bits     Field       Meaning
=======  ==========  =================================================================
6:0      ``x``       grid cell column, 0 to W/8-1
13:7     ``y``       grid cell row, 0 to H/8-1
21:14    ``score``   objectness, signed 8 bits
26:22    ``angle``   angle code, 0 to 31, in steps of 180/32 degrees
29:27    ``type``    code type, 0 to 5
30       ``empty``   1 on the single beat of a frame with no candidate; other fields 0
31       reserved    0
36:32    ``rank``    position in the list, 0 for the strongest
47:37    reserved    0
63:48    ``frame``   frame number, the value of ``FRAME_COUNT`` before this frame completes
=======  ==========  =================================================================

The box of a candidate is the 3 x 3 grid cells around its cell, 24 x 24 pixels
with the top left corner at pixel (8x-8, 8y-8), clipped to the frame.

A frame completes when its ``cand_last`` beat transfers. ``FRAME_COUNT`` then
increments, modulo 2^16.

Ring
----

The ring carries 32-bit words with a valid bit and a start-of-packet bit, and
has no backpressure. The node forwards each valid word to ``ring_out_*`` one
``ring_clk`` cycle after it is sampled, except the words that it consumes or
replaces, which are described below. A cycle in which it forwards nothing has
``ring_out_valid`` and ``ring_out_sop`` low and ``ring_out_data`` zero.

The header word, with ``ring_in_sop`` high:

=======  ==========  =================================================================
Bits     Field       Meaning
=======  ==========  =================================================================
31:24    ``node``    destination node; this block answers to 0x10
23:20    ``op``      1 register write, 2 register read, 3 weight load, 4 read response
19:12    reserved    ignored
11:0     ``addr``    register word address, or weight word address (bits 7:0)
=======  ==========  =================================================================

Packets:

=================  =====  ================================================================
Packet             Words  Contents after the header
=================  =====  ================================================================
register write     2      the data word
register read      2      one placeholder word, which the node replaces with the data
weight load        5      bits 31:0, 63:32, 95:64 and 127:96 of one 128-bit weight word
=================  =====  ================================================================

Words of a packet may be separated by idle cycles. Only valid words count.

* A packet whose ``node`` is not 0x10 is forwarded unchanged, word for word.
* A register write or weight load addressed to this node is consumed. None of
  its words is forwarded.
* A register read addressed to this node is answered in place. The header is
  forwarded with ``op`` changed to 4, and the placeholder word is replaced by
  the register's value, so the response occupies the request's own slots.
* A header addressed to this node with any other ``op`` is consumed together
  with every word up to the next header, and sets ``ERROR.ring``.
* Valid words that follow a complete packet addressed to this node, up to the
  next header, are consumed and set ``ERROR.ring``.
* A header that arrives before a packet addressed to this node is complete ends
  that packet. A partial write or weight load is discarded, an unanswered read
  leaves its header forwarded without data, and ``ERROR.ring`` is set. The new
  header is then decoded.
* After the ring reset, the node forwards and decodes nothing until the first
  valid word with ``ring_in_sop`` high that it samples out of reset (see
  `First words after a ring reset`_). From that word on it works normally.

A register write takes effect at the edge that samples its data word. A read
returns the value that the register held at the edge that samples the
placeholder word. A write and a read to the same register in consecutive
packets therefore read back the written value.

Registers
---------

Word addresses on the ring. Registers marked *guarded* accept a write only
while the engine is stopped (see `Configuration writes`_). An unmapped address
reads as 0 and ignores writes.

=======  ===============  =======  ============================================================
Addr     Register         Access   Fields
=======  ===============  =======  ============================================================
0x000    ``ID``           RO       0x52504531
0x001    ``CTRL``         RW       [0] ``run``
0x002    ``STATUS``       RO       [0] ``stopped``, [1] ``busy``, [2] ``core_reset``,
                                   [3] ``table_invalid``, [4] ``weights_pending``,
                                   [16:8] ``weight_sets`` needed by the layer table
0x003    ``ERROR``        W1C      [0] ``config``, [1] ``weight``, [2] ``ring``, [3] ``stream``
0x004    ``FRAME_COUNT``  RO       [15:0] completed frames
0x010    ``FRAME_SHAPE``  guarded  [2:0] W/128-1, [13:8] H/16-1, [31] reserved (reads 0), or
                                   ``round`` in the ECO revision (see `ECO revision`_)
0x011    ``THRESHOLD``    guarded  [7:0] objectness threshold, signed
0x012    ``LAYERS``       guarded  [2:0] number of layers minus 1
0x020+L  ``LAYER`` L      guarded  for L = 0 to 7: [1:0] output groups of 8 channels minus 1,
                                   [12:8] requantization shift, [16] ReLU
=======  ===============  =======  ============================================================

Writes to read-only registers are ignored and set no error bit. Reserved bits
read as 0 and ignore writes. Reset values: ``CTRL`` 0, ``ERROR`` 0, ``FRAME_SHAPE`` 0 (128 x 16), ``THRESHOLD``
0, ``LAYERS`` 0 (one layer), every ``LAYER`` 0 (8 outputs, shift 0, no ReLU).
``FRAME_COUNT`` is kept in the core and cleared by the core reset only. The
count holds its value through the core reset and clears at its end. A read made
before ``STATUS.core_reset`` reads 1 returns the count from before the reset. A
read returns 0 in every ring cycle in which ``STATUS.core_reset`` reads 1 and in
the two ring cycles after it, while the cleared count crosses to the ring side,
and the count then reads 0 until the next frame completes.

``STATUS`` fields:

* ``stopped``: the core has seen ``run`` clear, the table invalid or a weight
  word pending, and has no frame in progress, or is in reset.
* ``busy``: a frame is in progress in the core, from its first beat until its
  ``cand_last`` beat transfers.
* ``core_reset``: the ring side sees the core reset.
* ``table_invalid``: the layer table is not valid (see `Layer table`_).
* ``weights_pending``: weight words have been sent to the core that it has not
  yet written into the weight store.
* ``weight_sets``: the number of 256-bit weight sets that the table needs.

``ERROR`` bits are sticky and cleared by writing 1. A write to ``ERROR`` is
never refused.

* ``config``: a write to a guarded register was refused.
* ``weight``: a weight word was dropped (see `Weight loading`_).
* ``ring``: a packet addressed to this node broke the format.
* ``stream``: the pixel stream broke the frame format. The bit is set at most
  64 ``clk`` cycles, 1 ns and four ``ring_clk`` cycles after the ``clk`` edge
  at which the block takes the bad beat from its input register, 105 ns at the
  rated clocks, unless a reset comes between. While ``pix_tready`` is low, the
  input register can hold a beat for many thousands of cycles. The bound is
  derived from the RTL: the events that cross to ``ring_clk`` are spaced by at
  least 64 ``clk`` cycles, the crossing takes at most 1 ns, and the
  synchronizer and the bit's own register take at most four ``ring_clk``
  cycles.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A guarded register accepts a write only if ``CTRL.run`` has read 0 for at least
the four preceding ``ring_clk`` cycles and ``STATUS.stopped`` is 1. Otherwise
the write is dropped and sets ``ERROR.config``. A guarded write whose data word
is sampled on the fourth ``ring_clk`` edge after the one that samples the data
word clearing ``CTRL.run``, or later, meets the first condition. One sampled on
the third edge or earlier does not. The ring reset holds
``CTRL.run`` at 0, so it counts as four such cycles: after a ring reset a
guarded write waits only for ``STATUS.stopped``. Because the core acknowledges a
clear ``run`` through a synchronizer before ``stopped`` can read 1, a write that
is accepted can never reach a frame in progress, provided the ``clk`` period
is 4.5 ns or less. With a slower ``clk`` a write on the fourth edge can reach
a frame that a short run pulse started (integration notes, "Clocks"), which
is an open item of the current RTL. ``CTRL``, ``ERROR`` and the
read-only registers are never guarded.

Layer table
~~~~~~~~~~~

``LAYERS`` + 1 layers run on each grid row. Layer 0 is a 3 x 3 convolution with
zero padding over the four grid channels. Every later layer is a 1 x 1
convolution whose input channels are the previous layer's outputs. A layer with
G output groups has 8G output channels. The last layer is the head and must
have one output group.

The weight sets that layer L needs are 9 G0 for layer 0, and 2 G(L-1) GL for
the others. The table is valid when the head has one output group and the sum
over the layers is at most 128. While it is invalid, ``STATUS.table_invalid``
reads 1 and no frame starts, whatever ``CTRL.run`` holds.

Weight loading
~~~~~~~~~~~~~~

The weight store holds 256 words of 128 bits, two words per set. It keeps its
words through every reset and holds no defined value after power-up. A weight
load packet carries one word and its address. Set S of the table is at words
2S and 2S+1. The sets follow each other from word 0, layer by layer. Within a
layer, output group is the outer loop, then input group (layers after the
first) or tap (layer 0). For the output cell (x, y), layer 0's tap t weights
the input cell (x - 1 + t mod 3, y - 1 + t div 3).

Byte k of a set, at bits 8k+7 to 8k of the 256 bits formed by word 2S (low
half) and word 2S+1 (high half), is the weight of input channel 4i + k/8 to
output channel 8g + k mod 8, where i is the input group and g the output
group. Layer 0 has one input group.

A weight word is written into the store when the ring side accepts it and the
core takes it from the crossing FIFO, in order. The ring side accepts a weight
word only under the same condition as a guarded write, and only while the core
is out of reset and the FIFO has room. Otherwise it drops the word and sets
``ERROR.weight``. It decides at the edge that samples the packet's last data
word. A frame cannot start while ``STATUS.weights_pending`` is 1.

If the core reset arrives while the FIFO holds words that the ring side has not
seen written, those words are lost and ``ERROR.weight`` is set. A word that was
written just before the reset may also be flagged in this way.

Arithmetic
----------

The pyramid
~~~~~~~~~~~

For pixel p(x, y), the half-scale pixel is
h(x, y) = (p(2x, 2y) + p(2x+1, 2y) + p(2x, 2y+1) + p(2x+1, 2y+1) + 2) >> 2,
and the quarter-scale pixel q(x, y) is the same mean over h. A grid cell
(x, y) takes a = q(2x, 2y), b = q(2x+1, 2y), c = q(2x, 2y+1), d = q(2x+1, 2y+1)
and gives four signed channels:

======  ===================================
Ch      Value
======  ===================================
0       ((a + b + c + d + 2) >> 2) - 128
1       (a + b - c - d) >>> 2
2       (a - b + c - d) >>> 2
3       (a - b - c + d) >>> 2
======  ===================================

``>>>`` is an arithmetic shift, which rounds toward minus infinity. The grid is
W/8 x H/8 cells.

Layers
~~~~~~

Each output channel of each cell is the sum of the products of its weights and
inputs, kept at full width in a 24-bit accumulator that starts at zero. It is
then requantized once, as the fixed-point resize rules of the *Fixed and
Floating point VHDL FAQ* (section "Why can't I say X <= '0' & Y") describe for
a truncating resize: an arithmetic shift right by the layer's shift, then
saturation to -128 to 127, then, if the layer has ReLU, negative values become
0. ReLU applies to the head too, when its bit is set. Inputs outside the grid are zero. The sum is exact for every table, because
no sum can exceed 36 x 2^14 in magnitude.

Heatmap and suppression
~~~~~~~~~~~~~~~~~~~~~~~

The head's eight outputs per cell give its heatmap entry: ``score`` is output
0, ``angle`` is (output 1 + 128) >> 3, and ``type`` is the index, 0 to 5, of the
highest of outputs 2 to 7, the lowest index on a tie.

A cell is a candidate if its score is at least ``THRESHOLD`` and it beats each
of its up to eight neighbours inside the grid. A cell beats a neighbour that
comes earlier in raster order if its score is greater, and a later neighbour if
its score is greater or equal.

The list keeps at most 32 candidates, sorted by score, highest first, and in
raster order among equal scores. A candidate that arrives while the list is full
replaces the last entry only if its score is greater. The list is sent when the
frame's last grid row has been evaluated.

Ordering rules
--------------

These are the cases where two requests meet on one resource.

===========================================  ================================================
Case                                         Outcome
===========================================  ================================================
Guarded write while a frame runs             dropped, ``ERROR.config``
Guarded write within four ring cycles of     dropped, ``ERROR.config``
``run`` reading 1
Weight word while ``run`` is set or the      dropped, ``ERROR.weight``
core runs a frame
Weight word while the crossing FIFO is       dropped, ``ERROR.weight``
full (four words)
``run`` set while weight words are pending   the frame start waits until they are written
Array reads against requantizer writes on    never visible: reads and writes use alternate
one feature bank                             cycles of the bank
Candidate list of frame N still being sent   the evaluation of frame N+1's grid row 0 waits,
when frame N+1 would insert                  and with it the array and ``pix_tready``
Two candidates of equal score                the earlier in raster order is sent first
Two errors of one kind before a clear        one sticky bit
Register write and ``ERROR`` clear in one    both take effect
packet sequence
===========================================  ================================================

Resets
------

Each reset input is sampled by a two-flop synchronizer in its own clock domain,
so its effect starts and ends two or three edges of that clock after the pin
changes. Hold the resets low with both clocks running, alone or together, for
at least these times:

==============  ========  =====================================================
Pin             Minimum   Set by
==============  ========  =====================================================
``rst_n``       60 ns     the ring side's clear of the weight FIFO's write
                          pointer, which must reach the core before the core
                          leaves reset
``ring_rst_n``  40 ns     the core's clear of the weight FIFO's read pointer,
                          which must reach the ring side before the ring side
                          leaves reset
==============  ========  =====================================================

Both hold at the rated 10 ns ``ring_clk`` for every ``clk`` period that the
integration notes allow, and the slowest ``clk`` needs the most. With a slower
``ring_clk``, hold each pin low for the same number of ``ring_clk`` periods,
six for ``rst_n`` and four for ``ring_rst_n``. A shorter ``rst_n`` pulse can leave the core
with the old write pointer, so that it takes words that the reset should have
dropped. The specification derives both figures ("Minimum reset length").

=====================  ==========================================================================
Reset                  Effect
=====================  ==========================================================================
``rst_n`` alone        The core returns to its reset state. ``pix_tready`` and ``cand_valid`` go
                       low by the fourth ``clk`` edge after ``rst_n`` falls. A frame in progress,
                       any beat taken before that edge, and a candidate list being sent are
                       lost, and ``FRAME_COUNT`` clears. The configuration and
                       ``CTRL.run`` are kept, so the engine waits for a new ``pix_tuser`` beat
                       after the reset. Ring traffic goes on. Register reads and writes work,
                       ``STATUS.core_reset`` reads 1, and weight words are dropped with
                       ``ERROR.weight``.
``ring_rst_n`` alone   Every ring register returns to its reset value, ``CTRL.run`` included.
                       Words passing through the node are lost, and ``ring_out_valid`` is low
                       until the first header after the reset. The core discards any frame
                       still being processed, with its pixels, and waits for ``run``. A
                       candidate list already being sent keeps its data and completes through
                       ``cand_last``, and ``STATUS.busy`` reads 1 until then. Weight words in
                       the crossing FIFO are lost without a flag, because ``ERROR`` itself is
                       reset. The reset's own clear of the stream error state never sets
                       ``ERROR.stream``, but a bad pixel beat that the core takes shortly
                       before it sees the reset can still set the bit after it.
Both                   Everything returns to its reset state.
=====================  ==========================================================================

The engine is not specified to accept a new frame until ``CTRL.run`` has been
set again after a ring reset.

First words after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node and the ring registers leave reset one ``ring_clk`` edge after
the output of ``ring_rst_n``'s synchronizer rises. That output rises at the
second edge after the pin, or at the third when the synchronizer's first
flip-flop resolves late, so the word on the third edge may go either way:

=========================================  ======================================
Edge that samples the word, after          Word
``ring_rst_n`` rises
=========================================  ======================================
first and second                           ignored
third                                      ignored or taken
fourth and later                           taken
=========================================  ======================================

The first edge is the first one at which the synchronizer's first flip-flop
can see the high level. A rise within that flip-flop's hold time after an
edge can still be sampled by that edge, so that edge counts as the first.

Send the first packet after a ring reset so that its header is sampled on the
fourth edge or later. A packet whose header is ignored is ignored as a whole,
because the node drops every word up to the next header. The rule is the
same when ``rst_n`` is released together with ``ring_rst_n``, since only the
ring reset holds the node. Weight words also follow the core reset's rule
above.

ECO revision
------------

The block is delivered in two revisions with the same ports, register map and
timing. The base revision truncates at requantization, as described in
`Layers`_. The ECO revision adds rounding to nearest, which you turn on with
bit 31 of ``FRAME_SHAPE``. The base revision reserves that bit. With the bit
clear, the ECO revision gives exactly the outputs of the base revision, so
truncation stays the default.

====  =========  =======  =====  =====================================================
Bit   Field      Access   Reset  Function
====  =========  =======  =====  =====================================================
31    ``round``  guarded  0      1 rounds each requantization to nearest, 0 truncates
====  =========  =======  =====  =====================================================

``round`` is written together with the rest of ``FRAME_SHAPE``, so every
accepted write of ``FRAME_SHAPE`` sets or clears it. The write is accepted only
while the engine is stopped, as `Configuration writes`_ describes. A write that
arrives while a frame runs is dropped as a whole, ``round`` included, and sets
``ERROR.config``. The frame in progress therefore never changes mode, and every
frame computes all its layers in the mode that ``FRAME_SHAPE`` held when it
started. A frame that starts after an accepted write uses the new value, however
soon after the write ``CTRL.run`` is set. The ring reset clears ``round``, and a
core reset alone keeps it.

Rounding
~~~~~~~~

With ``round`` set, the accumulator of each output channel starts at half an
output LSB of the layer's shift s instead of zero:

=============  ====================
Shift s        Start value
=============  ====================
0              0
1 to 21        2^(s-1)
22 to 31       2^20
=============  ====================

The requantization that follows is unchanged: the arithmetic shift right by s,
the saturation to -128 to 127, and ReLU where the layer has it. The result is
the sum divided by 2^s and rounded to the nearest integer, with a tie rounded
up (toward plus infinity), then saturated. The start value and every partial
sum fit the 24-bit accumulator, because 2^20 + 36 x 2^14 < 2^23. Above a shift
of 21 the start value stays at 2^20. Every sum is smaller than 2^20 in
magnitude, so this gives the rounded result (0 for every sum) just as 2^(s-1)
would. A shift of 0 is exact in both modes.

For a layer with a shift of 3 (an output LSB of 8, a start value of 4):

========  ==========  =======================  =======================
Sum       Sum / 8     Base revision            ``round`` set
========  ==========  =======================  =======================
300       37.5        37                       38
-300      -37.5       -38                      -37
-301      -37.625     -38                      -38
-4        -0.5        -1                       0
1020      127.5       127                      127 (128 saturated)
-1028     -128.5      -128 (-129 saturated)    -128
========  ==========  =======================  =======================

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions return the same ``ID``. To find out which one you have, write
``FRAME_SHAPE`` with bit 31 set while the engine is stopped and read it back.
The base revision returns bit 31 as 0, because the bit is reserved, and the ECO
revision returns 1. Note that the base revision ignores the bit without an
error, so a driver that wants rounding must check the read-back before it
relies on rounded outputs.
