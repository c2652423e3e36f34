.. ============================================================================
.. signoff-3.rst  Complete sign-off run on route-2
.. ============================================================================

============================================
Run signoff-3: complete sign-off on route-2
============================================

1 What was run
==============

``signoff run signoff/ulfe.toml -D build=<route-2 build folder> -j 6`` with
every group, both modes and the three corners, on the final database, GDS and
synthesized netlist of run route-2 (RTL of e3fb466). It took 102 minutes on a
loaded machine. The run read the RTL from the working checkout, which took the
re-timed RTL (commit 9035865) while the run was under way. The ``rtl`` check
built its RTL model after that, so it compared the route-2 netlist with newer
RTL, and its failure says nothing about route-2. Every other check read inputs
that did not change.

2 Results
=========

The following table gives the checks that did not pass, with the figures that
signoff-2 did not have. Lock, design, size, structure, bench, placement, grid,
crossings, equivalence, coverage, parasitics, corners, exceptions,
constraints, sdc, macros, power, IR drop, gate-level simulation, mutants
(26 of 30) and goals passed.

=========== ======== ===========================================================
Check       Verdict  Figure
=========== ======== ===========================================================
lvs         open     10 of 11: 3 shorts, VDD and VSS to signal nets near the
                     estimate stores, and tied BIST inputs of bank 3 together
drc         open     3 of 7: M4.b (2), M4.e (1), M5.b (5), V4.b (1), all at the
                     router's shorts; density not checked by the command
routing     open     4 of 10: 11 shorts and 11 spacing markers on Metal4, Metal5
                     and Via4 against the straps
antenna     open     17 nets, worst 336.5 on bank 3's ``A_BIST_BM[7]``
slack       open     setup -2.167 ns, hold -1.012 ns (as signoff-2)
clocks      open     858 ps slew at typical on 59 pins (as signoff-2)
electrical  open     85 slew and 51 capacitance pins at slow (as signoff-2)
rtl         fail     not valid: RTL newer than the layout (see above)
record      fail     figures against the two-lane record of signoff-1
=========== ======== ===========================================================

The rule deck found nothing beyond the router's own shorts and spacing
markers, so the DRC and LVS misses have one cause, the signal wires that the
router forced against the straps over the estimate stores (x 115 to 250 um,
y 535 to 860 um) and in channel B (y 2,450 um). The record check compares with
``runs/signoff.csv``, written by run signoff-1 on the two-lane block, and
fails until a one-lane run is recorded.

3 Not run
=========

No valid ``rtl`` comparison was made on route-2. The command's density check
was not run by this version.
