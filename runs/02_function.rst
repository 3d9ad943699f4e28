02: testbench, coverage and mutants on the RTL
==============================================

Commits 5a431ae and 5e35b0f, ``signoff run signoff/guillemot_rpe.toml --only
lock,design,bench,coverage,mutants`` with 6 and then 4 jobs.

The twelve bench runs pass on the first full RTL. The workload run loads the
108-set network over the ring and runs three back-to-back 1024 x 16 frames.
It measures 88.75 % MAC utilization between the first and the last
``cand_last`` transfer, against 88.9 % for a pure 16-of-18 schedule. The
difference is the wait at each layer change (26 cycles in place of 18 before
the first set of a 1 x 1 layer), which keeps the last feature-bank writes of a
layer ahead of the next layer's reads.

::

   PASS  bench        16 of 16 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 324 s
   figures: bench_mac_utilization_pct=88.75 bench_cycles=1.0957e+05

The first mutant draw left six survivors. Two were in the suppression unit
(an upper neighbour's score bit stuck at 0, and a centre evaluated against the
previous frame's last row). The ``tiny_empty`` run gained frames of constant
8 x 8 blocks through a one-weight network, whose expected lists follow from
the suppression rules alone, and both now fail it. The other four change
nothing at the ports, and ``tb/README.rst`` gives the reason for each.

=========================  ===========  ===========
Figure                     First draw   After
=========================  ===========  ===========
Mutants, all modules       27 of 30     29 of 30
Mutants, control logic     17 of 20     17 of 20
Lines covered              100 %        not rerun
Branches covered           100 %        not rerun
MAC utilization            88.75 %      88.75 %
=========================  ===========  ===========

Gate-level simulation was not run, because no final netlist exists yet.
