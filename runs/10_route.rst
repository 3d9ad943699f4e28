10: clock tree and global route on committed inputs
===================================================

Run 05's detailed placement (commit 9a8a39f) taken on with commit 7532c1f's
hooks: ``make redo-cts``, ``make redo-grt`` and ``make redo-detail-route``,
eight threads. The clock tree took 18 minutes and the global route with its
repair 17. Detailed routing was stopped by hand 10 minutes in, after it had
hit the same fault as the trial of run 08.

Clock tree
----------

The tree builder ran with the SRAM clock pins taken off ``clk``, then
``flow/post_cts.tcl`` hung each SRAM clock pin on a register-tree net and
repaired timing with propagated clocks at both corners::

   [INFO RSZ-0094] Found 811 endpoints with setup violations.
          0* |  ... |  -71.970 |    -2337.2 |   -27869.1 |    811 | u_mac_array.result_data\[119\]$_DFF_P_/D
       final |  ... |    0.042 |        0.0 |        0.0 |      0 | u_mac_array.product\[0\]\[62\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 170 instances: 5 up, 0 up match, 0 down, 165 VT
   [INFO RSZ-0046] Found 4520 endpoints with hold violations.
           0 |  ... | -60.304 | -9662.512 | u_mac_array.product[1][72]$_DFF_P_/SI
       final |  ... | -12.412 |   -15.902 | u_mac_array.product[1][72]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 81 hold buffers.
   clock: u_window.u_lb_grid3.u_macro/rclk arrives at 366 ps (slow)

Setup closed. Hold repair stopped at -12.4 ps with 81 buffers, where the
trial's tree took 6,479; why it stopped early was not looked into. The grid
buffers' clocks arrive at about 360 ps at SS, above the specification's
300 ps of insertion.

Global route
------------

No overflow, and little use above M4::

   M2              498796        193711           38.84%             0 /  0 /  0
   M4              522733        125336           23.98%             0 /  0 /  0
   M7              462579           187            0.04%             0 /  0 /  0
   Total          3152957        539992           17.13%             0 /  0 /  0

The repair with global-route parasitics closed both checks::

          0* |  ... |  -36.633 |    -3297.7 |    -4317.4 |    371 | u_mac_array.column_sum\[1\]\[33\]$_DFF_P_/D
       final |  ... |    0.010 |        0.0 |        0.0 |      0 | u_mac_array.column_sum\[0\]\[52\]$_DFF_P_/D
   [INFO RSZ-0046] Found 431 endpoints with hold violations.
       final |  ... |  15.014 |   0.000 | u_mac_array.g_position[8].entry[71]$_DFF_P_/SI

=================================  ==================  ==================
Figure                             Clock tree          Global route
=================================  ==================  ==================
Setup WNS at SS, after repair      +0.04 ps            +0.01 ps
Setup TNS, after repair            0                   0
Hold WNS at FF, after repair       -12.4 ps            over the 15 ps
                                                       margin
Overflow                           n/a                 0
=================================  ==================  ==================

Detailed route
--------------

The router found no path to pins of the grid buffers on the north edge, as in
run 08::

   [ERROR DRT-0255] Maze Route cannot find path of net u_window.u_lb_grid1.rd_data\[35\] in worker of routeBox ( 103740 59850 ) ( 107730 63840 ).
       Completing 40% with 5017 violations.

The eight failing nets are read data of ``u_lb_grid0`` and ``u_lb_grid1``,
one SRAM clock net and nets of buffers in front of those pin edges. The run
was stopped there, because the trial had shown that it ends in an error. No
GDS was made from this run, and no sign-off ran on it.
