.. ============================================================================
.. release-7.rst  make signoff of a17d8eb
.. ============================================================================

================================================================
Run release-7: channel diodes routed, release-3's placement flow
================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of a17d8eb under ``/work``
(clone ``rel10``, its ``build/`` a link to an empty folder, lock compared),
from 19:28. Until 21:03 it had the machine to itself apart from timing
sessions of two threads; from 21:03 a routed repair trial of three threads
(section 5) ran beside it.

New against release-3 (bf75bdc, fast-forwarded to 1240da5):

* every bank input pin that faces a channel drives an ``sg13g2_antennanp``
  fixed in the channel row beside it (2259713, 1947707), two sites from any
  other channel cell (3cb75f3);
* the routed repair's buffer step takes capacitance violators too
  (960401f);
* the packet band of 44b6d8b is in the flow but off (``PACKET_BAND`` = 0),
  and the setup margin is 0, as in release-3.

====================================== ==========================
Stage                                  Wall time (12 threads)
====================================== ==========================
Synthesis                              1 min
Floorplan, power grid, placement       9 min
Clock tree                             7 min
Global route with repair               9 min
Detailed route and antenna round       37 min
Routed repair, two rounds              26 min
Finish, GDS and views                  5 min
Sign-off command, every group          51 min 37 s
Own checks                             about 29 min
Total (``make signoff``)               2 h 52 min 43 s
====================================== ==========================

2 Flow figures
==============

============================ ================= ============ ==========
Stage                        Setup WNS / TNS   Hold WNS     Overflow
============================ ================= ============ ==========
Placement (ideal clocks)     -0.054 / -0.36 ns -0.513 ns    -
Clock tree, after repair     -0.180 / -2.47 ns +0.028 ns    -
Global route, before repair  -0.997 ns         -0.052 ns    0
Global route, after repair   -0.231 / -5.62 ns -0.052 ns    0
Routed, round 1 before       -0.520 / -14.6 ns -0.131 ns    -
Routed, round 2 before       -0.195 / -5.83 ns +0.050 ns    -
After the routed repair      -0.164 / -4.16 ns +0.051 ns    -
============================ ================= ============ ==========

* The detailed router reached 0 violations in its 20th iteration. Its
  antenna round found 55 nets (release-3: 96), put 103 diodes on them and
  routed again to 0 violations; the antenna check then found none. Each
  routed repair round also ended at 0 violations. The channel diodes end
  the shorts of the shared write data over the banks that releases 2 and 3
  left.
* Repair times: tree, design 24 s, setup 89 s, hold 25 s; global route,
  design 33 s, setup 332 s; routed, setup 15 and 10 s, hold 19 and 15 s.
  The routed repair added one buffer for a weak driver over its limit
  (``place25053``, ``sg13g2_buf_1``).
* Worst paths: at the tree, ``u_pilot_estimator.queue_head[0]_reg`` to a
  clock gate's enable (-0.180 ns) and the scheduler's sort-to-snap paths;
  at global route, ``u_pilot_estimator.bin_valid_reg`` to the enables of
  the gates ``_108154_`` and ``_108162_`` (-0.231 ns, about 6.7 ns of
  logic with ``sg13g2_buf_1`` and ``sg13g2_nor3_1`` stages of 0.7 and
  1.2 ns); after the routed repair, ``cmd_valid_reg`` to
  ``u_scheduler.freq_ref[318]_reg`` (-0.164 ns).
* The routed repair's second round ended its table at +0.002 ns, and the
  extraction after it read -0.164 ns.

3 Sign-off command
==================

``signoff run signoff/ulfe.toml -j 12 --record`` inside ``make signoff``,
51 min 37 s:

.. code-block:: text

   SIGNOFF FAIL ulfe (not signed off): 24 passed; failed: drc, clocks;
   open: mutants, slack, electrical; not applicable: frozen, rebuilt,
   levels, faults, record

==================== =====================================================
Group                Result (release-7)
==================== =====================================================
routing              PASS 6 of 6, 0 violations, 0 of 80,015 nets open
                     (release-3: FAIL, 21 shorts)
