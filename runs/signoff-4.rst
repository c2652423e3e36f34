.. ============================================================================
.. signoff-4.rst  Complete sign-off run on route-5
.. ============================================================================

============================================
Run signoff-4: complete sign-off on route-5
============================================

1 What was run
==============

``signoff run signoff/ulfe.toml -D build=<copy of route-5> -j 12 --record``
with every group, both modes and the three corners, from a checkout of its own
at c33d30b (RTL of 9035865, the RTL of route-5), so nothing changed under the
run. The copy of route-5's routed database went through the routed repair
stage with no repair listed, then ``finish`` and ``gds``: the run judges the
layout before the routed repair. It took 69 minutes beside two layout runs.
The checkout lay outside the project's own folder, so the lock was not
compared (it is compared in CI and by ``make signoff``).

2 Results
=========

The following table compares the checks with run signoff-3 on route-2.

============ ============================ =========================================
Check        signoff-3 (route-2)          signoff-4 (route-5)
============ ============================ =========================================
slack        setup -2.167 ns, hold        setup -1.603 ns (1,010 endpoints), hold
             -1.012 ns (slow)             -0.091 ns (fast, 21 endpoints), met at slow
clocks       858 ps on 59 pins (typ)      pass (the pending row is now stale)
electrical   85 slew, 51 capacitance      2 slew, 85 capacitance, 3 fanout pins
antenna      17 nets (worst 336.5)        6 nets (worst 342.0)
routing      11 shorts, 38 markers        29 shorts, 26 spacing markers
drc          9 markers                    18 markers (M5.b 8, TM1.b 7, V4.b 3)
lvs          3 shorts                     2 shorts
rtl          not valid                    pass (48 of 26,292 points on random cycles)
equiv        pass                         pass
gatesim      pass (24 of 24)              pass (24 of 24)
ir           0.06% (VDD)                  0.09% (1.11 mV)
power        34.69 mW                     34.22 mW
goals        pass                         die area 3,916,357 um2 over 3,897,876
record       two-lane record              15 figures recorded to runs/signoff.csv
============ ============================ =========================================

Lock (not compared), design, size, structure, bench, placement, grid,
crossings, macros, coverage, parasitics, corners, constraints, exceptions,
sdc, mutants (26 of 30) and power passed. The run ended SIGNOFF FAIL, with
clocks and record failing on pending rows that no longer fail, the die area
goal, and the open items above.

The worst setup path runs from ``u_ingress.sample_running`` to
``u_scheduler.start_symbol[27]``. The capacitance misses are the read data of
the outer banks that go round the banks (bank 0 ``A_DOUT[34]``, 274.5 fF
against 64), so R1 and the electrical check fail together. All DRC and LVS
errors sit at the router's shorts, where read data of banks 0 and 3 come down
from TopMetal1 beside the straps at x 130 to 170 um (channel B at y 2,500 um
and the west end of bank 1 at y 2,920 to 2,990 um).

3 Not run
=========

The routed repair's result was judged separately (run signoff-5). The
hand-off views and the project's own checks were not run on route-5.
