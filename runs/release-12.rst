.. ============================================================================
.. release-12.rst  make signoff of fc1b617
.. ============================================================================

==========================================================================
Run release-12: delay-only clock balancing and the routed repair's ports
==========================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of fc1b617 under ``/work``
(its ``build/`` a link to an empty folder), from 18:45:57 on 27 December,
with the routed repair trial t29 (3 threads, run eco-t28) beside it until
19:50 and nothing after. New against release-11 (3131574):

* the clock balancing of branch ``grt-delay`` (b5b17e3): delay-only
  balancing of early gates and leaves on the global routes, the gate lead
  caps at the tree stage and on the global routes, and fewer delay cells in
  front of the mux band tap (trials t22 to t27, runs/release-11.rst,
  section 6);
* instances named as nets renamed at the end of routing, before the first
  extraction (6697ee8);
* the routed repair reads the SDC after the parasitics, buffers inputs at
  their pins and macro outputs beside theirs (8cff974, d4d20cf; run
  eco-t28).

A first ``make signoff`` of 8740640 started at 17:39 and was stopped at
17:54 in its tree stage, when trial t27's final database failed setup in
the sign-off command (run eco-t28, section 2).

The layout picture is ``runs/release-12.png`` (``scripts/layout_picture.py``
on ``6_final.def``).

2 Flow figures
==============

All at slow in ``func``, from the stage logs and reports.

============================ ==================== ============ ==========
Stage                        Setup WNS / TNS      Hold WNS     Overflow
============================ ==================== ============ ==========
Placement (ideal clocks)     -0.112 / -0.89 ns    -0.577 ns    -
Clock tree, after repair     -0.637 / -26.8 ns    +0.034 ns    -
Global route, before repair  -1.307 ns            -0.031 ns    0
Global route, after repair   -0.193 / -3.08 ns    -0.031 ns    0
Routed, extracted            -0.361 / -7.43 ns    -0.122 ns    -
After routed repair round 1  +0.008 / 0 ns        +0.049 ns    -
After routed repair round 2  +0.086 / 0 ns        +0.051 ns    -
============================ ==================== ============ ==========

* Placement repeats release-11's figures, and the tree stage and global
  route repeat trial t27's (-0.636 and -0.193 ns), which ran the same
  scripts on the same placement.
* The global route stage's own check passed: no overflow after the first
  route, none after either repair's reroute.
* Repair times: tree design 23 s, setup 38 s, hold 23 s; global route
  design 31 s, setup 282 s; routed repair rounds about 11 minutes each
  with their detailed routing.
* Routed repair round 1: 19 port buffers (``pkt_in_data[14]`` to ``[31]``
  and ``pkt_in_valid``), and buffers beside four store outputs:
  ``est_store0`` ``A_DOUT[25]`` (over its limit) and ``A_DOUT[27]``
  (60.3 fF), ``est_store1`` ``A_DOUT[18]`` (64.7 fF) and ``A_DOUT[12]``
  (60.9 fF). Round 2 added no port buffer.
* Detailed routing took 32 minutes and ended at 0 violations, with 1
  antenna net in its own check; both routed repair rounds ended at 0
  router violations and 0 antenna nets.

3 Worst paths after each stage
==============================

From the stage reports (``4_place_timing.rpt``, ``5_cts_timing.rpt``,
``5_grt_timing.rpt``, ``5_eco_after.rpt``), slow, ``func``:

* Placement: ``cfg_aircraft[2]_reg`` to
  ``u_scheduler.g_state[3].phase_value[10]_reg``, -0.112 ns.
* Clock tree: ``u_pilot_estimator.bin_valid_reg`` to the enable of clock
  gate copy ``_108164__copy1``, -0.637 ns.
* Global route after repair: ``u_scheduler.sort_select[11]_reg`` to
  ``u_scheduler.snap_count[1]_reg``, -0.193 ns.
* Routed and extracted, before repair: -0.361 ns, TNS -7.43 ns
  (``5_eco_1_timing.rpt`` holds the summary only).
* After the routed repair: ``cfg_aircraft[1]_reg`` to the enable of clock
  gate ``u_scheduler.g_state[6].u_rate_gate.u_cell``, +0.086 ns; next
  ``u_scheduler.sort_select[11]_reg`` to ``u_scheduler.snap_count[1]_reg``,
  +0.088 ns.

4 Sign-off
==========

``signoff run signoff/ulfe.toml -j 12 --record`` inside the run, on the
final database and views: **SIGNOFF OPEN**, 28 groups passed; open:
mutants (its pending ``tool:`` row); not applicable: frozen, rebuilt,
levels, faults, record. No group failed. The command took 45 min 37 s.
The groups' lines, shortened:

