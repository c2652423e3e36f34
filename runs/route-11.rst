.. ============================================================================
.. route-11.rst  TopMetal1 tracks at the layer's pitch, straps every fourth gap
.. ============================================================================

===============================================================
Run route-11: TopMetal1 tracks at the layer's pitch, and straps
===============================================================

1 Cause
=======

Route-9 stopped at 513 violations, nearly all Metal4 shorts inside banks 1
and 2 and the estimate and track stores, where the macros' own Metal4 supply
pins and the flow's obstructions leave no room. The nets concerned (bank
inputs such as ``net27619`` and ``net27616``, the outer banks' read data)
had guides on TopMetal1 across those macros; the detailed router left the
guide's layer for Metal4 because TopMetal1 had no legal track there.

TopMetal1 wires are 1.64 um wide with 1.64 um spacing (the kit's technology
LEF gives a pitch of 3.28 um), but the flow laid its TopMetal1 tracks 2.28 um
apart, like the platform's own track script. Two neighbouring tracks can
never both carry a wire, so the global router counted about half as many
tracks again as the detailed router can fill.

2 Tracks at 3.28 um (route-11a)
===============================

Route-11a took route-6's clock tree (the same as route-8a's), laid the
TopMetal1 tracks again at 3.28 um before global routing, and ran the
global-route stage and then the detailed router for seven iterations
without the antenna round, at 8 threads, in a copy of the flow. The
following table gives the figures against route-6 (the same tree with the
2.28 um tracks).

==================================== ============ ============
Figure                               route-6      route-11a
==================================== ============ ============
TopMetal1 resource / demand          126,303 /    82,910 /
(global router's count)              16,907       8,729
Overflow                             0            0
Setup WNS before / after repair      -1.400 /     -4.233 /
                                     -0.248 ns    -0.795 ns
TNS after repair                     -13.1 ns     -180.6 ns
Read data on TopMetal1, banks 0, 3   42, 44       28, 29
TopMetal1 guides across bank 1, 2    115, 130     83, 69
Router violations after iteration 5  557 [1]      441
==================================== ============ ============

[1] Route-9, on route-8a's global route of the same tree.

The violations after each iteration:

.. code-block:: text

   route-11a  42330 19270 18082 1132  536  441  421
   route-9    42256 18888 17764 1100  608  557  537

The first three iterations took 14 to 16 minutes each, the next four 6
minutes in all. After the seventh iteration 394 violations remained in the
report, 373 of them Metal4 shorts, again inside banks 1 and 2 and the
stores. The tracks alone were not enough, and timing lost 0.5 ns at global
route since the nets that left TopMetal1 run on the lower layers.

3 Guides beside the straps
==========================

A count of the TopMetal1 guides across bank 1 by global-routing column
(7.2 um wide) against the tracks that a wire can take there without
breaking the spacing to a supply strap found guides in twelve columns
that hold no legal track: the column x 21.6 to 28.8 um, for example, has
the tracks at 24.60 and 27.88 um, both within 1.64 um of the VDD strap at
24.85 to 28.05 um, and held the guide of ``net27616`` (``A_DIN[1]`` of all
four banks), which the router then ran on Metal4 through bank 2 (y 2,534 to
2,635 um). The global router does not count a track as blocked when the
strap lies beside it rather than over its centre.

4 Straps every fourth gap (route-11b)
=====================================

The straps (3.2 um) and their spacing take 8.1 um of track centres each. A
floorplan and power grid with the straps in every fourth gap between data
bits (``STRAP_PITCH`` 89.92 um instead of 44.96 um) were built from route-6's
netlist and counted: of the 239 TopMetal1 tracks at 3.28 um across a bank,
195 are free against 153 with the straps in every second gap. The IR-drop
feed points were written again from this grid (``scripts/feed_points.tcl``,
377 for VDD and 336 for VSS).

5 Decision
==========

e99af71 takes both changes into the flow. The release run started from a
clean clone of that commit read -2.417 ns before repair at global route
(against -4.233 ns with the old straps) and 26 and 25 read data on
TopMetal1. The columns beside the straps remain; see run route-12.
