.. ============================================================================
.. route-1.rst  First routed pass and its GDS
.. ============================================================================

============================
Run route-1: first routed pass
============================

1 What was run
==============

The clock tree database of run cts-1 (scripts of 880cf25) was taken through
global route, detailed route, finish and GDS with the scripts of a667e7a,
in a build folder of its own with direct OpenROAD calls in the order of the
make stages. Two steps differ from a clean ``make``:

* The scan output gates were added to the clock tree database by
  ``flow/eco_scan_out.tcl`` (8 gates, largest move 3.8 um), because cts-1
  was placed before ``place.tcl`` gained them.
* Detailed routing ran with 14 threads and the other stages with 8.

2 Global route
==============

Global routing ends after 30 rounds with overflow on 161 edges, none over 2,
which the detailed router is left to clear. The overflow lies at the east
edge of the macro column between y 2,700 and 3,200 um, where the nets of
banks 0 and 1 and the ingress clock nets turn into the east column.

The following table gives the final global route report.

=========== ========= ========= ======= ==========
Layer       Resource  Demand    Usage   Overflow
=========== ========= ========= ======= ==========
Metal2      514,004   280,134   54.5%   0
Metal3      658,960   282,749   42.9%   5
Metal4      623,277   165,237   26.5%   68
Metal5      923,051    86,609    9.4%   63
TopMetal1   133,976    10,911    8.1%   25
=========== ========= ========= ======= ==========

The earlier tries that led to these settings were stopped: with adjustments
of 0.65 and 0.5 on Metal2 and Metal3 the router was still overflowed after
two rounds of 100 iterations, with the tree's spacing rules it gave them up
three clock nets per round, and setup and hold repair with global-route
parasitics had not ended after 30 and 20 minutes. No timing repair ran at
this stage. Setup read -5.392 ns and hold -2.183 ns with global-route
parasitics, before detailed routing. Antenna jumpers cut the violations from
244 to 94.
