.. ============================================================================
.. route-13.rst  Outer banks' read data through buffers across the channel
.. ============================================================================

===================================================================
Run route-13: outer banks' read data through buffers in the channel
===================================================================

1 What was run
==============

Release-2 (``make signoff`` of 6a01e6c) wrote its global routing guides
(``5_grt.guide``) at about 10:55. Three kinds of trial followed on its
databases, each an OpenROAD session of its own with one to three threads
beside the release runs:

============ ================================================================
Trial        What
============ ================================================================
grt-13a      release-2's global route stage up to the guides, on its tree
             database, without the Metal5 closure over the banks
grt-13b      the same with the TopMetal1 keep-outs beside the straps left out
t9           placement, tree and global route (up to the guides and a design
             rule report before repair) of the flow of bf75bdc, from
             release-2's power grid: read buffers fixed across the channels
eco-13       the routed repair's new slew step on release-2's database after
             its first repair round, up to the added buffers
============ ================================================================

2 Results
=========

Release-2's guides take bits 0 to 31 of banks 0 and 3 across the inner bank
on TopMetal1 and bits 32 to 63 round the banks' east end, on Metal2 to Metal4
(a script over ``5_grt.guide``, bank 3 ``A_DOUT[40]``: along the channel on
Metal3 to x 792 um, up the east column, back west along the band). The cells
that read the data stood at the band edge facing their bank, under the pins
(x within 1 um of each pin). Only 68 nets crossed bank 2 on TopMetal1 in the
guides, 60 of them bank 3's, in 64 routing columns, none between x 600 and
795 um.

======== ================================ ======================
Trial    Change                           Read data on TopMetal1
======== ================================ ======================
release-2 (flow of 6a01e6c)               31 and 32 of 64
grt-13a  no Metal5 closure over the banks 32 and 32
grt-13b  no keep-outs beside the straps   25 and 22
======== ================================ ======================

Neither the Metal5 closure nor the keep-outs cause the split; the global
router's capacity over the banks' east half was not read out (OpenROAD gives
no per-cell capacity in Tcl), so the cause stays open. The detailed router
of release-2 then put 45 and 43 of 64 on TopMetal1
(``5_route_bank_layers.rpt``), and after its routed repair 10 and more
``A_DOUT`` pins still drove 0.18 to 0.27 pF (``5_eco_2_timing.rpt``).

Each read data pin of banks 0 and 3 now drives an ``sg13g2_buf_4`` fixed in
the one row of its channel, across from the pin; the floorplan's blockage
over the channel opens only under the buffers. Trial t9 (placement parasitics
up to the tree, global-route parasitics after):

========================== ================== ================== =========
Stage                      Setup WNS / TNS    Hold WNS           Other
========================== ================== ================== =========
Placement (ideal clocks)   -0.582 / -4.28 ns  -0.449 ns          -
Clock tree, after repair   -0.636 / -13.7 ns  +0.032 ns          -
Global route, guides       -                  -                  read data
                                                                 through
                                                                 TopMetal1
                                                                 31 and 32
========================== ================== ================== =========

Before the global route stage's repair, no ``A_DOUT`` pin of the four banks
is over its limit (``report_check_types``; the worst capacitance pin is the
estimator store's ``A_DOUT[61]``, 0.07 pF against 0.064). The placement's
worst path is ``pkt_in_data[24]`` to ``u_packet_if.word_index[1]``
(-0.582 ns), against -0.069 ns for the same RTL without the buffers
(place-8): the change moved the placement of the packet input logic, and the
later input registers of the tree stage take it back (tree stage -0.636 ns
against -0.586 in cts-8c, TNS -13.7 against -42.6 ns). 280 diodes were left
out as too far from their pins, against 154: the 128 diodes meant for the
buffers' inputs find no room in the channel row, and their nets are about
15 um long.

A first placement of t9 failed its legality check on all 128 buffers: the
channel's blockage covered them. A second failed on bank 3's 64: a flipped
row's orientation was set after the location, which moved the cell down by
its height. bf75bdc sets the orientation first.

eco-13 listed the slew violators of the round's report and, with the step of
bf75bdc, added an ``sg13g2_buf_4`` on the two nets with a weak driver::

   eco: _001482_ driven by _097236_ (sg13g2_xor2_1) over its slew limit, eco_slew_buf_2_0 added
   eco: _001484_ driven by _097234_ (sg13g2_xnor2_1) over its slew limit, eco_slew_buf_2_1 added

It missed the twelve bank address and write data pins of the same report,
whose drivers are ``sg13g2_a21oi_1`` and ``sg13g2_buf_1`` cells: their names
(``u_symbol_buffer.sym_bank1.u_macro/A_ADDR[6]``) match only unescaped. With
b6ef858 the same trial adds 14 buffers, those two nets and the twelve bank
nets (``u_symbol_buffer.sym_bank1.addr[6]`` driven by ``_094881_``,
``sg13g2_a21oi_1``, and eleven more). Bank 0's ``A_MEN`` (0.63 ns against
0.60) has an ``sg13g2_buf_4`` driver and is left as it is.

3 Open
======

Release-3 (``make signoff`` of bf75bdc, fast-forwarded to 1240da5 (the flow of b6ef858) before its
routed repair) routes and signs off the change.
