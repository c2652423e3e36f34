.. ============================================================================
.. release-2.rst  make signoff from a clean clone of 6a01e6c
.. ============================================================================

================================================
Run release-2: make signoff from a clean checkout
================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of 6a01e6c under ``/work``
(clone ``rel5``, its ``build/`` a link to an empty folder, lock compared), on
the 15-core development machine. It lays out the RTL of facc9d2 (the
scheduler fix) with the clock tree of run cts-8c: the mux band on a tap of its
own, leaves and gates balanced to the mean, input registers clocked up to
0.30 ns later, and the cells that read a bank's data at the band edge facing
it. Trials of one to three threads ran beside it from 11:00 on, and from
12:18 release-3 with 12 threads, while this run was in its finish stage and
its sign-off command; the sign-off command therefore took 69.8 min instead of
about 50. The run started at 10:15 and ended at 14:03.

====================================== ==========================
Stage                                  Wall time (12 threads)
====================================== ==========================
Synthesis to placement                 9 min
Clock tree                             8 min
Global route with repair               15 min
Detailed route and antenna round       45 min
Routed repair, two rounds              43 min
Finish, GDS and views                  11 min
Sign-off command, every group          69.8 min (shared machine)
Own checks                             about 20 min
Total (``make signoff``)               3 h 48 min 5 s
====================================== ==========================

``make`` ended with status 2, since ``check_clocks`` failed (section 4).

2 Flow figures
==============

The flow's own figures (slow corner, mode ``func``), with placement
parasitics up to the tree, global-route parasitics at global route and
extracted ones after routing.

============================ ================= ============ ==========
Stage                        Setup WNS / TNS   Hold WNS     Overflow
============================ ================= ============ ==========
Placement (ideal clocks)     -0.069 / -0.36 ns -0.461 ns    -
Clock tree, after repair     -0.586 / -42.6 ns +0.036 ns    -
Global route, before repair  -2.443 ns         -0.233 ns    0
Global route, after repair   -0.136 / -2.71 ns -0.140 ns    0
Routed, round 1 before       -0.471 / -12.2 ns -0.375 ns    -
Routed, round 2 before       -0.123 / -1.02 ns +0.020 ns    -
After the routed repair      -0.144 / -1.42 ns +0.018 ns    -
============================ ================= ============ ==========

