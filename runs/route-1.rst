.. ============================================================================
.. route-1.rst  First routed pass and its GDS
.. ============================================================================

==============================
Run route-1: first routed pass
==============================

1 What was run
==============

The clock tree database of run cts-1 (scripts of 880cf25) was taken through
global route, detailed route, finish and GDS with the scripts of a667e7a
and the settings of 0f31277,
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

3 Detailed route
================

Detailed routing stopped after its five bounded iterations with 3,175
violations, and no antenna round ran. The longer try of the same database
was stopped after eleven iterations at 2,109 violations, losing 5 to 15% an
iteration at 3 to 7 minutes each. The following table gives the violations
left.

=============== ======= ======= ======= ======= =========
Kind            Metal4  Via4    Metal5  Other   Total
=============== ======= ======= ======= ======= =========
Short           1,462   0       742     58      2,262
Metal spacing   317     0       357     69      743
Cut spacing     0       161     0       2       163
Other           0       0       0       7       7
=============== ======= ======= ======= ======= =========

The signal wiring is 6.05 m long (Metal2 1.99 m, Metal3 2.06 m, Metal4
1.30 m, Metal5 0.63 m, TopMetal1 0.07 m, TopMetal2 none) with 712,052 vias.
check_antennas finds 123 nets with 141 pin violations.

4 Read data of the outer banks
==============================

The plan needs the read data of banks 0 and 3 to cross the inner banks on
TopMetal1 (review R1). ``5_route_bank_layers.rpt`` gives the wire length of
each ``A_DOUT`` net by layer. The following table summarizes it.

=========== ====== ==================== ================== ===============
Bank        Nets   With no TopMetal1    TopMetal1, mean    Metal5, longest
=========== ====== ==================== ================== ===============
sym_bank0   64     16                   133.6 um           872.4 um
sym_bank3   64     33                   74.8 um            1,075.8 um
=========== ====== ==================== ================== ===============

Half of bank 3's and a quarter of bank 0's read data bits go round the
inner bank on Metal5 instead, up to 1.08 mm, so R1 is not met by this pass.
The global router had these nets in the congested corner at the macro
column's east edge. Their guides must be fixed to TopMetal1 before global
routing.

5 Final database and own checks
===============================

``finish`` and the GDS stream ran on the routed database. ``make
check_layout`` passed its 32 checks: utilization 60.57% against the
floorplan's 52.92% (limit 63.6%), outline, macro column, pin edges, no
signal wire below Metal2 on 94,698 routed nets, nothing on TopMetal2, no
2048x64 macro.

6 Not run
=========

Timing was not repaired after the tree: no setup or hold repair ran at
global route, and no ECO followed. The layout picture shows the filler
outlines over the cell area.

The hand-off views were built from the final database with ``views.tcl``,
one session per corner and mode: SPEF and Liberty models at the slow,
typical and fast corners (each SPEF about 130 MB), the SDC of ``func`` and
``shift``, the netlist and the abstract LEF. Their contents were not
checked beyond being written.
