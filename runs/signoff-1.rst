.. ============================================================================
.. signoff-1.rst  First complete sign-off run
.. ============================================================================

=====================================
Run signoff-1: first complete sign-off
=====================================

1 What was run
==============

``signoff run signoff/ulfe.toml -D build=<route-1 build folder> -j 14
--record --out build/signoff-1`` on the database, GDS and synthesized netlist
of run route-1, with the configuration and sources of the commit that
records this run. Every group ran, in modes ``func`` and ``shift`` at the
slow, typical and fast corners. The failures stand in ``signoff/pending``
with their figures, and ``runs/signoff.csv`` (written by the run's
``--record``) holds its figures. The run took 83 minutes (DRC with the extra
rules 5,003 s). Its verdict was SIGNOFF FAIL, 22 checks passed, since the
pending list was written while it ran. Power on the workload is 41.96 mW.

2 Results
=========

The following table gives each check's verdict.

============ ======== ======================================================
Check        Verdict  Figure or first failure
============ ======== ======================================================
lock         PASS     2 of 2
design       PASS     14 of 14
bench        PASS     16 of 16, symbol 6,144 and track 19 cycles
coverage     PASS     3 of 3
mutants      PASS     2 of 2
gatesim      PASS     24 of 24, synthesized and final netlists
size         PASS     2 of 2
equiv        PASS     6 of 6, compared with scan_en and test_mode at 0
rtl          PASS     7 of 7; 187 of 27,963 points rest on random cycles
structure    PASS     6 of 6
crossings    PASS     8 of 8
placement    PASS     3 of 3
macros       PASS     11 of 11
grid         PASS     7 of 7
power        PASS     4 of 4
ir           PASS     2 of 2; 0.05% worst drop on VDD at the 754 VDD and
                      725 VSS feed points
drc          FAIL     3 of 11; 534 markers of 8 rules (Metal4, Metal5,
                      Via4, TopVia1, TopMetal1 spacing and width), all at
                      y 2,940 to 3,190 um over banks 0 and 1
goals        PASS     2 of 2
corners      PASS     12 of 12
parasitics   PASS     3 of 3
sdc          PASS     21 of 21
constrained  PASS     19 of 19
exceptions   PASS     3 of 3
antenna      FAIL     123 nets, worst ratio 294 against 200
electrical   FAIL     1 of 19; 326 slew and 145 capacitance pins at slow,
                      one clock buffer with fanout 16
slack        FAIL     31 of 39; setup -5.477 ns (func, slow), hold
                      -3.284 ns (slow) to -1.839 ns (fast), recovery
                      -0.499 ns (shift, slow)
clocks       FAIL     8 of 16; clk_sample port registers 2.57 ns from the
                      mean, clock pin slew 1,253 ps at typical
routing      FAIL     4 of 17; 3,018 router markers, Metal4 and Metal5
                      shorts to the supply straps first
lvs          FAIL     10 of 11; 4 shorts, one of them VDD to VSS at
                      1,028.2, 871.3 um
============ ======== ======================================================

3 Causes
========

Most misses come from three things that run route-1 left open. The clock
tree (run cts-1) has 4.3 ns of insertion at the slow corner and clocks the
gates up to 2 ns before their registers, so setup fails on gate enables and
deep scheduler paths. No timing or design repair ran after global routing,
so the slew, capacitance and hold misses that routing brought stay. The
ingress entry clock nets lost their spacing rules, run over banks 0 and 1
against the Metal4, Metal5 and TopMetal1 straps, carry most of the router's
violations and reach 1,253 ps of clock slew, which also puts the
``clk_sample`` port registers 2.57 ns off the mean.

4 Next steps
============

The next pass splits the clock gates with buffered enables, keeps a gate's
registers together in placement, keeps ingress clock nets off the inner
banks, fixes the outer banks' read data to TopMetal1 before global routing,
repairs design and timing after global routing, runs the antenna diode
round and takes the last violations by an ECO stage.
