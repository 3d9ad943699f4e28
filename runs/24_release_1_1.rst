24 to 26: release 1.1
=====================

Frozen exception of the ECO revision (run 24)
---------------------------------------------

The ECO configuration excepted ``u_registers.cfg_round`` and ``_*_`` from
``[frozen]``. The second pattern matches every cell that synthesis named by
a counter, most of the base's gates among them. Run 21's frozen check
noted what the exception had allowed::

   note: clock_tree: frozen.except allows 9 changes
   note: placement: frozen.except allows 5 changes

Its start and final cell lists, set side by side, name those changes:
``cfg_round`` (a new ``ring_clk`` sink), four flops that the ECO script
renames from the base's counter names ``_80713_`` to ``_80716_`` to the
patched netlist's ``_81088_`` to ``_81091_`` (each keeps its master, place
and clock net, but the tree sees one sink go and another come), and
``_78922_``, the AND3x1 that drove ``u_ring_node.ring_out_data[31]``, whose
next state the patch changes. The ECO script builds that cone anew and
removes the gate. The exception now names exactly these ten cells, with a
reason for each.

Sign-off on run 21's layout with the narrowed exception (``--only
frozen,goals,equiv``, then with ``bench`` and ``placement`` added, because
two of the goals are their figures)::

   PASS  placement    4 of 4 items passed, 64 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  frozen       5 of 5 items passed, 160 s
           note: clock_tree: frozen.except allows 9 changes
           note: placement: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PARTIAL guillemot_rpe_eco (not signed off): 5 passed; ...

The frozen check's ``listed`` item passed, so every excepted name matches a
change. The first run, with ``frozen,goals,equiv`` alone, failed only in
``goals`` (``this run measured no figure bench_mac_utilization_pct``). The
bench of this run is release 1.0's, since the run used that build's ECO
sources.
