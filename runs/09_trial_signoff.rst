09: first sign-off on the final layout
======================================

This run was a trial on a working copy: its netlist was synthesized before
the last edits of the compute core were committed (commit 5a431ae) and with
ABC's default script (before commit 27a4bc7), so it cannot be rebuilt from
the repository. It is kept for the failures it found. Run 10 repeats the
clock tree and global route on committed inputs.

Sign-off ran on ``6_final.odb`` and ``6_final.gds`` of run 08, which hold
placed cells, fill and the power grid but no signal wires, and on
``1_2_yosys.v``. Two runs went side by side within eight jobs: everything but
coverage, mutants, equivalence, ``rtl`` and gate simulation with five jobs,
and those three with three. Coverage and mutants were not rerun, because the
RTL and bench are those of run 02.

::

   SIGNOFF FAIL guillemot_rpe (not signed off): 9 passed; failed: crossings, routing, power, ir, drc,
   lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  gatesim      24 of 24 items passed, 766 s
   PASS  rtl          6 of 6 items passed, 1068 s
   FAIL  drc          3 of 4 items passed, 988 s
           fail rule/M7.W.2: 136 of 'Max. horizontal width of M7 : 640nm' at (342.70, 49.65) ...
   FAIL  routing      3 of 5 items passed, 156 s
           fail opens: 58153 of 58189 signal nets open
   ERROR slack        0 of 1 items passed, 10 s
           error run: extraction found no routed net

Every timing check, power and drop need extracted wires and stopped at the
extraction. Crossings failed on two registers that synthesis kept in place of
the Gray codes' top bits (``u_nms.frame_count[15]`` and
``u_weight_fifo.read_bin[2]``), and on a shift-mode entry for the reset pins
that matched nothing. Both were mended in the configuration, and
``--only crossings`` then passed. The M7 width markers are the M7 pads of the
grid's stacked vias from M6 to the 1.6 um M9 straps (1.54 um by 0.26 um).

In place of the timing checks, OpenSTA was run on the final database with
placement parasitics (clock wires on M5), the sign-off SDCs and one corner a
session:

===========  ===========  ===========  ==========  ==========
Mode         Setup SS     Setup FF     Hold SS     Hold FF
===========  ===========  ===========  ==========  ==========
func         +6.0 ps      +264.5 ps    +34.7 ps    +10.1 ps
shift        +87.8 ps     +471.2 ps    +47.0 ps    +11.9 ps
===========  ===========  ===========  ==========  ==========

No slew, capacitance or fanout violator was reported. These figures are
estimates, and the SRAM paths rest on typical-only views.

=========================  ==========================================
Check                      Result
=========================  ==========================================
lock, design, bench        pass
size, structure, equiv     pass (46,281 logic cells of 100,000)
gatesim                    pass, 24 of 24
crossings                  pass after the configuration fix
placement, macros, grid    pass (utilization 55.5 %)
goals                      pass, MAC utilization 88.75 %
routing, lvs               58,153 nets open
drc                        136 M7.W.2 markers in 60 of 296 windows
timing group, power, ir    not run: no routed net
record                     no row in runs/signoff.csv yet
rtl                        pass, 6 of 6 (18 minutes)
=========================  ==========================================

Every failing check stands in ``signoff/pending`` with its figure.
