.. ============================================================================
.. release-1.rst  make signoff from a clean clone of 864b909
.. ============================================================================

================================================
Run release-1: make signoff from a clean checkout
================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of 864b909 under ``/work``
(clone ``rel3``, build folder a plain ``build/`` of the clone, lock compared),
on the 15-core development machine with two short bench jobs of 2 threads
beside it for part of the time. The run rebuilt the block from the RTL of
9035865 (the scheduler fix of facc9d2 came later and is not in it), ran the
complete sign-off command with ``--record`` at ``-j 12``, and then the own
checks. It started at 05:39 and the sign-off command ended at 08:39.

====================================== ==========================
Stage                                  Wall time (12 threads)
====================================== ==========================
Synthesis to clock tree                14 min
Global route with repair               18 min
Detailed route and antenna round       48 min (39 min routing)
Routed repair, two sizing rounds       32 min
Finish, GDS and views                  7 min
Sign-off command, every group          50.5 min
Own checks                             16 min
Total (``make signoff``)               3 h 15 min 35 s
====================================== ==========================

2 Flow figures
==============

The following table gives the flow's own figures (slow corner, mode
``func``), with placement parasitics up to global route and extracted ones
after routing.

============================ ================= ============ ==========
Stage                        Setup WNS / TNS   Hold WNS     Overflow
============================ ================= ============ ==========
Placement (ideal clocks)     -0.144 / -2.1 ns  -0.416 ns    -
Clock tree                   -0.379 / -8.5 ns  +0.031 ns    -
Global route, before repair  -2.098 ns         -0.065 ns    0
Global route, after repair   -0.143 / -2.9 ns  -0.065 ns    0
Routed, before sizing        -0.582 / -15.9 ns -0.062 ns    -
After two sizing rounds      -0.173 / -0.9 ns  +0.048 ns    -
============================ ================= ============ ==========

The detailed router ended without a violation after its sixth iteration,
the first run on the frozen die to do so:

.. code-block:: text

   route          40800 18499 17010 410 1 0
   antenna round  1799 184 144 2 0

The antenna round put 127 diodes on 79 nets, and the flow's own check found
5 antenna nets after it; the sign-off command's antenna check passes. Of the
outer banks' read data, 41 (bank 0) and 28 (bank 3) of 64 nets are routed on
TopMetal1 (``reports/5_route_bank_layers.rpt``), against 43 and 31 in
route-5.

3 Sign-off
==========

The sign-off command (``build/signoff-full``) ended::

   SIGNOFF FAIL ulfe (not signed off): 25 passed; failed: clocks, goals;
   open: slack, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

