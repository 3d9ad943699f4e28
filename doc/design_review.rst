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

After RTL freeze
----------------

Four items were found after the RTL freeze, by reading the RTL and the
verification record against the interface document. The RTL fix is in
commit f295bf7, and the bench checks came first, in 80c2e9c.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - FR-1
     - medium
     - A ring read of ``FRAME_COUNT`` in the first ring cycle in which
       ``STATUS.core_reset`` reads 1 returned the count from before the
       reset. This happened when the ring edge that took the core reset came
       less than one ``clk`` period after it, before the count cleared. The
       clear changes several bits of the Gray-coded count at once, so a ring
       edge during the change can also return a value that is neither the
       old count nor 0.
     - The core clears the count in the first cycle after its reset. The ring
       side reads ``FRAME_COUNT`` as 0 while it sees the core reset and for
       one ring cycle after it, which covers the clear's way through the
       synchronizers.
     - Bench run ``core_reset`` (seeds 5 and 11), with ``FRAME_COUNT`` read
       back to back across core resets placed 1 ns apart. It fails on the
       frozen RTL and passes on the fix.
   * - FR-2
     - medium
     - The core cleared the weight FIFO's read pointer as its reset started,
       while the ring side went on sampling it for two or three ring cycles.
       The ``ERROR.weight`` flag of SR-3 relied on the core reset reaching
       the ring side before the cleared pointer, and two independent
       crossings give no such order. With the write pointer wrapped to 0
       (eight words pushed since the last reset), a core reset crossing
       slower than the pointer's by more than one ``clk`` period made the
       ring side see the FIFO empty, and the lost words were not flagged.
     - The read pointer holds through a core reset and clears in the first
       cycle after it, while the ring side still holds its pointer
       synchronizer in reset. The flag then depends on the core reset alone.
     - Bench run ``min_reset`` (seeds 7 and 9), with core resets at each of
       the eight FIFO positions against a weight word in flight. RTL
       simulation has no crossing delays, so this run checks the fixed
       behaviour but cannot show the race on the frozen RTL. It passes on
       both.
   * - FR-3
     - low
     - The surviving mutant that inverts bit 2 of ``head_quiet`` in
       ``rpe_sequencer`` was argued only from the timing of the twelve runs.
     - The testbench's list of weaknesses now argues from the structure that
       no input sequence can tell the mutant apart: the count is read only
       together with ``nms_row0_ready``, which cannot rise within the count's
       last four cycles. No run was added, because none can fail.
     - Mutant check of the sign-off command (the survivor stays listed).
   * - FR-4
     - low
     - The floorplan check's count of signal wires above M7 had never been
       seen to fail.
     - A database with one M8 signal wire added
       (``scripts/floorplan_faults.tcl``) makes it fail.
     - ``runs/own_checks.rst``.

Closure revision
----------------

The revised floorplan and power grid were read once against the budgets and
the facts of the first routed layout, by a reader who had only the
requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - CR-1
     - rejected
     - Feeding every M9 strap at both ends, in place of one mid-height point
       on every third strap, was said to take the SoC mesh's drop out of the
       check: 59.8 mA a rail crosses the SoC's mesh to the strap ends, in
       series with the block's 12.6 mV.
     - Not a fault of the block. The 2 % is the block's own share, measured
       from its supply pins where the SoC's continuous M9 straps enter at the
       north and south edges. The SoC's drop up to there is its own budget.
       The specification says so, and the integration notes give the current
       at each strap end.
     - Integration notes, "Supply"; sign-off's feed points at both ends of
       every M9 strap (``make power-sources`` compares them with the
       floorplan); the IR drop of run 13.
   * - CR-2
     - high
     - With the current entering at the long edges, only M9 (1.6 um every
       16 um a rail, about 17.7 ohm a strap) carried it up to 35 um to
       mid-height: 3.8 mV at best for 37.7 mW against the 2 mV given to M9
       and M8, and about 9.1 mV at the west end.
     - Full-height M7 straps taking about a quarter of M7's tracks, M9
       straps at 2.0 um every 6 um a rail, M8 straps tying them, and a budget
       of 4.5 mV for M9, M8 and M7 (specification, "Power"). The west end
       sets the densities.
     - Sign-off's IR drop on run 13's routed layout, with the split read
       from its voltages; M7 usage at run 13's global route.
   * - CR-3
     - medium
     - M5 straps over the supply stripes of the fakerams on their side take
       the M5 tracks of the pin row, because the stripes start 48 nm from
       the pin edge: 608 pins over the four banks would be left with only
       wrong-way M4 access.
     - No M5 strap runs over a fakeram. Its vertical M4 supply pins are
       crossed by the M6 straps through stacked vias instead, and no M6
       strap lies within 1 um of its pin edge.
     - Pin access alone on run 13's placed database (no macro pin without
       an access point), then the routed layout's marker count.

