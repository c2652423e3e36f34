.. ============================================================================
.. release-5.rst  make signoff of dc78e3f, stopped in the clock tree stage
.. ============================================================================

================================================================
Run release-5: packet port logic in the north band, setup margin
================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of dc78e3f under ``/work``
(its ``build/`` a link to an empty folder), from 17:12, with a clock tree
trial of three threads beside it from 17:33. New against release-4:

* 44b6d8b: the 464 cells between the ``pkt_`` ports and their first and
  last registers are fixed in the north band for the timing-driven
  placement;
* 92215f2: channel cells one site apart;
* 960401f: the routed repair's buffer step takes capacitance violators too;
* dc78e3f: setup repair to a margin of 0.1 ns.

2 Result
========

``make`` stopped after 29 min 51 s in the clock tree stage's closing
``check_placement``, on the same 14 channel diodes as release-4
(DPL-0011, padding check), now one free site apart: the check wants each
cell's padding of one site free, so two sites between them. 3cb75f3 keeps
two sites between channel cells.

================================== =====================================
Step                               Figure
================================== =====================================
Packet port cells                  464 fixed in the north band, x 644.7 to
                                   1,135.7 um, 15,615 um2
Placement (ideal clocks)           -0.100 ns, TNS -0.678 ns, hold -0.594 ns
Packet input path, placement       +0.538 ns (``word_index[2]``); +0.064 ns
                                   in release-4's placement
Packet outputs, placement          +2.672 ns (``pkt_out_valid``); +1.586 ns
                                   in release-4's placement
Clock tree, before repair          -2.315 ns, 1,340 endpoints under the
                                   margin (release-4: -1.510 ns, 480)
Clock tree, after setup repair     -0.295 ns, TNS -16.3 ns at
                                   ``op_word3[10]_reg/D``, as the repair's
                                   table gives them (release-4, margin 0:
                                   -0.386 ns, TNS -27.5 ns)
Repair steps at the tree           design 34 s, setup 473 s, hold 53 s
                                   (496 hold buffers)
================================== =====================================

The packet figures come from an own timing session on each run's
``4_place.odb`` (slow corner, placement parasitics, ideal clocks, test
controls at 0).

The worst endpoint after the tree's repair, ``op_word3[10]_reg``, takes a
payload word from the packet registers that now sit in the north band; its
path is a wire between two registers, which the global route stage's repair
of every endpoint buffers.

3 Not run
=========

Nothing after the clock tree stage.
