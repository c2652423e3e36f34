.. ============================================================================
.. release-3.rst  make signoff of bf75bdc, fast-forwarded to b6ef858
.. ============================================================================

=====================================================================
Run release-3: make signoff with read buffers and the routed slew step
=====================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of bf75bdc under ``/work``
(clone ``rel6``, its ``build/`` a link to an empty folder, lock compared). At
12:44, while the run was in its clock tree stage, the clone was fast-forwarded
to 1240da5 (b6ef858 and a run record), which changes only the routed repair
script (``flow/eco.tcl``) and documents; make redoes a stage when the hash of
its inputs changes, so every stage before the routed repair ran with inputs
equal to both commits', and the routed repair and all after it ran with
b6ef858's. Release-2 shared the machine until 14:03, and trials of one to four
threads and a ``make ci`` of four threads ran beside it.

New against release-2: each read data pin of banks 0 and 3 drives an
``sg13g2_buf_4`` fixed in its channel's row (bf75bdc), and the routed repair
buffers weak drivers over their slew limit (bf75bdc, b6ef858).

====================================== ==========================
Stage                                  Wall time (12 threads, shared)
====================================== ==========================
Synthesis to placement                 15 min
Clock tree                             15 min
Global route with repair               20 min
Detailed route and antenna round       56 min
Routed repair, two rounds              34 min
Finish, GDS and views                  9 min
====================================== ==========================

2 Flow figures
==============

============================ ================= ============ ==========
Stage                        Setup WNS / TNS   Hold WNS     Overflow
============================ ================= ============ ==========
Placement (ideal clocks)     -0.582 / -4.28 ns -0.449 ns    -
Clock tree, after repair     -0.636 / -13.7 ns +0.032 ns    -
Global route, before repair  -3.300 ns         -0.014 ns    0
Global route, after repair   -0.171 / -2.07 ns -0.014 ns    0
Routed, round 1 before       -0.981 ns         -0.129 ns    -
Routed, round 2 before       -0.451 / -2.61 ns +0.048 ns    -
After the routed repair      -0.385 / -2.01 ns +0.050 ns    -
============================ ================= ============ ==========

The detailed router reached 0 violations in its sixth iteration. Its antenna
round then found 96 nets, put diodes on them and routed again, and ended with
21 violations; the routed repair's rounds ended with 42 and 21. All are shorts
of two nets, ``net27124`` and ``net27183`` (write data bits 8 and 21, shared by
the four banks), on Metal4 across bank 0 (y 3,200 to 3,313 um) and bank 2
(x 252 um), against the macros' obstruction and supply pins. The antenna
repair had put their diodes (``ANTENNA_84`` at 115, 3,326 um and
``ANTENNA_96`` at 261, 3,326 um) north of bank 0, the nearest legal sites,
since the channels are blocked for cells; the nets then had to reach them
across bank 0. 2259713 and 1947707 fix each input pin's diode in the channel
row beside the pin instead (not in this run).

The first repair round added 14 slew buffers (the correlator's ``_001484_``,
eleven bank address nets driven by ``sg13g2_a21oi_1`` and three write data
nets driven by ``sg13g2_buf_1``), the second none. After the repair the
flow's report lists no ``A_DOUT`` pin over its capacitance limit, two bank
write data pins at 0.60 ns of slew against 0.60, and a repair buffer of
fanout 20. The read buffers' output nets are on TopMetal1 in 39 (bank 0) and
40 (bank 3) of 64 cases (``5_route_bank_layers.rpt``).

The worst path after the repair is ``pkt_in_data[24]`` to
``u_packet_if.word_index[1]`` (-0.451 ns before the second round): its
capture register got two ``clkskew_`` buffers, but placement had spread the
packet input logic (-1.072 ns at the tree stage before repair, against
-0.346 ns in cts-8b).

``make ci THREADS=4`` on a clean clone of 1842272 (with the channel diodes
of 2259713) passed in 20 min 12 s beside this run; its placement reads
-0.100 ns, TNS -0.674 ns (row place-ci5).

3 Sign-off
==========

The groups that the sign-off command had finished at 15:10, from its log
(``build/signoff-full``), against release-2:

============ =============================== ===================================
Group        release-2                       release-3
============ =============================== ===================================
electrical   60 capacitance (``A_DOUT``      9 capacitance, none of them
             bits 32 to 63), 17 slew,        ``A_DOUT`` (worst ``_094851_/Y``,
             1 fanout pin                    an ``sg13g2_inv_1`` south of bank
                                             3 whose net reaches the bank
                                             address drivers in the mux band,
                                             383.4 fF against 300); 2 slew
                                             (bank ``A_DIN[53]``, 0.5987 ns
                                             against 0.5952); 2 fanout
                                             (clock buffers of copied gates)
slack        setup -0.144 ns, 23 endpoints,  setup -0.315 ns, 21 endpoints,
             TNS -1.43 ns                    TNS -1.667 ns (``pkt_in_data[24]``
                                             to ``u_packet_if.word_index[1]``)
clocks       slew at typical 262 ps, one     slew at typical 253.9 ps, one pin
             pin                             (``u_symbol_buffer.pending_addr[4]
                                             _reg/CLK``, the same cause)
routing      fail: shorts of ``net27355``    fail: 18 Metal4 and 1 Metal5
                                             shorts and 1 spacing violation of
                                             ``net27124`` and ``net27183``
============ =============================== ===================================

The read buffers take every ``A_DOUT`` pin off the capacitance list. The
placement that they brought spread the packet input logic, and setup is
worse. The remaining groups and the own checks were still running when this
record was written; section 4 follows when they end.