The tree stage logged the band tap (90 sinks, 180 registers, 0.107 ns after
the main tree's mean, so no delay chain), one gate fed from another net, and
148 input registers behind 60 ``clkskew_`` chains. Register arrivals with
placement parasitics: 3.650 to 4.054 ns.

The detailed router did not converge: it ended its last iteration with 25
violations, and the two repair rounds with 26 and 20, all shorts of one net,
``net27355`` (the shared write data bit 21 of the four banks), which it ran on
Metal4 across bank 2 at x 244 to 253 um, y 2,481 to 2,613 um, against the
macro's obstruction and supply pins (``5_eco_2_drc.rpt``). Release-1 ended
with none. The flow carries a router's violations on into the finish; the
sign-off command's routing and LVS groups catch them (section 3).

Of the outer banks' read data, 45 (bank 0) and 43 (bank 3) of 64 nets are
routed on TopMetal1 (``5_route_bank_layers.rpt``), against 41 and 28 in
release-1; the global router's guides had 31 and 32 (run route-13).

3 Sign-off
==========

The sign-off command (``build/signoff-full``) ended::

   SIGNOFF FAIL ulfe (not signed off): 23 passed; failed: routing, lvs;
   open: mutants, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

============ =============================== ===================================
Group        release-1                       release-2
============ =============================== ===================================
slack        setup -0.195 ns, 13 endpoints,  setup -0.144 ns, 23 endpoints, in
             TNS -1.00 ns (``pkt_in_data``   all 1.43 ns (``cfg_aircraft[0]`` to
             to the word counter)            the enable of ``u_scheduler.
                                             g_state[5].u_phase_gate``); hold
                                             +0.018 ns
clocks       port skew 0.530 ns (fail)       port skew 0.204 ns (pass); clock
                                             slew at typical 262 ps at one pin,
                                             ``u_symbol_buffer.pending_addr[7]
                                             _reg/CLK`` (func and shift)
electrical   74 capacitance, 9 slew,         60 capacitance (worst bank 0
             3 fanout pins                   ``A_DOUT[31]``, 274.6 fF against
                                             64), 17 slew (worst ``u_correlator.
                                             term_im[24]_reg/D``, 3.619 ns
                                             against 2.507), 1 fanout pin
routing      pass                            fail: 9 Metal4 and 1 Metal5
                                             shorts of ``net27355``
lvs          pass                            fail: the same short
mutants      26 of 30                        25 of 30 (the RTL of facc9d2,
                                             pending row ``ulfe:mutants:all``)
============ =============================== ===================================

Every other group passes, DRC among them (0 markers). Further figures of the
report: clock skew 0.400 ns (0.820 in release-1), mean ``clk_core`` arrival
3.478 ns at slow, power 32.94 mW, IR drop 0.126%, 62,897 logic cells,
utilisation 59.8%. The ``--record`` figures were not copied to
``runs/signoff.csv``, which keeps release-1's.

The packet input path no longer limits setup: the worst endpoints are the
enables of the scheduler's lane-state clock gates, which sit about 0.9 to
1.0 ns ahead of their registers (own check, section 4). The single clock
slew pin is a register south of bank 3 clocked from a copy of the symbol
buffer's pending gate in the mux band, 460 um away across banks 2 and 3: the
gate's registers lie on both sides of the banks (trial cts-9, below).

4 Own checks
============

The own checks ran after the sign-off command in the same make run.

==================== ===============================================
Check                Result
==================== ===============================================
check_floorplan      pass, 43 checks
check_layout         pass, 32 of 32 (utilization within its limit
                     with the RTL of facc9d2)
check_clocks         fail. At slow: ``clk_core`` insertion 3.448 to
                     3.869 ns (at most 4.000, pass), global skew
                     0.420 ns (at most 0.450, pass), 148 input
                     registers 0.006 to 0.217 ns after the mean
                     (pass), bank leads 1.104 to 1.424 ns (pass);
                     gate lead 1.026 ns at ``_108106_`` (fail, at most
                     1.000); tree slew over 0.230 ns at 21 pins (worst
                     ``u_symbol_buffer.pending_addr[7]_reg/CLK``
                     0.323 ns); ``clk_sample`` slew 0.235 ns at 2 pins.
                     Typical: 22 pins over 0.150 ns; fast: 1 pin
check_views          pass, 29 of 29 items; clock to output up to
                     +58.6 ps at slow (``est_data[17]`` rise)
scan-shift           SCAN PASS: 8 chains, 8,010 flip-flops (251 s)
four-state-netlist   FOUR-STATE PASS on the final netlist
==================== ===============================================

5 Trial cts-9: gate registers split by region
=============================================

A copy of the tree stage (branch ``cts-gate-regions``, not merged) first
splits each gate's registers by the region between macros of the west column
and then by span, on release-3's placement with three threads. 38 gates had
registers on both sides of a macro and got copies (164 in all against 147).
After repair: -0.617 ns, TNS -10.7 ns, hold +0.039 ns, against -0.636 ns,
-13.7 ns and +0.032 ns for release-3's own tree stage. The own clock check at
placement then reads insertion 3.722 to 4.078 ns (over the 4.000 ns budget),
global skew 0.356 ns, gate lead 1.095 ns, and 5 tree pins over 0.230 ns
(worst 0.254 ns), against 3.568 to 3.933 ns, 0.366 ns, 1.104 ns and 7 pins
(worst 0.288 ns) for release-3's tree. It is not laid out.

6 Not run or not checked
========================

* ``signoff run --release`` was not run (pending list not empty).
* The router's last violations were not repaired by an ECO on this database:
  release-3, started before they were known, lays out the next flow.
* The integration notes and views figures still describe release-1.

.. image:: release-2.png
   :width: 180

The picture is written by ``scripts/layout_picture.py`` from the final DEF.
