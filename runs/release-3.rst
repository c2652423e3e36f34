.. ============================================================================
.. release-3.rst  make signoff of bf75bdc, fast-forwarded to 1240da5 (the flow of b6ef858)
.. ============================================================================

======================================================================
Run release-3: make signoff with read buffers and the routed slew step
======================================================================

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
Sign-off command, every group          59.9 min
Own checks                             about 32 min
Total (``make signoff``)               3 h 59 min 39 s
====================================== ==========================

``make`` ended with status 2, since ``check_clocks`` failed (section 4).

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

The groups that did not pass (``build/signoff-full``), against release-2:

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

The command ended after 59.9 min::

   SIGNOFF FAIL ulfe (not signed off): 23 passed; failed: routing, lvs;
   open: mutants, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

LVS fails on the same short (``net27183``, write data bit 21, to VDD and
VSS); the mutants group reads 25 of 30 as in release-2. DRC passes (0
markers), and so do antenna, IR drop (0.107%, 1.29 mV), power (32.83 mW),
gate-level simulation, equivalence and the RTL proof. Further figures: hold
+0.042 ns, port skew 0.223 ns, clock skew 0.468 ns, mean ``clk_core``
arrival 3.402 ns at slow, 62,897 logic cells.

The read buffers take every ``A_DOUT`` pin off the capacitance list, and the
routed repair's slew step every slew pin but two that miss by 3.5 ps. The
placement that the buffers brought spread the packet input logic, and setup
is worse than in release-2 (-0.315 against -0.144 ns).

4 Own checks
============

The own checks ran after the sign-off command in the same make run.

==================== ===============================================
Check                Result
==================== ===============================================
check_floorplan      pass, 43 checks
check_layout         pass, 32 of 32
check_clocks         fail. At slow: ``clk_core`` insertion 3.318 to
                     3.810 ns (pass), 135 input registers 0.030 to
                     0.237 ns after the mean (pass), bank leads 1.112
                     to 1.416 ns (pass); global skew 0.492 ns (fail,
                     at most 0.450), gate lead 1.172 ns at
                     ``_108104_`` (fail, at most 1.000), tree slew
                     over 0.230 ns at 22 pins (worst 0.347 ns at the
                     input of ``clkbuf_0__108195__copy1_gclk``);
                     ``clk_sample`` within budget. Typical: 18 pins
                     over 0.150 ns; fast: 2
check_views          pass, 29 of 29 items
scan-shift           SCAN PASS: 8 chains, 8,010 flip-flops (268 s)
four-state-netlist   FOUR-STATE PASS on the final netlist
==================== ===============================================

5 Not run or not checked
========================

* The channel diodes of 2259713 and 1947707, which answer the router's
  shorts, are not in this run. Trial t10 (three threads, from this run's
  power grid) placed them: with 2259713 alone the tree builder stopped with
  signal 11 after ODB-0047 on two diodes at banks' clock pins, since
  ``clk_core`` is still a signal net at placement; with 1947707, 152 diodes
  and 280 openings in the channel blockages, the tree was built (-2.069 ns
  before repair), and the tree stage then stopped in its closing placement
  check on 14 abutting channel diodes (DPL-0011, padding of one site; an
  earlier version of this record said that the trial was stopped by hand in
  the setup repair, which its log does not bear out; release-4 stopped the
  same way). Nothing of it was routed. ``make ci`` on a clean clone
  of 7a7d26b (with both) passed in 22 min 32 s at four threads.
* ``signoff run --release`` was not run (pending list not empty).
* The integration notes and views figures still describe release-1.

.. image:: release-3.png
   :width: 180

The picture is written by ``scripts/layout_picture.py`` from the final DEF.
