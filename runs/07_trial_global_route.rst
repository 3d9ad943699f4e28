07: global route and the turned fakeram pins
============================================

This run was a trial on a working copy: its netlist was synthesized before
the last edits of the compute core were committed (commit 5a431ae) and with
ABC's default script (before commit 27a4bc7), so it cannot be rebuilt from
the repository. It is kept for the failures it found. Run 10 repeats the
clock tree and global route on committed inputs.

Global routing (``make redo-grt``) first stopped in pin access, before any
route was made::

   [ERROR DRT-0073] No access point for u_mac_array.u_wbank1.u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_mac_array.u_wbank0.u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_window.u_fmap0.u_macro/rd_out[0] (fakeram_256x128).
   [ERROR DRT-0073] No access point for u_window.u_fmap1.u_macro/rd_out[0] (fakeram_256x128).

The four macros are the fakerams lying on their side (R90 and R270). The
fakeregfiles on their side are reached. The router names one pin a macro and
then stops, so disconnecting ``rd_out[0]`` only moved the error to
``rd_out[1]``: no signal pin of a turned fakeram can be reached. Four changes
to the database's copy of the masters and to the grid were tried, each on its
own pin-access run, and none helped:

* the first VSS strip on M4, which ends 24 nm from ``rd_out[0]``, trimmed or
  removed;
* every M4 supply strip started 96 nm from the pin edge, and the M4
  obstruction 0.1 um from it, as in the fakeregfile LEFs;
* the grid's stacked vias within 0.4 um of the pin edge removed;
* the M6 straps that run over the pin row of each turned fakeram (a VSS
  strap over ``u_wbank1`` at y 17.11 to 17.40 um, for example) cut back to
  the macro's sides. No strap crosses the pin row of a fakeregfile.

To reach a complete layout, ``flow/macro_pin_access.tcl`` marks the 809 nets
on those four macros' signal pins special before global routing, so that the
router leaves them. The netlist keeps every connection, and the layout has
those nets open. Pin access then completes.

Global route
------------

With those nets out, the route has no overflow after one extra pass, and
uses little above M4::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              509087        192435           37.80%             0 /  0 /  0
   M3              689124        176087           25.55%             0 /  0 /  0
   M4              533337        124735           23.39%             0 /  0 /  0
   M5              577420         14190            2.46%             0 /  0 /  0
   M6              424605         24573            5.79%             0 /  0 /  0
   M7              465980           169            0.04%             0 /  0 /  0
   Total          3199553        532189           16.63%             0 /  0 /  0

Repair with global-route parasitics found 28 setup misses in the accumulator
entries and 494 hold endpoints under the 15 ps margin::

   0* | ... | -19.671 | -47.6 | -196.8 | 28 | u_mac_array.g_position\[15\].entry\[190\]$_DFF_P_/D
   final | ... | 4.665 | 0.0 | 0.0 | 0 | u_mac_array.product\[2\]\[30\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 496 hold buffers.

=========================  ==============  ==============
Figure                     Before repair   After repair
=========================  ==============  ==============
Setup WNS, both corners    -19.7 ps        +4.7 ps
Setup TNS                  -196.8 ps       0
Hold WNS, both corners     +2.7 ps         over 15 ps margin
Overflow                   0               0
Standard cells             57,425          57,924
Cell area (um2)            8,029           8,066
SLVT share                 10.1 %          10.0 %
=========================  ==============  ==============

What is left
------------

The four turned fakerams are unconnected in the layout, so the routed
database is not the design. The cause is not yet found: the next step is the
router's own pin-access debug output on one of those pins, and failing that,
a run-time copy of each fakeram LEF with the pins given a clear column in
front of the macro edge, or a taller core so that the 256 x 64 banks can
stand upright.
