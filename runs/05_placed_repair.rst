05: setup repair before detailed placement
==========================================

Commit 9a8a39f, ``make redo-detail-place`` from
the global placement of run 04, then ``make placed-timing``. Eight threads.

Cause
-----

After run 04 the accumulator adds were still 55.2 ps short at SS after
detailed placement. The flow repairs timing only after the clock tree, and at
the floorplan, where there are no wires yet, the same paths had met their
clock, so nothing had been swapped to a faster cell: 39 cells were SLVT.

Fix
---

``flow/detail_place_repair.tcl`` runs ``repair_timing -setup`` with the
placement's wire estimates before legalization (``PRE_DETAIL_PLACE_TCL``),
with sizing, pin swaps and threshold swaps only, so no cell moves far::

   [INFO RSZ-0094] Found 153 endpoints with setup violations.
       final |       0 |     110 |        0 |      0 |    23 |    +0.0% |    0.295 |        0.0 |        0.0 |      0 |
   [INFO RSZ-0051] Resized 110 instances: 71 up, 0 up match, 0 down, 39 VT
   Took 43 seconds: source .../flow/detail_place_repair.tcl

Result
------

=================================  ===============  ===============
Figure, detailed placement         Run 04           Run 05
=================================  ===============  ===============
Setup WNS at SS                    -55.2 ps         -0.6 ps
Setup TNS at SS                    -2.4 ns          -0.6 ps
Hold WNS at FF                     -4.8 ps          -5.0 ps
Crossing bound (1 ns)              met              met
SLVT cells                         39               78
=================================  ===============  ===============

::

   u_mac_array.product[1][31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  929.3  929.9   -0.6 (VIOLATED)
   u_window.u_fmap0.u_macro/wd_in[71] (fakeram_256x128)   58.0   53.0   -5.0 (VIOLATED)
   timing: threshold flavours of 51357 cells: R 46978 L 4301 SL 78

Legalization moved the repaired cells by a little and cost 0.9 ps, so one
endpoint is 0.6 ps short. The hold misses on ``u_fmap0``'s write data remain
for the hold repair after the clock tree.

Own checks on this database
---------------------------

``scripts/scan_shift/run.sh`` on the netlist written from the detailed
placement, and ``scripts/vt_share.tcl`` on the database::

   scan shift: chain 2: length 1170, pattern of 384 bits seen after 1170 cycles: PASS
   scan shift: chain 7: length 852, pattern of 384 bits seen after 852 cycles: PASS
   SCAN SHIFT PASS
   vt share: PASS, SLVT is 0.2 % of 48429 cells, within the limit of 28.0 %

All eight chains pass (chains 0 to 6 on ``clk`` with 1,164 to 1,170 flops,
chain 7 on ``ring_clk`` with 852). The shift took 80 s with four threads.
