15: both revisions from a clean clone, stopped in detailed routing
==================================================================

Commit 8f961cc, a clean clone with an empty build folder,
``make signoff SIGNOFF_FLAGS="--record --release"`` on 12 threads: the first
run of ``make signoff`` that builds both revisions. It was stopped 92 minutes
in, at the start of the base layout's second detailed-routing pass, to give
the machine to run 16: the ECO stage with a full detailed route on run 13's
layout, which could be routed and signed off within the working session,
where this run's ECO stage could not. The machine holds one detailed route
at a time. It left no layout and no sign-off.

What it showed
--------------

The base flow on 12 threads repeats run 13, which ran on 8 threads, as far
as it went:

- The placed database ``3_place.odb`` is the same file, byte for byte
  (same MD5 sum).
- The clock tree and global route report the same slack, wire length and
  cell counts in their metrics files; the global-route database differs in
  its bytes.
- The first detailed-routing pass ended with 14,677 markers, as in run 13.

Stage times, against run 13 on 8 threads:

=====================================  ==========  ==========
Stage                                  Run 13      Run 15
=====================================  ==========  ==========
synthesis to global route              67 min      53 min
detailed routing, first pass           34 min      20.5 min
=====================================  ==========  ==========

Run 13's whole detailed route took 2 h 16 min in seven passes; on 12 threads
it would take about 1 h 20 min at this rate, and the base flow to GDS about
2 h 20 min. That, the ECO stage and the ECO sign-off make one ``make
signoff`` of both revisions about 4 h 40 min on an idle machine.
