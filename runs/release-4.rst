.. ============================================================================
.. release-4.rst  make signoff of d843ac7, stopped in the clock tree stage
.. ============================================================================

===================================================
Run release-4: make signoff with the channel diodes
===================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of d843ac7 under ``/work``
(its ``build/`` a link to an empty folder), alone on the machine from
16:49. New against release-3: each bank input pin that faces a channel
gets an ``sg13g2_antennanp`` fixed in the channel row beside it (2259713,
1947707), and the routed repair's slew step matches macro bus pins
(b6ef858).

2 Result
========

``make`` stopped after 18 min 37 s in the clock tree stage, whose closing
``check_placement`` failed:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (14).
    chan_diode_141 ... chan_diode_75
   [ERROR DPL-0033] detailed placement checks failed.
   Error: cts.tcl, 434 DPL-0033

Figures that the run reached:

================================== =====================================
Step                               Figure
================================== =====================================
Synthesis                          2 min
Placement (ideal clocks)           -0.078 ns, TNS -0.283 ns, hold -0.512 ns
Channel cells                      128 read buffers, 152 channel diodes,
                                   280 openings in the channel blockages
Clock tree, before repair          -2.069 ns, hold -0.358 ns
Repair steps at the tree           design 34 s, setup 47 s, hold 32 s
================================== =====================================

3 Cause and fix
===============

The legal placement pads every cell by one site on each side
(``set_placement_padding -global -left 1 -right 1`` in the tree stage), and
its check counts fixed cells too. Where a bank's input pins stand closer
than a diode's width plus a site, the channel placement of 1947707 put the
diodes side by side, and 14 of them had a neighbour in their padding.
Trial t10 had stopped on the same 14 diodes; its record said otherwise
and is corrected in `release-3 <release-3.rst>`_.

92215f2 keeps one free site on each side of every read buffer and channel
diode in a channel row (its commit message names this run release-7, after
its build folder). `Release-5 <release-5.rst>`_ carried it and stopped on the
same 14 diodes one site apart, since the check wants both cells' paddings
free; 3cb75f3 keeps two sites between channel cells (release-6).

4 Not run
=========

Nothing after the clock tree stage: no routing, sign-off command or own
check ran on this commit.
