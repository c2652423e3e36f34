.. ============================================================================
.. place-2.rst  Placement after the path fixes of commit 18d65b2
.. ============================================================================

========================================
Run place-2: placement after path fixes
========================================

1 Cause and fix
===============

Run place-1 missed the placed target (-0.786 ns against -0.43 ns) on deep
logic in three units. Commit 18d65b2 re-timed them inside their stages
without moving any port-visible cycle: the lane decodes its Booth digits in the
table stage and ends the product stage in carry-save form, the pilot
estimator registers its queue keys a cycle early, and the scheduler's
command-wait check compares against the sort winner directly. The twelve
bench runs pass on it.

2 Result
========

``make place check_floorplan THREADS=12`` on commit 18d65b2, in a build
folder of its own, gave 72,797 synthesized cells. Figures are at the slow
corner in ``func`` with scan flip-flops, clock gates, 5% derates and 0.261 ns
uncertainty, with ideal clocks.

The following table compares the two runs.

=============================== ============== ==============
Figure                          place-1        place-2
=============================== ============== ==============
Worst setup slack               -0.786 ns      -0.154 ns
Total negative slack            -472.8 ns      -18.6 ns
Worst hold slack (no tree)      -0.375 ns      -0.440 ns
Bank read path, worst bank      +0.759 ns      +0.744 ns
Phase recursion                 +1.389 ns      +0.735 ns
Core                            1,152.5 x      1,158.2 x
                                3,458.7 um     3,477.6 um
Utilization at the floorplan    52.96%         52.92%
Utilization placed              56.58%         56.01%
Cells (synthesis)               71,164         72,797
=============================== ============== ==============

The target of 5% of the period (-0.43 ns) is met. The worst paths now run from
the estimate stores' ``A_DOUT`` into the ``est_`` output FIFO::

    Startpoint: u_pilot_estimator.est_store1.u_macro
       6.760    6.760 ^ u_pilot_estimator.est_store1.u_macro/A_DOUT[3]
               -8.220   data arrival time
               -0.154   slack (VIOLATED)

The macro's clock-to-output takes 6.76 ns of the 8.695 ns period, as on the
bank read path, so the readout data register must sit under the store's pins
as the bank mux does. ``check_floorplan`` passed its 43 checks, with 8,579
scan flip-flops in eight chains.

3 Not checked
=============

Clock tree, hold repair, routing, parasitics and IR drop were not run. Two
SRAM address pins are over the macro's 0.6 ns slew limit (``sym_bank3``
``A_ADDR[8]`` 0.80 ns, ``track_store`` ``A_ADDR[1]`` 0.71 ns). The phase
recursion lost 0.65 ns of margin to placement, which was not examined.
