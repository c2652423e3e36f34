.. ============================================================================
.. cts-8.rst  Mux band tap, balanced leaves and later input registers
.. ============================================================================

==================================================================
Run cts-8: mux band tap, balanced leaves and later input registers
==================================================================

1 What was run
==============

The clock tree stage was run on the placed database of the RTL of facc9d2
(placement of the flow of 8d2be74, ``make cts THREADS=12`` in a clean clone
of 8d2be74 up to its placement), each variant in an OpenROAD session of its
own with three or four threads, from the placement to the saved tree stage
with its repair. A placement variant was run from the same power grid.

============ ================================================================
Variant      Flow
============ ================================================================
cts-8a       ``flow/cts.tcl`` of 8d2be74 (the tree of run release-1)
cts-8b       cts-8a with leaf balancing and the later input registers
cts-8c       cts-8b with the mux band tap and clock gates balanced too
             (the flow of 6a01e6c)
place-8      ``flow/place.tcl`` of 6a01e6c: bank read data receivers at the
             band edge facing their bank
============ ================================================================

A first trial of the leaf balancing on the placement of release-1 let two leaf
buffers feed each other's nets, which made a loop in the tree (100 registers
lost their clock arrival), and then stopped with a crash in OpenSTA: a path
end from ``find_timing_paths`` was read after another timing query had freed
it. The flow of 6a01e6c keeps a moved leaf's own net from feeding anything
else and reads endpoints and slacks before any other query.

2 Results
=========

Figures at the slow corner in ``func`` with placement parasitics, from the
stage's log and its ``5_cts_timing.rpt``. Arrivals are late arrivals with the
5% derate, over the 7,414 ``clk_core`` registers.

=================================== ========== ========== ==========
Figure                              cts-8a     cts-8b     cts-8c
=================================== ========== ========== ==========
Register arrival, tree as built     -          3.412 to   3.650 to
                                               3.895 ns   4.043 ns
Register arrival after balancing    -          3.448 to   3.650 to
                                               3.895 ns   4.054 ns
Mean register arrival               -          3.621 ns   3.824 ns
Leaves and gates fed from another   -          1          1
net
Input registers clocked later       -          144 (55    148 (60
                                               chains)    chains)
Setup WNS before repair             -1.850     -1.850     -1.900
Setup WNS after repair              -0.702     -0.702     -0.586
Setup TNS after repair              -50.87     -41.81     -42.55
Hold WNS after repair               +0.026     +0.026     +0.036
=================================== ========== ========== ==========

In cts-8c the band's 91 sinks (181 registers with those behind its gates)
hang on ``clk_core_tap_0``, fed from the trunk buffer at y 2,698.6 um. The tree
builder balanced the tap against the main tree itself: the tap's registers were
0.110 ns after the main tree's mean, so no delay chain went in front of it.

The project's clock check on the cts-8c database (placement parasitics, slow,
``func``) reads:

.. code-block:: text

   ok   clk_core   insertion delay 3.611 to 3.982 ns, at most 4.000 ns
   ok   clk_core   148 input registers behind clkskew_ buffers 0.026 to
        0.228 ns after the mean 3.787 ns, within -0.100 to 0.450 ns
   ok   clk_core   global skew 0.371 ns, at most 0.450 ns
   ok   clk_core   gate minus its registers -0.827 (earliest) and -0.960 ns
        (latest) at _108106_/CLK, 69 registers, ahead by at most 1.000 ns
   FAIL clk_core   clock slew at most 0.260 ns (clkbuf_0__108195__copy1_gclk/A)
        over 14585 pins, 7 pins over the specification's 0.230 ns
   ok   clk_sample global skew 0.221 ns, at most 0.450 ns

Release-1's layout read a global skew of 0.861 ns and insertion to 4.047 ns
on extracted parasitics; cts-8c is not routed, so the two are not the same
measure. With the offset window set to 0.300 to 0.450 ns in a copy of the
script, the same database fails the new input offset item (148 registers
outside), as it must.

The worst path after repair is the same in cts-8a, 8b and 8c: the enable of
the clock gate ``_108159_`` from ``u_pilot_estimator.bin_valid_reg``, through
an ``sg13g2_nor3_1`` that takes 1.44 ns at slow, 0.70 ns short in cts-8a and
8b. The later input registers did not cause it.

Placement of place-8 against the placement of the same RTL with the flow of
8d2be74 (``4_place_timing.rpt``):

===================================== =============== ===============
Figure                                8d2be74         place-8
===================================== =============== ===============
Setup WNS, TNS                        -0.069, -0.359  -0.069, -0.359
``A_DOUT`` capacitance violators      41              0
Bank read path slack, banks 0 to 3    0.924, 1.079,   0.923, 1.043,
                                      0.791, 0.648    0.782, 0.646
Violators of all kinds in the report  119             78
===================================== =============== ===============

3 Open
======

The figures are placement estimates. Release-2 lays out the flow of 6a01e6c
from a clean clone; its global route shows whether the read data of banks 0
and 3 take TopMetal1 across the inner banks, and its sign-off run the routed
skew, port skew and ``A_DOUT`` loads. The seven clock slew pins over 0.230 ns
at slow are clock gate outputs (``sg13g2_slgcp_1``) driving their first tree
buffer.
