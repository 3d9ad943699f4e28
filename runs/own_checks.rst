Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, and failed.
The inputs were scratch copies under ``build/``, never committed.

``model/make_cases.py --check``
-------------------------------

One candidate word of a copy of ``tests/cases`` changed from
``000000042759c04e`` to ``000000042759c04f``::

   python3 model/make_cases.py --check --dir build/model/cases_corrupt
   DIFFERS  workload_cands.hex (first at line 5)
   check FAILED: 1 files missing, different or extra
   exit status 1

A copy with ``tiny_meta.hex`` deleted and an extra file added reported
``MISSING`` and ``EXTRA`` and failed the same way.

``tests/xprop/run.sh``
----------------------

``-DXPROP_BREAK`` leaves ``rst_n`` unknown::

   XPROP unknown core output: pix_tready x cand_valid x cand_last x
   2460 checks, 2240 with an unknown control output
   XPROP FAIL

``scripts/check_floorplan.tcl``
-------------------------------

A copy of the placed database with ``u_fmap0`` turned from R90 to R270::

   FAIL macro u_fmap0       R270  LOCKED at x 114.96, flush north yes, pins face north (plan north on_side, pins south)
   FAIL keep-out: soft blockage in front of 10 of 11 pin edges
   check: 2 checks failed            (exit status 1)

The routed database of run 11 with one 10 um signal wire segment added on
M8 by ``scripts/floorplan_faults.tcl`` (``FAULT=m8_wire``)::

     fault_m8_wire on M8
   FAIL routing: 1 signal nets wired above M7 (plan none)
   check: 6 checks failed            (exit status 1)

The other five failures were the 64x64 regfiles, which lie on their side in
run 11 and so fail the rule that they stand upright.

The floorplan database of run 11 with 148 full-height M7 straps of 0.544 um,
one every 2.4 um (``FAULT=m7_straps``), and the limit given as 20 %
(``CHECK_M7_POWER_LIMIT=20``)::

   FAIL floorplan: supply straps take 22.8 % of M7 over the core (148 shapes, 5695.4 um2, limit 20.0 %)

With the default limit of 30 % the same line passed.

``flow/macro_views.tcl``
------------------------

Its own output given as its input, with no power group left to remove::

   tclsh flow/macro_views.tcl build/macro_lib build/macro_lib_again fakeram_256x128
   macro views: fakeram_256x128: FAIL, no internal_power, leakage_power or cell_leakage_power found in build/macro_lib/fakeram_256x128.lib
   exit status 1

The first 300 lines of the platform's ``fakeregfile_64x64`` view, a copy cut
inside a power group (446 lines), and a copy with one closing brace added at
the end of line 90::

   macro views: fakeregfile_64x64: FAIL, braces do not balance, 3 left open at the end of the file
   macro views: fakeregfile_64x64: FAIL, the power group opened at line 446 never closes
   macro views: fakeregfile_64x64: FAIL, line 520: closing brace without an opening one

Each exited with status 1 and wrote no copy.

``make pin-access``
-------------------

The placed database of run 12 with M4 obstructed over the whole
``fakeram_256x64`` abstract, as the platform's abstract has it
(``scripts/floorplan_faults.tcl``, ``FAULT=pin_cover``)::

   [ERROR DRT-0073] No access point for u_mac_array.u_wbank0.u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_mac_array.u_wbank1.u_macro/rd_out[0] (fakeram_256x64).
   make: *** [scripts/own_checks.mk:49: pin-access] Error 1

A first bad input, routing obstructions on M2 to M7 over the pin edge of
``u_lb_grid0``, did not fail it. The pin access step found access points on
those pins all the same, so the check does not show a pin blocked that way.

``make power-sources``
----------------------

A copy of the sign-off configuration with the first VDD feed point moved
from x = 6.700 to 6.900 um (``POWER_SOURCES_CONFIG=build/bad_sources.toml``)::

   Files - and build/power_sources.toml differ
   power-sources: FAIL, [power.sources] in build/bad_sources.toml differs from build/power_sources.toml
   make: *** [Makefile:153: power-sources] Error 1

