.. ============================================================================
.. signoff-5.rst  Partial sign-off run after the routed repair
.. ============================================================================

==================================================
Run signoff-5: partial sign-off after routed repair
==================================================

1 What was run
==============

``signoff run signoff/ulfe.toml -D build=<route-5 build folder> -j 14 --only
slack,electrical,antenna,routing,clocks,equiv`` on the final database and GDS
of route-5 after its routed repair, from a checkout of its own at the commit
that records run signoff-4. An ``--only`` run is never a sign-off. DRC and LVS
were left out for lack of time in the session.

2 Results
=========

The following table compares the checks with run signoff-4, the same layout
before the routed repair.

============ ================================ ================================
Check        signoff-4 (before repair)        signoff-5 (after repair)
============ ================================ ================================
slack        setup -1.603 ns, 1,010 endpoints setup -1.887 ns, 393 endpoints,
             (-253.2 ns); hold -0.091 ns      -54.8 ns in all; hold met at
             (fast, 21 endpoints)             every corner and mode
clocks       pass                             pass (16 of 16)
electrical   2 slew, 85 capacitance, 3        5 slew, 81 capacitance, 3 fanout
             fanout pins (slow)               pins (slow)
antenna      6 nets (worst 342.0)             2 nets (worst 318.4)
routing      29 shorts, 26 spacing markers    5 shorts, 11 rule markers
equiv        pass                             pass
============ ================================ ================================

The repair took the setup misses from 1,010 to 393 endpoints and their sum
from 253.2 to 54.8 ns, and met hold everywhere, but the worst path grew: it
now runs from ``u_scheduler.sort_select[3]`` to ``u_scheduler.snap_rate[24]``
(-1.887 ns), the scheduler's sort and snap logic that the second re-timing
pass could not shorten within the cell ceiling (run retime-2). The setup
repair covers the worst 20% of failing endpoints (``ECO_REPAIR_TNS``).

The routing check's 5 shorts and 11 markers sit at the same places as
before, where read data of banks 0 and 3 and one clock delay net come down
from TopMetal1 beside the straps at x 125 to 165 um.

The capacitance misses are still the read data of the outer banks that go
round the banks (bank 0 ``A_DOUT[34]``, 274.5 fF against 64), which the repair
may not buffer. The slew misses are bank 3's ``A_DIN[39]`` and its
neighbours (0.95 ns against 0.60 at slow). The fanout misses are three tree
buffers of copied clock gates driving 16 sinks.

3 Own clock check
=================

``scripts/check_clocks.tcl`` ran on the same database in mode ``func`` at the
three corners, with the SPEF files that this run extracted (the slow file
without the command's 1.12 capacitance scale). It passes insertion delay
(3.38 to 3.98 ns at slow), gate lead (0.91 ns) and the bank leads (1.33 to
1.62 ns), and fails the global skew of ``clk_core`` (0.602 ns against
0.45 ns at slow) and the slew at tree pins: 37 pins over 230 ps at slow, 34
over 150 ps at typical and 18 at fast, the worst at the input of a leaf buffer
(``clkbuf_leaf_38_clk_core_trunk_5_regs``, 474 ps at slow). The sign-off
command's clocks check, which reads register clock pins, passes. ``clk_sample``
meets every figure. Mode ``shift`` was not run.

4 Not run
=========

DRC, LVS and the other groups on the repaired layout.