The following table gives each group that did not pass, against signoff-7
(eco-7b, route-5's database after the routed repair).

============ ============================ ===================================
Group        signoff-7                    release-1
============ ============================ ===================================
slack        setup -0.387 ns, 111         setup -0.195 ns, 13 endpoints, TNS
             endpoints, TNS -8.56 ns      -1.001 ns (``pkt_in_data[31]`` to
                                          ``u_packet_if.word_index[2]``);
                                          hold met (+0.038 ns)
electrical   83 capacitance, 2 slew,      74 capacitance (worst bank 3
             3 fanout pins                ``A_DOUT[29]``, 303.6 fF against
                                          64), 9 slew (worst
                                          ``u_correlator.term_im[29]_reg/D``,
                                          2.941 ns against 2.507), 3 fanout
clocks       pass                         port skew of ``clk_core`` 0.530 ns
                                          against 0.5 at slow, 2 of 647 port
                                          registers (``u_scheduler.
                                          credit_count[1]_reg`` at 3.854 ns
                                          against a mean of 3.324 ns)
goals        die area over the frozen     die area met (3,897,876 um2); the
             outline                      group fails only because the
                                          pending row for it is no longer
                                          needed
============ ============================ ===================================

Every other group passes: DRC (3 of 3, 0 markers), LVS (11 of 11), routing,
antenna, IR drop (0.17% on VSS, 2.03 mV, and 0.12% on VDD), power
(34.80 mW), gate-level simulation (24 of 24), equivalence to synthesis and
to the RTL (the rtl check passed inside this complete run), crossings,
mutants (26 of 30 on this RTL), coverage and the lock. The record check
wrote its 15 figures to ``runs/signoff.csv``.

The worst setup paths run from the packet input port through the packet
interface's word counter; the input delay counts from the mean register
arrival, and the capturing registers in the north band are clocked about
0.65 ns earlier than that mean, so the same tree offset also makes the port
skew miss.

4 Own checks
============

The own checks ran after the sign-off command in the same make run.

==================== ===============================================
Check                Result
==================== ===============================================
check_floorplan      pass, 43 checks
check_layout         1 of 32 fail: utilization at the floorplan 53.22%
                     against 53.0% within 0.1 (the frozen die holds
                     the re-timed RTL's cells)
check_clocks         fail: at slow, ``clk_core`` global skew 0.861 ns
                     (at most 0.450), insertion 3.186 to 4.047 ns (at
                     most 4.000) and tree slew over 0.230 ns at 30 pins
                     (worst 0.627 ns at the input of
                     ``clkbuf_leaf_37_clk_core_trunk_5_regs``); tree
                     slew over 0.150 ns at 28 pins at typical and 11 at
                     fast; ``clk_sample`` within budget
check_views          pass, 29 of 29 items
scan-shift           SCAN PASS: 8 chains, 8,009 flip-flops, every bit
four-state-netlist   FOUR-STATE PASS on the final netlist
==================== ===============================================

5 Views
=======

``make views`` wrote every view from the final database in 7 min 3 s, and the
views check held them to the layout at each corner, in a session with that
corner alone. The following lines give its result.

.. code-block:: text

   slow: 350 clock_to_output arcs, largest difference +60.2 ps (pkt_out_data[31] rise)
   typ:  350 clock_to_output arcs, largest difference +37.7 ps (pkt_out_data[31] rise)
   fast: 350 clock_to_output arcs, largest difference +24.2 ps (pkt_out_data[31] rise)
   372 pins match in name, direction, edge, layer and position: 212 east Metal3,
   92 north Metal2, 66 west Metal3
   check_views: 29 passed, 0 failed

Setup, hold and clock tree arcs match within 0.1 ps at every corner. The
mean ``clk_core`` arrival is 3.226 ns at slow, 2.069 ns at typical and
1.435 ns at fast. ``scripts/integration_figures.py`` wrote the layout tables
of the integration notes from this run. ``make check_views_broken``, run afterwards on the same views, failed the
check as it must: 352 items, all 350 clock to output arcs of a fast model
written with the slow corner loaded (off by up to +3.293 ns at
``pkt_out_data[4]``), that model's conditions, and ``fft_valid`` moved
5.04 um in a copy of the abstract.

6 Further sizing rounds (eco-rel3b)
===================================

A trial ran the flow's routed repair for a third and a fourth round on the
run's ``5_eco.odb`` (``flow/eco.tcl`` of 864b909, the extraction after the
second round as input, 12 threads), to see whether more sizing rounds close
the setup miss. The third round found the 13 endpoints of the packet input
path, resized one instance and rerouted its nets; extracted again, setup
read -0.208 ns (TNS -1.111 ns) against -0.173 ns before it, hold +0.050 ns.
The fourth round also resized one instance, and the trial was stopped before
its extraction. Sizing has run out on this path; the cause is the early clock
of the capturing registers (section 3), which sizing does not change.

7 Not run or not checked
========================

* The layout is of the RTL of 9035865; the scheduler fix of facc9d2 was
  merged while the run went on and has not been laid out.
* The own clock check ran with the flow's extracted SPEF at each corner; the
  sign-off command's clocks group judges register pins only.
* ``signoff run --release`` was not run, since the pending list is not empty.

.. image:: release-1.png
   :width: 180

The picture is written by ``scripts/layout_picture.py`` from the final DEF.
