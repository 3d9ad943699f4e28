Design review
=============

The plan was reviewed before design work, by readers who had only the
requirements and the plan and worked concrete cases through it. A second
reading of the plan added five cases. Each row gives the failing case, its
severity, what was changed, and the test or run that covers it. The bench runs
are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Eight 32-channel layers need 236 weight sets, but the two weight banks
       hold 128, and weights cannot be reloaded during a frame.
     - At most 128 sets. The registers compute the sets that the layer table
       needs and block frame starts while it needs more.
     - Bench run ``guard`` (a 140-set table sets ``table_invalid`` and no
       frame starts); run ``workload`` at 108 sets.
   * - DR-2
     - high
     - A separate address register after the decision made the weight swap
       six edges long, one over the limit.
     - The decision register is the bank address register, so the set is
       complete on the fifth edge.
     - Assertion in ``rpe_mac_array``, active in every bench run; placed
       timing of the weight path.
   * - DR-3
     - medium
     - Choosing the column count from the cell count breaks the throughput,
       the swap limit or the bank word.
     - ``COLS`` stays at 8.
     - Array synthesized alone at 6, 8 and 12 columns (run record of the
       first synthesis).
   * - DR-4
     - high
     - A ring reset in the middle of a weight packet let a data word be
       decoded as a header, and a later word written to a register.
     - Start-of-packet bit on every header. After a reset or a broken packet
       the node waits for the next one.
     - Bench run ``ring`` (ring reset at each word of a weight packet, then a
       write and a read).
   * - DR-5
     - high
     - With the registers behind a core-domain FIFO, a read during a core
       reset was never answered.
     - Registers live in the ring domain and reads are answered in place.
       Weight words during a core reset are dropped and flagged.
     - Bench run ``core_reset``.
   * - DR-6
     - high
     - A read response inserted into an idle slot overwrote the next packet.
     - The response replaces the request's placeholder word.
     - Bench run ``ring`` (other nodes' packets back to back around every
       read).
   * - DR-7
     - medium
     - A rounding enable in a control register could change in the middle of
       a frame.
     - The enable is the reserved bit 31 of ``FRAME_SHAPE``, which is
       guarded.
     - Bench run ``guard``.
   * - DR-8
     - medium
     - Soft blockages over whole channels left too little room for the logic.
     - Only a strip a few um deep in front of each pin edge is blocked.
     - First placement run: density map and layout picture in ``runs/``.
   * - DR-9
     - rejected
     - Hold at the input ports was said to need about 330 ps of delay cells.
     - Not a fault: port delays count from the mean clock arrival at the
       registers.
     - Sign-off timing of ``func`` at FF, hold on the ``pix_`` and
       ``cand_ready`` inputs.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - The ring side saw the core idle through a two-cycle synchronizer, so a
       shape write right after a frame started was accepted.
     - A guarded write needs ``run`` clear for four ring cycles and the core's
       synchronized ``stopped``, which the core raises only after it has seen
       ``run`` clear and finished its frame. Frames start only while the
       synchronized ``run`` is high.
     - Bench run ``guard``.
   * - SR-2
     - high
     - With ``cand_ready`` held low, the next frame's candidates were sorted
       into the list still being sent.
     - The sequencer does not start the head layer of a row that would
       insert while the previous list is being sent. The stall reaches
       ``pix_tready``.
     - Bench run ``small`` (``cand_ready`` held low for 12,000 cycles
       while the next frame runs).
   * - SR-3
     - medium
     - A weight word pushed just before a core reset was lost without a flag.
     - When the ring side sees the core reset while its view of the FIFO is
       not empty, it sets ``ERROR.weight``.
     - Bench run ``core_reset``.
   * - SR-4
     - medium
     - A ring reset alone left undefined what happens to a list being sent.
     - Only frames still being processed are discarded. A list being sent
       completes through ``cand_last``.
     - Bench run ``ring_reset``.
   * - SR-5
     - medium
     - After a ring reset the node forwarded a leftover data word, which a
       downstream node took as the data of an earlier header.
     - After a reset the node forwards nothing until the first header.
     - Bench run ``ring``.
