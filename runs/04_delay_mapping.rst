04: ABC's delay mapper, through detailed placement
==================================================

Commit 27a4bc7, a clean clone, ``make place`` then ``make placed-timing`` on
the detailed placement. Eight threads. Synthesis took 81 s and global
placement 718 s.

Cause
-----

Run 03 missed setup by 94.6 ps at SS after detailed placement, with 34.6 ns
of TNS, almost all of it in the accumulator adds of the MAC array. The path
from a column-sum register into an accumulator entry ran through a chain of
majority gates, a carry chain of about 900 ps. ABC's default script in the
flow maps by area flow (``&nf``) and meets its delay target only as far as it
sees it, without wires, derates or setup time, so a 24-bit carry chain looked
fast enough to it. The classic mapper (``map -B 0.9``, which the platform
selects with ``ABC_AREA = 1``) maps for delay first.

The array alone, synthesized both ways and timed unplaced at SS with 30 ps of
uncertainty and a 5 % derate::

   default script:  column_sum[3][34]$_DFF_P_/D   941.59 1196.53 -254.94 (VIOLATED)
   delay mapper:    product[1][125]$_DFF_P_/D     941.59  799.66  141.92 (MET)

The array's area went from 5,238 to 6,096 um2 alone, but the whole design came
out smaller, because the delay mapper also simplifies the control logic.

Result
------

=================================  ===============  ===============
Figure                             Run 03           Run 04
=================================  ===============  ===============
Cells after synthesis              49,784           46,524
Area after synthesis (um2)         12,431           12,141
Die (um)                           361.80 x 72.36   359.10 x 71.82
Setup WNS at SS, detailed place    -94.6 ps         -55.2 ps
Setup TNS at SS, detailed place    -34.6 ns         -2.4 ns
Hold WNS at FF, detailed place     -5.4 ps          -4.8 ps
SLVT cells                         457              39
=================================  ===============  ===============

::

   u_mac_array.g_position[6].entry[191]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.8  983.0  -55.2 (VIOLATED)
   tns max -2414.0
   timing: threshold flavours of 51357 cells: R 47009 L 4309 SL 39

The worst path is still an accumulator add, now 55.2 ps short, 5 ps outside
the 50 ps that was asked of the placed design. The flow repairs timing only
after the clock tree, where LVT and SLVT swaps are allowed, and only 39 cells
are SLVT here. A trial tree on an earlier synthesis closed setup at +0.9 ps
after that repair. The fix for the placed figure would be a repair step after
detailed placement, or a faster adder in the RTL; neither has been tried.

The die shrank with the area, and every floorplan check of CI still passes on
this run.
