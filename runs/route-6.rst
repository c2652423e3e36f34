.. ============================================================================
.. route-6.rst  Frozen die and closed margin through global route
.. ============================================================================

====================================================
Run route-6: frozen die and closed margin, global route
====================================================

1 What was run
==============

``make grt THREADS=3`` on the RTL of 9035865 with the flow scripts of
19af8bb: the die fixed at the frozen 1,145.76 x 3,402.00 um (``DIE_SIZE``) and
routing obstructions on Metal2 to Metal5 in the die margin west of each bank.
The run shared the machine with detailed routing and sign-off runs, and was
not routed in detail in this session.

2 Results
=========

The following table compares the run with route-5 at the slow corner.

=================================== ================ ================
Figure                              route-5          route-6
=================================== ================ ================
Die                                 1,148.64 x       1,145.76 x
                                    3,409.56 um      3,402.00 um
Utilization at the floorplan        52.97%           53.22%
Setup WNS / TNS, placement          -0.102 / -0.6    -0.206 / -0.5 ns
Setup WNS / TNS after the tree      -0.382 / -6.3    -0.339 / -18.9 ns
Hold WNS after the tree             +0.002 ns        +0.037 ns
Gate copies                         160              174
Overflowing global edges            0                0
Setup WNS at global route           -1.474 ns        -1.400 ns
Hold WNS at global route            -0.151 ns        -0.032 ns
Read data on TopMetal1 (guides)     20/0/0/22        42/0/0/44
=================================== ================ ================

The frozen die holds the re-timed RTL at 53.22%, within the floorplan check's
0.5%, and the global route stays free of overflow with the margin closed. The
outer banks' read data take TopMetal1 in twice as many nets, and the rest still
reach the mux band round the east end of the stack.

3 Not run
=========

Detailed routing, the routed repair and sign-off of this build.
