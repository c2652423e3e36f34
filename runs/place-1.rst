.. ============================================================================
.. place-1.rst  Placement of the full block on its floorplan
.. ============================================================================

=========================================
Run place-1: full block through placement
=========================================

1 Result
========

``make`` on commit 5e07732 ran setup, synthesis, floorplan, power grid and
placement with four threads, and ``check_floorplan`` passed its 43 checks.
Synthesis gave 71,164 cells with 8,364 flip-flops. The figures below are at
the slow corner in ``func`` with scan flip-flops, clock gates, 5% derates and
0.261 ns uncertainty, before the clock tree.

The following table gives the main figures.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Core                                1,152.48 x 3,458.70 um (3.00:1)
Cells at floorplan (scan size)      1,117,380 um2, with 993,795 um2 of macros
Utilization                         52.96% at the floorplan, 56.58% placed
Worst setup slack                   -0.786 ns (target -0.43 ns)
Total negative slack                -472.8 ns over 1,356 endpoints
Worst hold slack                    -0.375 ns (no clock tree, no hold repair)
Bank read path, banks 0 to 3        +0.795, +0.965, +0.945, +0.759 ns
Phase recursion (lane 1)            +1.389 ns
=================================== ==========================================

2 Paths
=======

The floorplan is not the cause. The failing endpoints are deep logic in three
units::

    u_scheduler.snap_count[8]_reg       -0.786  (from u_scheduler.sorting_reg)
    u_scheduler.snap_count[1]_reg       -0.770
    u_lane0.b_rounded[11]_reg           -0.628
    u_scheduler.snap_count[10]_reg      -0.598
    u_pilot_estimator.job_aircraft[98]  -0.584

The scheduler's first load of a batch is chosen in cycle h from the live
offsets and active flags (about 45 gate levels, then a wide select tree),
the lane's product stage carries a 16x16 product and its sum, and the pilot
estimator's readout job queue shifts on a deep head-match condition.

3 Bank read path
================

An earlier run of the same flow placed the read register near the lanes, and
buffers added in placement zig-zagged the data bits, for -0.47 ns on the bank
read path. The placement script now traces the 384 cells of the bank mux and
read register from the four banks' ``A_DOUT`` pins and moves them under their
bit in the mux band after global placement, removing 139 buffers. The path
then has +0.76 to +0.97 ns with ideal clocks, so the banks' clock branch is
not advanced.

4 First placement
=================

The first placement of the first RTL (before the review deltas, never
committed as such) read::

    worst slack max -2.399
    tns max -576.656
    worst slack min -0.490

Its worst path ran from the ``pilot_valid`` port (3.5 ns input delay) through
the group and job-queue logic into ``u_pilot_estimator.job_aircraft``. The
pilot port is now registered first and the group logic runs in the following
cycle, which left the path at +1.59 ns.

5 Not checked
=============

Clock tree, hold repair, routing, the layer of the ``A_DOUT`` nets and IR drop
on a routed grid were not run. ``A_REN`` of ``sym_bank1`` and ``est_store1``
has 0.67 and 0.64 ns of slew against the macro's 0.6 ns limit. A static IR
estimate on an earlier database with default activity read 1.78% on VDD and
1.72% on VSS, which is not a sign-off figure. Repeatability at a fixed thread
count was not tested.