Release review
--------------

Release 1.0 (commit e256111) was read as a hand-off, and ``make signoff`` was
run once from a clean checkout of it. The reading found one fault in the
interface document and one check made too kind. Both are fixed in release
1.1 without a change to the RTL, the constraints or the flow. The
reset-length check found two further cases, which stayed open in release
1.1 and are closed after it by a rule in the interface document and a
change to the bench (RR-3 and RR-4). The release run found that the ECO
stage did not repeat itself, and its one script fix is in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-1
     - high
     - The 40 ns minimum reset did not cover the weight FIFO's write-pointer
       clear after a core reset alone. With ``core_rst`` late to rise and
       early to fall, and ``u_core_rst_ring_sync`` late, the ring side clears
       ``write_gray`` up to 40 ns after ``core_rst`` rose, and the clear
       reaches the core's pointer synchronizer up to 2 ns after its first
       sample. The core takes the old write pointer and writes a stale word
       into a weight bank.
     - The specification derives each reset's minimum from its worst case
       ("Minimum reset length"): ``rst_n`` 60 ns and ``ring_rst_n`` 40 ns,
       stated in the interface document. Every reset test of the bench runs
       at these lengths.
     - ``make reset-length`` (run 23): the 40 ns core reset with late
       synchronizers and a 1.0 ns crossing delay fails at a candidate beat,
       and every run at the new minimum passes. Bench runs ``min_reset``,
       ``core_reset`` and ``ring_reset`` at the new lengths.
   * - RR-2
     - medium
     - The ECO revision's ``[frozen]`` table excepted ``_*_``, which matches
       every cell that synthesis named by a counter, most of the base's
       gates among them, so a moved or resized gate there went unseen.
     - The exception names the ten cells that the ECO changes on purpose,
       with a reason for each (``signoff/guillemot_rpe_eco.toml``).
     - Sign-off's frozen, goals and equiv checks on run 21's layout (run
       24), with every excepted name matching a change.
   * - RR-3
     - medium
     - With ``u_ring_rst_sync`` resolving late, the ring node also ignores
       the word sampled on the third ``ring_clk`` edge after ``ring_rst_n``
       rises, where the interface document promised that only the first two
       are ignored. A two-flop synchronizer lets go at the second or the
       third edge, so no reset length keeps that promise.
     - The interface document gives the rule that the synchronizer allows
       ("First words after a ring reset"): the words on the first two edges
       are ignored, the third may be ignored or taken, and the node takes
       every word from the fourth. The specification and the integration
       notes point there. The bench reads ``CTRL`` from the fourth edge
       after a ring reset, alone and with the core reset, and tells from the
       node's output whether it took a read header on the third edge.
     - ``make reset-length`` (run 29): ``ring`` seed 3 and ``ring_reset``
       seed 6 with ``u_ring_rst_sync`` late pass, and ``ring`` seed 3 with
       the read moved to the third edge fails with the synchronizer late and
       passes without it. Bench runs ``ring`` and ``ring_reset``.
   * - RR-4
     - low
     - A ``core_reset`` run with ``u_core_rst_ring_sync`` resolving at random
       read ``FRAME_COUNT`` as 3 in a ring cycle where ``STATUS.core_reset``
       read 1. The run reads the two registers in two resets at one
       alignment, and in the failing pair the synchronizer resolved at the
       third edge in one reset and at the second in the other.
     - None to the design. The bench gives the four resets of one alignment
       one key, and the synchronizer model resolves the changes under a key
       alike, so the paired reads judge the reset's first ring cycle in
       random mode too. The alignments still draw different resolutions.
     - ``make reset-length`` (run 29): the paired check passes on the RTL
       with the synchronizers late, late on rise, late on fall and random,
       and fails on a copy of ``rpe_registers`` that hides the count only
       while ``core_rst_ring`` is high, with and without random resolution.
   * - RR-5
     - medium
     - The ECO stage drew its random simulation patterns from Tcl's
       ``rand()`` without a seed, and Tcl seeds it from the clock. Which
       layout nets the stage reuses for the patched logic depends on those
       patterns, so the same inputs gave different layouts: run 25 reused 16
       nets and added an ``AND5x1`` (230 cells), where another run of the
       stage's first half on the same databases reused 13 and added 229, as
       run 21 had. Release 1.0's ECO layout could not be shown to rebuild.
     - Each leaf's patterns come from a generator started from the seed and
       the leaf's name (``eco/netlist_compare.tcl``), so a run no longer
       depends on the clock or on the order of requests.
     - Two runs of the first half with the fix gave the same databases, and
       run 26 rebuilt the ECO layout with the fix: its final netlist and DEF
       equal run 21's.