``scripts/scan_shift/run.sh``
-----------------------------

A copy of the placed netlist with the SI pin of flop 501 of chain 3 tied
low::

   scan shift: chain 3: 500 flops, non-inverting, trace ERROR: broken after u_mac_array.product[3][45]$_DFF_P_ (flop 500): no scan input or scan_out reached
   scan shift: chain 3: length 500, 193 of 384 bits wrong from bit 0, pattern seen at no delay: FAIL
   SCAN SHIFT FAIL: 1 chains

A copy with the SE pin of flop 601 of chain 5 tied low, which the trace cannot
see, failed in simulation::

   scan shift: chain 5: length 1170, 171 of 384 bits wrong from bit 2, pattern seen at no delay: FAIL

``scripts/vt_share.tcl``
------------------------

The limit given as 5 %, and a copy with 12,000 cells swapped to SLVT::

   vt share: FAIL, SLVT is 11.3 % of 49187 cells, above the limit of 5.0 %
   vt share: FAIL, SLVT is 35.7 % of 49187 cells, above the limit of 28.0 %

``scripts/clock_report.tcl``
----------------------------

The skew limit given as 10 ps (``CLOCK_SKEW_LIMIT=10``) on the clock tree
database of run 05, whose port registers of ``clk`` lie 18 to 20 ps apart::

   clock report: FAIL, clk skew at the port registers is 18.4 ps at SS, over 10 ps
   clock report: FAIL, clk skew at the port registers is 19.2 ps at TT, over 10 ps
   clock report: FAIL, clk skew at the port registers is 20.0 ps at FF, over 10 ps
   clock report: FAIL, 3 skew checks over the limit          (exit status 1)

With the specification's 30 ps it passed on the same database.

``flow/check_placed.tcl``
-------------------------

The functional SDC with ``pix_tready`` misspelt in both of its output delays,
on the global placement of run 04::

     matches nothing: get_ports pix_tready_typo
   FAIL every constraint pattern matches an object
   FAIL check_setup finds no unconstrained endpoint, unclocked register or missing port delay
   check: 2 checks failed

``make views-check`` and ``make revision-views``
------------------------------------------------

A copy of the base revision's views (run 13's layout) without
``guillemot_rpe_shift.sdc``::

   views: FAIL, bad has no guillemot_rpe_shift.sdc, or it is empty
   make: *** [Makefile:137: views-check] Error 1

With the file there but empty, it failed the same way.

``make revision-views`` given a results folder, ``build/views_bad``, that
holds only an empty ``6_final.odb``::

   views: FAIL, no build/views_bad/6_final.sdc
   make: *** [Makefile:114: revision-views] Error 1

``tests/reset_length/run.sh``
-----------------------------

With ``signoff/pending`` emptied while its runs were still open, the check
reported each open run as a miss and failed (run 23). Two scratch copies of
the script failed in run 29. In one the ``sed`` that makes the hidden-count
copy of ``rpe_registers`` matched nothing::

   reset-length: FAIL, the hidden-count copy of rpe_registers is unchanged

In the other, the early read's run lost its late synchronizer and a
hidden-count run was given the RTL bench::

   reset-length: MISS  hidden_count_seed5: expected fail:count, got pass
   reset-length: MISS  ring_third_edge_late_seed3: expected fail:read, got pass
   reset-length: FAIL

``make measure-hold``
---------------------

A results folder with the databases and SDC files but no SPEF (run 28)::

   measure hold: FAIL, no .../results/6_final.spef
   make: *** [scripts/own_checks.mk:104: measure-hold-func_FF] Error 1

The shift view timed with the stock flop Liberty files instead of
sign-off's copies made the tables script fail, because its endpoints no
longer matched sign-off's record::

   shift_FF    6988 endpoints here,  19119 in sign-off,   6988 matched, 269 apart by over 0.01 ps, largest 49.966 ps
   measure hold tables: FAIL, shift_FF does not read the layout as sign-off does

Not yet shown to fail: the clock-mixing test inside the scan shift check.
