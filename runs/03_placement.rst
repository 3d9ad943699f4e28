03: floorplan and global placement at full size
===============================================

Commit e168edf, ``make ci`` on a clean clone (synthesis, floorplan, global
placement and the CI checks), then ``make place`` for detailed placement and
``make placed-timing`` on its database. Eight threads. Global placement took
864 s, and the whole CI run 27 minutes.

Floorplan
---------

The floorplan script sizes the core from the synthesized area, with every flop
counted at the size of its scan twin::

   floorplan: cells 7263.1 um2, macros 5945.6 um2
   floorplan: core 356.400 x 71.280 um (264 rows), utilization 52.0 %
   floorplan: die 361.800 x 72.360 um, aspect 5.000

The eleven macros sit flush with the long edges in the plan's order. The
256 x 128, 256 x 64 and grid buffers lie on their side (R90 on the north edge,
R270 on the south) with their pin edges toward the middle of the strip. The
two pyramid buffers stand upright at the west end with their pin edges facing
each other across a 14 um channel, because two 128 x 64 regfiles on their side
do not fit the 40 um pyramid region. Every macro has a 2 um halo and a 4 um
soft blockage in front of its pin edge. The picture of this placement showed each region's logic between its macros
(it is no longer kept, see ``runs.rst``), and the array region is 41.4 %
dense, below the 70 % that the specification keeps for the later ECO.

The stock power grid generator cannot join M8 to M6 without straps on M7,
which the specification keeps free of power (PDN-0179). The grid therefore
has M1 and M2 rails, M5 and M6 straps and M9 straps, with stacked vias from
M6 to M9. This departs from the specification's M8 and M9 mesh, and the IR
drop has not been measured yet.

Checks
------

::

   PASS check_setup finds no unconstrained endpoint, unclocked register or missing port delay
   PASS 11 macros are fixed, inside the core, on the grid and apart
   PASS check_power_grid -floorplanning on VDD
   PASS  constrained  19 of 19 items passed, 97 s
   PASS  sdc          23 of 23 items passed, 97 s
   PASS keep-out: soft blockage in front of 11 of 11 pin edges
   PASS scan: 9009 of 9009 scan flops are in the 8 chains

Timing
------

Functional mode with ``scan_en`` held at 0, both corners, ideal clocks,
parasitics from placement:

=================================  ==================  ==================
Figure                             Global placement    Detailed placement
=================================  ==================  ==================
Setup WNS at SS                    -99.7 ps            -94.6 ps
Setup TNS at SS                    -35.8 ns            -34.6 ns
Hold WNS at FF                     -5.9 ps             -5.4 ps
Crossing bound (1 ns)              met                 met
Cells RVT / LVT / SLVT             49,435 / 5,632 /    49,436 / 5,632 /
                                   457                 457
=================================  ==================  ==================

The worst path is the accumulator add::

   u_mac_array.column_sum[1][37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   ... 6 x MAJx2_ASAP7_75t_R, OA21, AO211, OA211, 2 x MAJx2 ...
   u_mac_array.g_position[11].entry[164]$_DFF_P_/D      -99.7   slack (VIOLATED)

The 24-bit add was mapped as a carry chain of majority gates, about 900 ps
from register to register. ABC's default script maps by area flow and only
then meets its delay target, which knows nothing of wires, derates or the
setup time, so it left the chain long. Run 04 changes the mapper.

The hold misses are on the write data of ``u_fmap0``, whose hold time has the
10 % typical-view derate. Hold repair after the clock tree is meant to take
them.
