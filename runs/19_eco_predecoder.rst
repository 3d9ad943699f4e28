19: the ECO's load value as a predecoder, judged at global route
================================================================

Run 19 ran ``make redo-eco-grt`` (commit c5d7f48, 3 threads) on run 13's
build, with the ECO synthesis of run 18. It was not routed in detail; the
release run makes the same stage on 12 threads.

Cause
-----

The figures that runs 17 and 18 gave for the changed endpoints were wrong.
Their estimate was made in the session that had just patched the layout and
ended an incremental global route, and read as follows against the same
databases read afresh, with ``estimate_parasitics -global_routing`` and SS
libraries:

==============================  =====================  ==============  ==============
Database                        Endpoint               In the session  Read afresh
==============================  =====================  ==============  ==============
run 16 ``eco_grt.odb``          worst changed          -0.6 ps         -101.2 ps
run 16 ``eco_grt.odb``          operand [1][36]        n/a             -91.4 ps
run 18 ``eco_grt.odb``          operand [0][31]        above +15.2 ps  -59.8 ps
run 18 ``eco_grt.odb``          operand [0][27]        +15.2 ps        -10.5 ps
==============================  =====================  ==============  ==============

Sign-off read -127.3 ps at operand [1][36] of run 16. Loading both corners
or only the slow one gave the same -91.4 ps afresh, and so did a fresh
session that began and ended an incremental global route without an edit.
The error comes from estimating after the edits in the patching session; the
mechanism inside the tool was not traced. ``eco/eco_repair.tcl`` now reads
``eco_patched.odb`` in a session of its own, reports there and repairs with
30 ps of setup margin (the 26 ps between the fresh estimate and sign-off on
run 16), and reports again after repair without a new estimate.

In run 18 read afresh, the worst paths ran from ``layer_shift`` through the
base's shifter decoder (nets of fanout 30, slews near 200 ps) and eight more
gates of the copied decoder to the operand: nine gates in all. The patched
netlist's decoder shares those nets, so copying its cone keeps that depth.

Fix
---

The 168 changed operand bits are found by their signatures: each one's new
input equals its old input ORed with one of 21 load lines. The script builds
the lines as ``product_first`` and ``cfg_round`` and a predecoder of the
shift (4 and 6 lines), 45 gates, and joins each operand's old input with its
line in an OR gate beside the register. Every changed endpoint was proved
equal to the patched netlist, as before.

Result
------

==============================  ===========  ===========  ===========
Point                           Run 18       Run 19
==============================  ===========  ===========  ===========
cells from the copy             262          229
cells from repair               52           1
new cells in all                314          230
changed endpoints, setup        -59.8 ps     +92.3 ps
changed endpoints, hold         n/a          +50.2 ps
whole block, setup              n/a          -0.7 ps
whole block, hold               n/a          +24.4 ps
==============================  ===========  ===========  ===========

Run 18's setup figure is the worst of the four endpoints read afresh above,
so the worst of all may be lower; its repair count is from its own session. In run 19 the worst changed endpoint is
operand [1][36] behind ``product_pos`` (its old gate, then the new OR gate at
46 ps); the load lines have more than 140 ps. The whole block's worst setup
(``u_mac_array.product[2][78]``) and hold lie on base paths that the ECO does
not change, where sign-off read +15.4 and +17.6 ps on run 13. Repair added
one buffer on the new ``cfg_round`` output's long net (slew) and sized the new
flop up. The setup repair found 723 base endpoints under its margin, all of
them held, and changed none.

Not checked here: detailed routing, extraction and sign-off of this layout,
which the release run makes.
