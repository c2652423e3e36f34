.. ============================================================================
.. route-5.rst  Re-timed RTL routed on the reworked floorplan
.. ============================================================================

======================================================
Run route-5: re-timed RTL routed, reworked bank routing
======================================================

1 What was run
==============

``make grt THREADS=5`` and ``make route THREADS=14`` on the RTL of 9035865
with the flow scripts of 0c266af (channels blocked, a taller mux band, a
five-buffer delay on the bank branch, the closed Metal5 box one routing cell
inside each bank), in a build folder of its own. Its stages are recorded as
place-5, cts-5, grt-5 and route-5.

2 Placement, clock tree and global route
========================================

The following table gives the figures at the slow corner, with placement
parasitics up to the tree and global-route parasitics after it, against run
route-4.

=================================== ================ ================
Figure                              route-4          route-5
=================================== ================ ================
Die                                 1,148.64 x       1,148.64 x
                                    3,409.56 um      3,409.56 um
Setup WNS / TNS, placement          -0.087 / -0.6    -0.102 / -0.6 ns
Setup WNS after the tree            -0.272 ns        -0.382 ns
Hold WNS after the tree             +0.024 ns        +0.002 ns
Repair after the tree               32, 577, 34 s    32, 530, 87 s
Gate copies                         -                160
Bank lead (check_clocks, slow)      0.71 to 1.05 ns  1.25 to 1.60 ns
Bank read path after the tree       +0.69 ns         +1.82 ns
Overflowing global edges            249              0
Setup WNS at global route           -1.649 ns        -1.474 ns
Read data on TopMetal1 (guides)     35/5/0/38        20/0/0/22
=================================== ================ ================

The clock check on the tree (placement parasitics, slow, func) read register
insertion delays of 3.51 to 4.07 ns, 0.565 ns of skew, a gate lead of at most
0.87 ns and 27 tree pins over 230 ps (worst 516 ps at a leaf buffer's input).

Global routing ended without overflow, so detailed routing was started. The
worst path at global route runs from ``u_ingress.read_binary[1]`` to the
clock gates of the scheduler's sample window (-1.474 ns).

The guides still take most of the outer banks' read data round the banks:
bank 0's bit 10 climbs the die's 10 um margin west of bank 1 on TopMetal1
and Metal5 (x 0 to 7 um), and bank 3's bit 40 turns east along channel B. A
region adjustment over that margin changed nothing. Routing obstructions on
Metal2 to Metal5 there (next commit) gave 42 and 43 of 64 nets on TopMetal1
in a trial global route of this tree, with no overflow.

3 Detailed route
================

The detailed router ran its 21 iterations in 1 hour 43 minutes at 14 threads
on a shared machine. The following list gives the violations after each
iteration.

.. code-block:: text

   30899 19748 18072 1378 809 773 735 616 549 549 518
   489 446 425 393 363 286 439 160 98 56

At iteration 15, 243 of 363 violations were shorts, 102 metal spacing and 17
cut spacing, and most lay on Metal4 and Metal5 at x 0 to 200 um, y 2,900 to
3,100 um: the west end of bank 1, where the read data of bank 0 came down from
the margin. The check found 81 antenna nets, and the stage's antenna round
followed.

4 Antenna round and final database
==================================

The antenna round put diodes on the 81 nets and routed again, another 21
iterations in 55 minutes, ending with 140 violations and 6 antenna nets.

.. code-block:: text

   2037 1033 1058 741 717 630 587 539 520 516 490
   444 407 336 312 241 216 386 268 255 140

Of the 140, 104 are shorts, 27 metal spacing and 9 cut spacing, again mostly
on Metal4 and Metal5 at x 100 to 200 um, y 2,900 to 3,000 um (the west end of
bank 1) and at y 2,500 um (channel B). The routed read data of the outer
banks use TopMetal1 in 43 (bank 0) and 31 (bank 3) of 64 nets
(``reports/5_route_bank_layers.rpt``).

The routed database went on two ways: through the routed repair stage with
its repairs (this build folder), and through a copy with ``ECO_REPAIR`` empty
to ``finish`` and ``gds``, on which the complete sign-off run signoff-4 was
started at once.

.. image:: route-5.png
   :width: 180

The picture is written by ``scripts/layout_picture.py`` from the final DEF of
the copy without repairs.

5 Routed repair
===============

``make gds THREADS=4`` then ran the routed repair stage on route-5's database
with ``ECO_REPAIR`` = design, setup and hold, extracting each corner with the
kit's pattern rules (x1.12 at slow, x0.88 at fast). The following table gives
its figures, read from the stage's log.

=================================== ==============
Figure                              route-5 repair
=================================== ==============
Setup / hold WNS before repair      -1.615 / -0.091 ns (extracted)
Setup TNS before repair             -244.4 ns
Run time of the repairs             38 s design, 774 s setup, 39 s hold
Nets rerouted                       802
Router violations                   12 after 19 iterations, 22 after the
                                    antenna round (2 antenna nets left)
=================================== ==============

The router's own violations fell from 140 to 22, since the incremental route
also worked on the old violations. The result was judged in run signoff-5.