=============== ================================================================
Group           Result
=============== ================================================================
slack           PASS, 39 of 39. Setup at slow in ``func`` +0.085839 ns
                (``cfg_aircraft[1]_reg`` to the enable of
                ``u_scheduler.g_state[6].u_rate_gate.u_cell``), typical
                +1.5072 ns, fast +2.2673 ns; in ``shift`` +3.139 ns at slow.
                Hold: worst +0.051008 ns (fast, ``func``), +0.17052 ns at
                slow. Release-11: setup +0.02797 ns at the packet input.
electrical      PASS, 19 of 19. No slew, capacitance or fanout pin over at
                any corner; worst slew at slow ``sym_bank0`` ``A_DIN[53]``
                0.5876 ns against 0.5952, worst capacitance ``est_store0``
                ``A_DOUT[13]`` 56.22 fF against 64.
mutants         OPEN, 1 of 2: 25 of 30 caught (83.3%), control 100%; the
                same five survivors as release-9 to release-11 (1, 13, 14,
                15, 29).
drc             PASS, 3 of 3 (2,726 s): no marker of the sign-off deck (862
                rules); the macros are black boxes.
clocks          PASS, 16 of 16: clock slew at typical 59.2 ps at most, port
                skew 0.230 ns at slow (``clk_core``, limit 0.5); the
                command's figure ``clock_skew_ns`` 0.431 ns (release-11:
                0.536 ns).
routing, lvs    PASS, 6 of 6 and 11 of 11 (248,514 instances, 80,512 nets
                and 372 ports compared); router violations 0.
antenna, ir     PASS; IR drop 0.156% (1.88 mV, VSS), VDD 0.078% (0.94 mV).
power           PASS; 33.36 mW on the bench workload (clock 19.77 mW).
others          lock, design, size (62,897 cells without buffers and ties),
                structure, placement, bench (16 of 16), grid, crossings,
                coverage (lines 99.5%, branches 99.2%), equiv (6 of 6),
                macros (11 of 11), parasitics, corners, constrained,
                exceptions, sdc, gatesim (24 of 24), rtl, goals: PASS.
=============== ================================================================

``runs/signoff.csv`` is the command's ``--record`` of this run.

The routed repair's own report and the sign-off command agree on setup at
slow (+0.086 ns both), where release-11 read +0.084 ns against +0.028 ns.

5 Own checks and run time
=========================

``make -k`` of the own checks inside the run, on the final database, all
passed, and ``make signoff`` ended with exit status 0:

* ``check_floorplan``: PASS, 43 checks. ``check_layout``: PASS, 32 of 32.
* ``check_clocks``: PASS at every corner in both modes (15 of 15 at slow,
  4 of 4 at typical and fast). At slow in ``func``: ``clk_core``
  insertion 3.378 to 3.803 ns (at most 4.000), the banks' clock pins 0.954
  to 1.294 ns ahead of the mean register arrival 3.589 ns (0.600 to
  2.200), 87 input registers -0.019 to 0.242 ns after it (-0.100 to
  0.450), global skew 0.425 ns (0.450), gate lead 0.967 ns at
  ``_108195__copy1`` (1.000) and tree slew at most 0.205 ns at
  ``clkbuf_0__053328_/A`` (0.230); at typical the tree slew is at most
  0.131 ns (0.150). ``clk_sample``: skew 0.150 ns, slew at most 0.183 ns.
  Release-11 missed global skew (0.563 ns) and gate lead (1.041 ns).
* ``check_views``: 29 passed, 0 failed; clock to output arcs of the models
  later than the layout by at most +59.9 ps (slow, ``est_data[27]``).
  ``make scan-shift``: SCAN PASS (8 chains, 8,010 flip-flops, 198 s).
  ``make four-state-netlist``: FOUR-STATE PASS.

The whole run took 2 h 37 min 36 s (18:45:57 to 21:23:33), the sign-off
command 45 min 37 s of it; trial t29 ran beside it with three threads until
19:50 (release-11: 3 h 59 min 51 s with trials of three to six threads).

The broken-input checks are outside ``make signoff`` and ran after it, in
the run's clone on its build, from 21:23:48, ``make check_views_broken``,
``make scan-shift-broken`` and ``make four-state-broken`` one after another
(6 threads, beside ``make ci`` of d52762f):

* ``check_views_broken`` failed the faulty views as it must: 352 items, all
  350 clock to output arcs of the fast model written with the slow corner
  loaded (off by up to +3.096 ns, ``pkt_out_data[19]``, rise), the model's
  conditions (1.08 V and 125 C) and the moved pin ``fft_valid``.
* ``scan-shift-broken``: each broken copy of the netlist (a cut chain, two
  swapped flip-flops, a scan enable held off) failed the scan check.
* ``four-state-broken``: FOUR-STATE FAIL, as it must (``fft_valid``,
  ``fft_last``, ``fft_aircraft`` and ``fft_data`` X one cycle after reset).
* All three targets ended with exit status 0 (each requires its check to
  fail).