Hold recovery revision
----------------------

The plan's hold recovery revision was read once against the release layout's
records (hold figures, measurements, scan stitch, flow settings, clock tree
hooks and the ECO's layout script) by a reader who had no part in it. The
rows below give the faults found and the runs that cover them. Run 39 is the
base layout that ``make`` builds with the revision.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - HR-1
     - high
     - A hold repair on the routed base that relies on an incremental
       detailed route cannot finish on this layout, which stopped at pass 2
       with DRT-1231 on a pin that the route had not touched. A stage that
       routes every net again after it repairs changes the wires that it
       repaired against.
     - The hold floor stage (``flow/hold_floor.tcl``) runs its repair only
       where the routed base's extraction finds an endpoint under +5 ps. It
       then routes as the ECO does (global route for the changed nets, a full
       detailed route), extracts and checks again, and reports the cells that
       it adds. The repair margins before it are set so that it should find
       nothing.
     - The stage passed release 1.1's routed base on its extraction (every
       endpoint within 0.01 ps of sign-off's record) and failed on a missing
       database and on constraints that leave registers unclocked. On run
       39's routed base it found no endpoint under the floor (worst +9.65 ps
       at FF) and added no cell.
   * - HR-2
     - high
     - The ECO routes every net again, which moved a base endpoint by 3.1 ps
       in release 1.0, and the ECO could not repair a base path, since its
       repair leaves every base cell alone and it had no hold step. A base
       repaired to just above zero would fail in the ECO.
     - The base keeps every hold endpoint at +5 ps or more at sign-off
       (margins and the hold floor stage). The ECO stage checks hold after
       its route (``eco/eco_hold.tcl``) and may buffer base nets within its
       300 cells, and ``eco/eco_frozen.tcl`` checks that the frozen
       exceptions name exactly the cells that the ECO changes.
     - On release 1.1's ECO layout the check read +14.69 ps and passed, and
       with a raised test floor it added delay cells up to the 300-cell
       limit and failed beyond it. The frozen check passed on that layout and
       failed on an extra and on a missing name. In run 39 the ECO on the
       new base read +8.0 ps at FF after its route, 1.6 ps under the base at
       the same endpoint, added no hold cell (236 cells in all) and passed
       sign-off.
   * - HR-3
     - high
     - The 25 ps repair margin rested on a 14 ps gap read on a layout that was
       not kept, and the 7.0 ps gap of the release layout is the difference
       between two worst figures at different endpoints. At single endpoints
       near the margin the error of the flow's view reaches 9.4 ps (a scan
       input) and 12.4 ps (an SRAM address).
     - The specification derives the margin by endpoint class from the error
       at single endpoints (Clock tree, Hold repair): 14.4 ps for scan
       inputs, 12.5 ps for flop inputs and 17.4 ps for SRAM inputs with the
       +5 ps floor. One margin serves a repair call, so both steps use 18 ps.
     - Runs 33 to 36 at global route (hold buffers by class, flow's hold
       view), and run 39 against its extraction: worst +9.6 ps at FF, and a
       95th percentile of 13.6 ps at the endpoints under 18 ps.
   * - HR-4
     - medium
     - The SRAM clock lead was aimed and measured at SS only, while the
       macros' hold that it serves is checked at FF, and no tree net near the
       west end arrives early enough to give those regfiles a lead.
     - Each SRAM is aimed at 45 ps ahead of the registers that drive its
       inputs, at FF, derived from the release layout's input hold and setup
       (run 32). The clock report gives each SRAM's lead at FF and SS, its
       input setup and hold and the hold buffers in front of it. The
       west-end regfiles take the earliest net in reach, and delay cells meet
       the rest of their hold.
     - Run 32 (release layout), runs 35 to 38 at the tree, and the clock
       report on run 39: leads of 43.8 to 59.3 ps at FF at the east end
       (``u_fmap1`` 27.5 ps), with no delay cell in front of those macros.
   * - HR-5
     - medium
     - One don't-use list per stage cannot keep the ``HB`` delay cells to
       hold repair: the flow's repair after global route, and the tree
       hook's, repair setup and hold in one call.
     - Both hooks repair design, then setup, then hold on a call of its own
       (``flow/repair_hold.tcl``), which alone admits ``HB1xp67`` to
       ``HB4xp67``. The hook after global route takes the place of the flow's
       incremental repair.
     - Runs 33 to 36 and 39: the hold buffers are ``HB4xp67`` (1,146 of
       1,150 in run 39, the rest resized by setup repair), and ``HB`` cells
       appear nowhere else. ``make pin-access`` on run 36's tree passed with
       1,010 of them.

