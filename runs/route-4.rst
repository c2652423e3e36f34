.. ============================================================================
.. route-4.rst  Re-timed RTL through global route
.. ============================================================================

==================================================
Run route-4: re-timed RTL through global route
==================================================

1 What was run
==============

``make grt THREADS=6`` on commit 9035865 (the re-timed RTL) with the flow
scripts of eced1fd, in a build folder of its own. The global route stage
stopped once on the keep mark at a diode (ODB-0372), was fixed and was run
again by hand with the same scripts. Its stages are recorded as place-4, cts-4
and route-4.

2 Results
=========

The following table gives the figures at the slow corner, with placement
parasitics up to the tree and global-route parasitics after it.

=================================== ==============
Figure                              route-4
=================================== ==============
Synthesized cells                   63,905
Setup WNS / TNS, placement          -0.087 / -0.6 ns
Hold WNS, placement                 -0.475 ns
Setup WNS before repair, tree       -2.697 ns
Setup WNS / TNS after the tree      -0.272 / -13.6 ns
Hold WNS after the tree             +0.024 ns
Repair run times after the tree     32 s design, 577 s setup, 34 s hold
Setup WNS at global route           -1.711 ns, -1.649 ns after design repair (235 s)
Overflowing global edges            249 (233 on Metal5)
Read data on TopMetal1              35/5/0/38 of 64
=================================== ==============

Placed timing is within 5% of the period for the first time with one lane,
and the bank read paths have 0.69 to 1.39 ns after the tree. The clock check
on the tree (``scripts/check_clocks.tcl``, placement parasitics, slow) read
insertion delays of 3.30 to 3.70 ns, 0.394 ns of skew, a gate lead of at most
0.83 ns (against 2.0 ns in run cts-2) and bank leads of 0.71 to 1.05 ns, with
nine tree pins over 230 ps.

All overflowing edges lie at the east end of the stack, x 700 to 800 um,
between y 2,300 and 3,100 um. Every one has a capacity of 0: the closed Metal5
box took all Metal5 from the global routing cells that straddle the banks'
edges, and cells that placement had put into channel B needed them. Channel
blockages (9cd1e1f) and a closed box one cell inside each bank (next commit)
answer both.

The worst path at global route runs from ``u_scheduler.sort_select[6]`` to
``u_scheduler.snap_phase[30]`` with about 9.5 ns of logic.

3 Not run
=========

Detailed routing was not started, because of the overflow.
