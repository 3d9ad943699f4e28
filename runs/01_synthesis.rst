01: first synthesis at full size
================================

Commit e168edf, ``make synth`` (Yosys with the slang front end, ``-noabc``, an
empty adder map, RVT cells only, DFFHQx4 excluded because it has no scan
twin). The run took 3 minutes 7 seconds.

::

   49784 1.24E+04 cells
   Chip area for module '\guillemot_rpe': 12431.192960
     of which used for sequential elements: 2627.024400 (21.13%)
    9009 2.63E+03   DFFHQNx1_ASAP7_75t_R
      66   17.321   ICGx1_ASAP7_75t_R

The 49,784 cells include the 11 macros (5,945.6 um2). The plan estimated
about 44,000 cells before scan, the clock tree and repair, and 50,000 after.
The standard cells take about 6,490 um2 (7,263 um2 once the 9,009 flops
become scan flops), where the plan sized 5,500 um2. The accumulators alone
are 3,072 flops. The floorplan script sizes the core from the measured area,
so the die follows (run 03).

Array size against the column count
-----------------------------------

``make array-sizes`` synthesizes ``rpe_mac_array`` alone, with its two weight
banks, at 6, 8 and 12 columns.

======  ======  ==========================  ==========================
COLS    Cells   Area with the banks (um2)   Standard-cell area (um2)
======  ======  ==========================  ==========================
6       21,803  4,294.9                     2,890.4
8       28,754  5,237.9                     3,833.4
12      42,587  7,080.7                     5,676.2
======  ======  ==========================  ==========================

A column costs about 470 um2 of standard cells (2,000 to 3,500 cells), so
the array at 8 columns is 3,833 um2 of the 6,490 um2 of standard cells.

COLS stays at 8, as the specification derives: more columns need three load
cycles a set and fewer leave columns idle on the head and break the feature
bank word.