lvs                  PASS 11 of 11 (release-3: FAIL on the router's short)
drc                  FAIL 3 of 4: 58 markers of NW.b (NWell space 0.62 um)
                     in the channel rows between banks 2 and 3 and between
                     banks 0 and 1, e.g. at (326.88, 2465.38) um
clocks               FAIL 16 of 17, only on the pending row ``ulfe:clocks``
                     that nothing fails under any more: clock slew at
                     typical 64.9 ps at most (150), port skew of
                     ``clk_core`` 0.216 ns at slow (0.5)
slack                OPEN 38 of 39: setup -0.1477 ns at slow in func,
                     ``cmd_valid_reg`` to ``u_scheduler.freq_ref[318]_reg``,
                     55 of 16,880 endpoints, 3.304 ns in all; hold met
                     (+0.048 ns)
electrical           OPEN 13 of 19: fanout 16 against 8 at
                     ``clkbuf_0__053280_`` and
                     ``clkbuf_0_u_scheduler.u_list_gate.u_cell_copy5_gclk``
                     at every corner and mode; no slew or capacitance pin
                     over (release-3: 9 capacitance, 2 slew pins)
mutants              OPEN 1 of 2: 25 of 30 (83.3%), the same five survivors
ir                   PASS, VDD 0.082% (0.983 mV), VSS 0.091% (1.1 mV)
power                PASS, 32.78 mW on the bench workload at typical
others               PASS: antenna, bench, coverage, equiv, gatesim,
                     crossings, structure, grid, macros, parasitics,
                     corners, constrained, exceptions, sdc, rtl, lock,
                     design, size, placement, goals
==================== =====================================================

The NW.b markers stand between channel cells two sites (0.96 um) apart:
the cells' NWell reaches 0.24 um past each side, and no filler enters the
blocked channel, which leaves 0.48 um of NWell space. Release-3, whose
channels held only the read buffers at their pins' x, passed DRC.
``runs/signoff.csv`` holds this run's figures (``--record``).

4 Own checks
============

``make -k`` of the own checks on the final database; ``make`` ended with
status 2, since ``check_clocks`` failed.

==================== ===============================================
Check                Result
==================== ===============================================
check_floorplan      PASS, 43 checks
check_layout         PASS, 32 of 32
check_clocks         FAIL at slow (3 of 15) and typical (1 of 4) in
                     both modes, PASS at fast: ``clk_core`` global skew
                     0.593 ns (0.450), gate lead 1.085 ns at
                     ``_108104_`` (1.000), 12 tree pins over 0.230 ns
                     at slow (worst 0.284 ns at ``clkbuf_0__053279_/A``)
                     and 10 over 0.150 ns at typical; insertion 3.364
                     to 3.956 ns (4.000), 63 input registers -0.005 to
                     0.228 ns after the mean, bank clocks 1.169 to
                     1.483 ns ahead: met
check_views          29 passed, 0 failed, three corners
scan-shift           SCAN PASS, 8 chains, 8,010 flip-flops
four-state-netlist   FOUR-STATE PASS on the final netlist
==================== ===============================================

5 Routed repair trial t14
=========================

Trial t14 ran the routed repair stage again from this run's
``5_route.odb`` with ``ECO_ROUNDS`` = 4 (three threads, a clone of
783d41b, whose flow inputs equal a17d8eb's). Its first two rounds gave the
same figures as the release. Each round's setup repair ends its table at
-0.054, +0.002, +0.001 and +0.002 ns, while the extraction before the next
round reads -0.195, -0.164 and -0.126 ns, and the extraction after the
fourth -0.198 ns, TNS -6.165 ns (release-7 after two rounds: -0.164 ns,
-4.162 ns). More rounds of a repair that resizes and swaps pins on stale
parasitics do not converge; ``ECO_ROUNDS`` stays at 2. Why the table and
the next extraction differ by 0.13 to 0.2 ns was not found.

6 Fixes after the run, not laid out
===================================

* 2f927f9: a tree buffer over the fanout limit is copied on the same input
  and its loads split by x; on this run's tree database it leaves no clock
  net over 8 loads.
* Both fixes together were taken through the clock tree stage on trial
  t11's placement (six threads, 035ee13): the stage's placement check
  passed, no tree buffer was over the limit in that tree (0 copies), and
  the repair ended at -0.195 ns, TNS -3.112 ns, hold +0.042 ns. Nothing of
  it was routed by then. ``make ci`` on a clean clone of 035ee13 passed
  in 18 min 51 s at four threads.
* Trial t11 then ran global route at twelve threads: 47 overflowing edges
  in the first global route (release-7: 0; release-6: 24), all at the
  east ends of the banks and channels (x 750 to 800 um, y about 2,400 to
  2,500 and 3,000 to 3,150 um), on read buffer outputs, ``bank_clock_0``
  and repair buffers' nets; design repair 223 s, setup repair 1,003 s,
  -0.355 ns, TNS -15.8 ns after repair (release-7: -0.231 ns, -5.6 ns).
  The overflow at the macros' east corners comes and goes between
  placements of the same flow; its cause was not found. Global route
  ended with congestion left (GRT-0115), so the trial's detailed routing
  was stopped at 70% of its first pass (14,500 violations): the three-site
  spacing has not been routed.
* 206101f: channel cells three sites (1.44 um) apart, for 0.96 um of NWell
  space; a placement with it (trial t11, three threads) has the 278
  neighbouring channel cells at least 1.44 um apart. Not routed.

7 Not run
=========

* ``signoff run --release`` (the pending list is not empty).
* The integration notes and views figures still describe release-1.

.. image:: release-7.png
   :width: 180

The picture is written by ``scripts/layout_picture.py`` from the final DEF.