Frame count and reset crossing revision
---------------------------------------

Four faults were found in the RTL and the hand-off scripts after the hold
recovery revision, three of them in the core's count of frames in progress
and in the crossings that a reset clears. The RTL repair is in commit
861615d, the bench and reset-length checks that fail on the RTL before it
are in 28c8706 to b9fc0af, and run 40 lays out both revisions with it. The
specification derives both minimum reset lengths again over every crossing
that a reset clears and over the whole ``clk`` range ("Minimum reset
length"), and both pins' minimums stand. A fifth item, found while checking
the derivation, stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - FC-1
     - high
     - A ``pix_tuser`` beat taken with run set, which waited for a grid
       line buffer, was stranded when ``CTRL.run`` was cleared. The core
       counted frames only from ``frame_start``, so ``STATUS`` read
       ``stopped``, the write guard and the weight push opened, and the frame
       later ran in the configuration written meanwhile.
     - Each beat keeps the value of run at the cycle in which it was taken.
       A waiting ``pix_tuser`` beat taken with run set starts its frame once
       it has a credit, and ``frame_waiting`` counts it in ``core_busy``,
       ``core_stopped`` and ``weight_load_enable``.
     - Bench run ``small`` (seed 1), which fails on the RTL before the
       repair at the ``STATUS`` read after ``CTRL.run`` is cleared (read
       ``0x00001601``, expected ``busy``).
   * - FC-2
     - high
     - The ring reset cleared the sequencer's count of frames in progress
       while the suppression unit went on sending its list. ``STATUS`` read
       ``stopped`` while that list waited, and its ``list_done`` later took
       the count of the frame that started after the reset, so a guarded
       write was accepted into that frame.
     - ``abort`` sets the count to 1 while the list is being sent
       (``list_sending``) and to 0 otherwise. Only the core reset resets the
       count and the three outputs.
     - Bench runs ``ring_reset`` (seeds 6 and 10), and the reset-length runs
       ``ring_random`` and ``ring_reset_late_ring_sync``, which fail on the
       RTL before the repair with ``STATUS`` ``0x00000901``.
   * - FC-3
     - medium
     - A ring reset of the minimum length could set ``ERROR.stream`` again
       after it had been cleared. The core clears the error toggle on
       ``abort``, and that clear could reach the ring side after its reset
       had ended, where it counted as an event.
     - After a ring reset the ring side takes no change of the toggle as an
       event until it has seen the toggle at 0, which the core holds for at
       least 64 ``clk`` cycles after ``abort``. This holds at any reset
       length.
     - Bench run ``stream`` (seed 8) ends with eight minimum ring resets
       after a cleared error. The reset-length runs ``stream_late`` and
       ``stream_random`` fail on the RTL before the repair (``ERROR`` read
       ``0x00000008``) at 1 and 5 ns.
   * - FC-4
     - medium
     - The frame count's clear after a core reset could reach the ring side
       after ``FRAME_COUNT`` stopped reading 0, one ring cycle after the core
       reset, when a frame count synchronizer resolved late or ``clk`` ran
       slow. A read then returned a torn or stale count.
     - ``FRAME_COUNT`` reads 0 for two ring cycles after the core reset.
     - The reset-length runs ``count_late``, ``count_late_rise``,
       ``count_random`` and ``count_random_single``, which fail on the RTL
       before the repair at 1 and 5 ns.
   * - FC-5
     - medium
     - The hand-off functional SDC and both Liberty views were written with
       the flow's ``SCAN_ENABLE_FREE`` set, so they left ``scan_en`` free
       with a setup false path from it, unlike the functional mode that
       sign-off times.
     - Both views scripts clear the variable and read
       ``constraints/func.sdc``. ``make views-check`` fails where the
       functional SDC does not hold ``scan_en`` at 0 or has a false path on
       it, or where a Liberty view has a timing arc on ``scan_en``.
     - ``make views-check`` on run 40's views of both revisions: one case
       analysis and no false path on ``scan_en`` in the functional SDC, and
       no timing arc on ``scan_en`` in either Liberty view. On views written
       by the scripts before the fix from run 40's base, the check failed on
       all three.
   * - FC-6
     - medium, open
     - With ``clk`` slower than 4.5 ns, which the integration notes allowed
       up to 5 ns, a guarded write on the fourth ``ring_clk`` edge after
       ``CTRL.run`` is cleared can land in a frame that a run pulse of two
       ``ring_clk`` cycles started. The ring side still reads the
       ``stopped`` from before the pulse when ``u_run_sync`` and
       ``u_stopped_sync`` both resolve late behind 1.0 ns crossing delays.
     - Not repaired. A repair lengthens the guard or waits for the core to
       acknowledge the cleared run, which changes the write rule of the
       interface document. The integration notes limit ``clk`` to 4.5 ns
       until then.
     - Reset-length runs ``guard_round_trip``: pass at 1 and 4.5 ns, and
       the 5 ns run is open (``signoff/pending``, ``guard_slow_clk``).

Run clear at a first beat
-------------------------

One more case of FC-1's cause was found after run 40: a first beat taken in
the very ``clk`` cycle in which the core sees run fall. The RTL repair is in
commit e065597, and the bench test and reset-length runs that fail on the
RTL before it are in c63636e and 5f23bfe. Run 41 lays out both revisions with
it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC-1
     - high
     - A ``pix_tuser`` beat taken at the ``clk`` edge at which ``run_core``
       falls was stored with run set, but ``frame_waiting`` was registered
       from the input register and rose only one cycle later. In the cycle
       between, ``run_core`` was already low and nothing counted the beat,
       so ``core_stopped`` was 1 for one ``clk`` cycle between cycles in
       which it was 0. With ``clk`` slower than about 2.25 ns a ring edge
       could sample that pulse: ``STATUS`` read ``stopped`` 1 and ``busy``
       0, and a guarded write or weight word on the fourth ring edge after
       the run clear was taken into the frame.
     - ``frame_waiting`` is a combinational flag of the pyramid's input
       register: a valid ``pix_tuser`` beat outside a frame that was taken
       with run. It counts the beat from the cycle after the edge that takes
       it, which is the first cycle in which ``run_core`` can read 0, so
       ``core_stopped`` stays 0 from that edge until the edge after the
       frame's ``list_done``. Stopping takes no extra cycle.
     - Reset-length runs ``run_clear_beat`` (bench test of the same name),
       which fail on the RTL before the repair at 3 and 4.5 ns (a
       ``THRESHOLD`` write, a weight word and a ``STATUS`` read on the
       fourth and fifth ring edges) and pass at 1 ns; all nine pass after
       it.
