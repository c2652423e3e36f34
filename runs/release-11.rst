.. ============================================================================
.. release-11.rst  make signoff of 3131574
.. ============================================================================

==========================================================================
Run release-11: the gate's root split, and the clock trials t24 to t27
==========================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of 3131574 under ``/work``
(its ``build/`` a link to an empty folder), from 12:13:54 on 27 December,
with OpenROAD sessions of three to six threads beside it (trials t24 to
t27, section 6). New against release-10 (c1738b3): a root buffer below a
clock gate that exceeds the fanout limit stays the gate's one load and
drives one new buffer per group of loads (6aca78b, trial t23), and the
pending rows of release-10's slack and electrical groups are gone.

The layout picture is ``runs/release-11.png`` (``scripts/layout_picture.py``
on ``6_final.def``).

2 Flow figures
==============

All at slow in ``func``, from the stage logs and reports.

============================ ==================== ============ ==========
Stage                        Setup WNS / TNS      Hold WNS     Overflow
============================ ==================== ============ ==========
Placement (ideal clocks)     -0.112 / -0.89 ns    -0.577 ns    -
Clock tree, after repair     -0.689 / -21.6 ns    +0.034 ns    -
Global route, before repair  -1.326 ns            -0.043 ns    0
Global route, after repair   -0.137 / -4.16 ns    -0.043 ns    0
Routed, extracted            -0.622 / -9.99 ns    -0.140 ns    -
After routed repair round 1  +0.079 / 0 ns        +0.050 ns    -
After routed repair round 2  +0.084 / 0 ns        +0.050 ns    -
============================ ==================== ============ ==========

* Placement repeats release-10's figures to the digit (the same synthesis
  and placement scripts). The tree stage differs only below the gate
  ``_108101_``: its root buffer, over the fanout limit, now drives two new
  buffers (``cts: clkbuf_0__053280_ below a gate drove 16 loads, now 2
  buffers below it``).
* The global route stage's own check passed: no overflow after the first
  route, and no GRT-0115 after either repair's reroute. Read data on
  TopMetal1 in the guides: 43 of bank 0's and 42 of bank 3's 64 nets;
  after routing 43 and 45 (``5_route_bank_layers.rpt``).
* Repair times: tree design 51 s, setup 103 s, hold 64 s; global route
  design 46 s, setup 596 s; routed repair round 1 setup 43 s (102 cells
  resized, 21 pin swaps) and hold 35 s (69 buffers), round 2 setup 28 s
  (11 resized, 15 pin swaps) and hold 23 s (none needed).
* Routed repair round 1, slew step: three ``sg13g2_buf_1`` drivers got a
  slew buffer each and ``place27140`` became an ``sg13g2_buf_8``, as in
  release-10. It also found ``A_DOUT[18]`` of ``est_store1`` at 0.07 pF
  against the macro's 0.064 pF, which it cannot repair (a macro output has
  no stronger cell); round 2's report lists no capacitance pin, and the
  sign-off command's electrical group passed.
* Detailed routing ended its iterations at 0 violations (the stage took
  54 minutes), with 3 antenna nets in its own check; both routed repair
  rounds ended at 0 router violations and 0 antenna nets.

3 Worst paths after each stage
==============================

From the stage reports (``4_place_timing.rpt``, ``5_cts_timing.rpt``,
``5_grt_timing.rpt``, ``5_eco_after.rpt``), slow, ``func``:

* Placement: ``cfg_aircraft[2]_reg`` to
  ``u_scheduler.g_state[3].phase_value[10]_reg``, -0.112 ns.
* Clock tree: ``u_pilot_estimator.bin_valid_reg`` to the enable of clock
  gate copy ``_108158__copy1``, -0.689 ns (as in release-9 and release-10).
* Global route after repair: ``u_scheduler.sort_select[11]_reg`` to
  ``u_scheduler.snap_count[1]_reg``, -0.137 ns.
* Routed and extracted, before repair: -0.622 ns, TNS -9.99 ns
  (``5_eco_1_timing.rpt`` holds the summary only).
* After the routed repair: ``cfg_aircraft[1]_reg`` to the enable of clock
  gate ``u_scheduler.g_state[3].u_phase_gate.u_cell``, +0.084 ns.

4 Sign-off
==========

``signoff run signoff/ulfe.toml -j 12 --record`` inside the run, on the
final database and views: **SIGNOFF OPEN**, 28 groups passed; open:
mutants (its pending ``tool:`` row); not applicable: frozen, rebuilt,
levels, faults, record. No group failed. The command took 60 min 41 s.
The groups' lines, shortened:

=============== ================================================================
Group           Result
=============== ================================================================
slack           PASS, 39 of 39. Setup at slow in ``func`` +0.02797 ns
                (``pkt_in_data[25]`` to ``u_packet_if.error_code[1]_reg/D``),
                typical +1.397 ns, fast +2.184 ns; in ``shift`` +1.470 ns at
                slow. Hold: worst +0.0367 ns (fast, both modes), +0.168 ns
                at slow. Release-10: setup +0.10052 ns at the same register.
electrical      PASS, 19 of 19. No slew, capacitance or fanout pin over at
                any corner; worst slew at slow ``sym_bank0`` ``A_DIN[54]``
                0.5916 ns against 0.5952, worst capacitance ``est_store0``
                ``A_DOUT[25]`` 60.65 fF against 64.
mutants         OPEN, 1 of 2: 25 of 30 caught (83.3%), control 100%; the
                same five survivors as release-9 and release-10 (1, 13, 14,
                15, 29), and the proof logs of 13 and 15 again empty.
drc             PASS, 3 of 3 (3,625 s): no marker of the sign-off deck; the
                macros are black boxes, and density was not checked.
clocks          PASS, 16 of 16: clock slew at typical 60.3 ps, port skew
                0.246 ns, clock skew 0.536 ns.
routing, lvs    PASS, 6 of 6 and 11 of 11; router violations 0.
antenna, ir     PASS; IR drop 0.148% (1.78 mV, VSS), VDD 0.078% (0.93 mV).
power           PASS; 33.23 mW on the bench workload (clock 19.72 mW).
others          lock, design, size, structure, placement, bench (16 of 16),
                grid, crossings, coverage (lines 99.5%, branches 99.2%),
                equiv (6 of 6), macros (11 of 11), parasitics, corners,
                constrained, exceptions, sdc, gatesim (24 of 24), rtl,
                goals: PASS.
=============== ================================================================

``runs/signoff.csv`` is the command's ``--record`` of this run.

The setup margin at slow fell from +0.101 to +0.028 ns at the same input
path; the routed repair ended at +0.084 ns by its own extraction (release-10:
+0.128 ns), so the sign-off extraction read 0.056 ns less here and 0.027 ns
less in release-10. The repair's margin of 0.15 ns (``ECO_SETUP_MARGIN``)
was not reached in either round.

5 Own checks and run time
=========================

``make -k`` of the own checks inside the run, on the final database:

* ``check_floorplan``: PASS, 43 checks. ``check_layout``: PASS, 32 of 32.
* ``check_clocks``: FAIL at slow, PASS at typical and fast, in both modes.
  At slow in ``func``: ``clk_core`` insertion 3.296 to 3.859 ns (at most
  4.000), the banks' clock pins 0.943 to 1.296 ns ahead of the mean
  register arrival (0.600 to 2.200), 128 input registers -0.018 to
  0.260 ns after it (-0.100 to 0.450) and tree slew at most 0.212 ns at
  ``clkbuf_0__053342_/A`` (0.230): met; global skew 0.563 ns against 0.450
  and gate lead 1.041 ns at ``_108103_`` against 1.000: missed. The three
  slew pins of release-10 (0.248 ns at the gate ``_108101_``) are gone with
  6aca78b; at typical the tree slew is at most 0.134 ns (0.150).
  ``clk_sample``: met (skew 0.148 ns, slew at most 0.170 ns).
* ``check_views``: 29 passed, 0 failed. ``make scan-shift``: SCAN PASS
  (8 chains, 8,010 flip-flops, 231 s). ``make four-state-netlist``:
  FOUR-STATE PASS.

The whole run took 3 h 59 min 51 s (12:13:54 to 16:13:45), the sign-off
command 60 min 41 s of it, and ``make signoff`` ended with exit status 2
(``check_clocks``); the trials beside it used three to six threads
(release-10: 4 h 37 min 1 s).

The broken-input checks are outside ``make signoff`` and ran after it, in
the run's clone, on release-10's build (from 12:19) and on this run's (from
16:17), ``make check_views_broken``, ``make scan-shift-broken`` and ``make
four-state-broken`` one after another:

* ``check_views_broken`` failed the faulty views as it must, on both
  builds: 352 items, all 350 clock to output arcs of the fast model
  written with the slow corner loaded (off by up to +3.104 ns on
  release-10's and +3.096 ns on release-11's views, ``pkt_out_data[19]``,
  rise), the model's conditions (1.08 V and 125 C) and the moved pin
  ``fft_valid``.
* ``scan-shift-broken``: each broken copy of the netlist (a cut chain, two
  swapped flip-flops, a scan enable held off) failed the scan check.
* ``four-state-broken``: FOUR-STATE FAIL, as it must (on release-11's
  build ``fft_valid``, ``fft_last``, ``fft_aircraft`` and ``fft_data`` were
  X one cycle after reset).
* All three targets ended with exit status 0 on both builds (each requires
  its check to fail).

6 Trials beside it
==================

All on release-10's ``4_place.odb``, whose placement report release-11
repeats to the digit, in scripted
OpenROAD sessions of three threads (detailed routing: four and six), from branch
``grt-delay`` (on 3131574, with the branches ``tap-advance`` and
``grt-balance`` merged). Clock figures are the own clock check's at slow in
``func`` on the global-route database (parasitics estimated from the global
routes), and the spread is that of the ``clk_core`` registers with the input
registers behind ``clkskew_`` buffers apart, as the specification counts
skew. Release-10's tree read 3.397 to 3.989 ns there (0.592 ns), trial t22
(``tap-advance`` alone) 3.428 to 3.897 ns (0.468 ns).

* Trial t24 (cee87a1, 7d71984, a62210a): ``GRT_BALANCE`` = delays. After
  the first global route, a clock gate or leaf buffer whose registers'
  mean is more than ``GRT_BALANCE_WINDOW`` (0.15 ns) before the mean gets
  buffers in front of it, gates first, and nothing is moved (trial t21's
  moves loaded the nets they joined). Its first global route stopped on
  EST-0104 in design repair, as t21's had: edits made through the database
  after the first estimate leave their nets marked, and only an estimate
  from placement clears the mark; the stage now estimates from placement
  and then from the global routes after each edit. Rounding the number of
  buffers took units at -0.15 to -0.20 ns two buffers later, past the mean,
  so the fewest buffers that bring a unit inside the window are used. 14
  gates and 28 leaves were delayed; the registers spread from 3.550 to
  3.897 ns (0.347 ns) against 3.428 to 3.897 ns before it. Global route
  after repair: -0.188 ns, TNS -3.07 ns, hold -0.031 ns (release-11:
  -0.137 ns, -4.16 ns, -0.043 ns). Own clock check: global skew 0.347 ns,
  slew at most 0.198 ns, banks' lead and input offsets met; gate lead
  1.052 ns at ``_108103_`` (69 registers) missed, as in release-10.
* Trial t25 (01cd981): t24 with the tree stage's ``clkskew_`` buffers
  capped below a clock gate at ``CTS_GATE_LEAD_MAX`` (0.85 ns) after the
  gate's clock pin. 87 input registers were skewed through 23 chains
  (t24: 125 through 39); tree stage -0.670 ns, TNS -27.6 ns (t24: -0.670,
  -25.1). Its first global route ran before a62210a and stopped on
  EST-0104; run again with it: 13 gates and 25 leaves delayed, spread
  3.562 to 3.897 ns (0.335 ns), global route after repair -0.188 ns, TNS
  -4.02 ns. Own clock check: ``_108103_`` met; gate lead 1.009 ns at
  ``_108111_`` (32 registers) missed: three delayed leaves below it each
  feed other leaves (the tree stage's moves hang leaves on leaves), so
  their buffers delayed registers that neither the leaf's mean nor a lead
  limit counted.
* Trial t26 (be33b10, then 655a03c): global route alone on t25's tree. A
  delayed leaf below a gate keeps the gate's latest register within
  ``GRT_GATE_LEAD_MAX`` (0.95 ns) of its clock pin, and a leaf that feeds
  other leaves is left (6 such leaves). The first session, on be33b10
  alone, delayed the same leaves as t25 and was stopped after balancing.
  With 655a03c: 13 gates and 18 leaves delayed, spread 3.513 to 3.897 ns
  (0.384 ns), global route after repair -0.188 ns, TNS -4.02 ns. Own clock
  check: gate lead 1.005 ns at ``_108195__copy1`` (3 registers) missed:
  the tree stage had put two buffers in front of each of its two leaves,
  and the gate pass then found the gate's registers on time.
* Trial t27 (3d3f01c, merged into main as b5b17e3): the tree stage and
  global route with the lead cap on leaf buffers at the tree stage too.
  The two leaves of ``_108195__copy1`` got one buffer each. Tree stage
  -0.636 ns, TNS -26.8 ns; global route: 13 gates and 19 leaves delayed, spread 3.513 to
  3.897 ns (0.384 ns), after repair -0.193 ns, TNS -3.08 ns, hold
  -0.031 ns. Own clock check at global route: PASS, 13 of 13: ``clk_core``
  global skew 0.384 ns (0.450), gate lead at most 0.971 ns at
  ``_108195__copy1`` (1.000), tree slew at most 0.198 ns (0.230),
  insertion 3.513 to 3.897 ns, banks' lead and input offsets met.

Trial t24's database was routed beside the sign-off command (four
threads, ``flow/route.tcl`` of a62210a) and extracted at slow with the
flow's extraction script, as the routed repair does before its first round.
That extraction read the clock early: 223 instances of release-11's routed
database (267 of t24's), the trunk buffers and the balancing chains'
``clkbal_``, ``clkskew_`` and ``clkleaf_`` cells, share their names with
nets, and OpenSTA reads a node such as ``clkbal_19:10`` of the net
``clkbal_19`` as a pin of the instance and drops it (STA-1652, over 1,000
warnings in the routed repair's log). The final database has those
instances renamed (``flow/finish.tcl``), so the hand-off SPEF is whole. Both
routed databases were therefore also read with the instances renamed first
(one OpenROAD session each, then the same extraction). Own clock check at
slow in ``func``:

=========================== ==================== ==================== ==========
Figure                      release-11, routed   trial t24, routed    Limit
=========================== ==================== ==================== ==========
Mean register arrival       3.566 ns             3.595 ns             -
``clk_core`` insertion      3.301 to 3.859 ns    3.398 to 3.805 ns    4.000 ns
Global skew                 0.558 ns             0.407 ns             0.450 ns
Gate lead                   1.042 ns             1.038 ns             1.000 ns
                            (``_108103_``)       (``_108103_``)
Tree slew                   0.212 ns             0.204 ns             0.230 ns
Skew, names as they were    0.694 ns             0.421 ns             -
=========================== ==================== ==================== ==========

With the whole parasitics, release-11's routed database reads as its final
one did (0.558 against 0.563 ns), and trial t24's delay-only balancing
takes the routed skew to 0.407 ns, inside the budget; the spread grew by
0.06 ns from global route (0.347 ns). The gate lead of ``_108103_`` is
t24's, which lacks the lead caps of t25 to t27. t24 was not carried through
the routed repair and views.

Trial t27's database was routed the same way (six threads, 68 minutes to
the end of the route stage; ``flow/route.tcl`` of 3d3f01c) and read with
its 221 instances named as nets renamed first. Own clock check at slow in
``func`` on it: **PASS, 15 of 15**: ``clk_core`` insertion 3.380 to
3.794 ns, mean 3.583 ns, global skew 0.414 ns (0.450), gate lead at most
0.967 ns at ``_108195__copy1`` (1.000), tree slew at most 0.206 ns
(0.230), 87 input registers -0.017 to 0.241 ns after the mean, the banks'
lead met; ``clk_sample`` skew 0.143 ns. It is the first routed database of
the block inside the clock budget at slow.

The routed repair then ran on t27's renamed routed database, two rounds as
the flow's eco stage runs them (eight threads, ``flow/eco.tcl`` and
``flow/extract.tcl`` of main at b9bed05, 27 minutes), with no STA-1652
warning in its log:

============================ ==================== ============ ==========
Step                         Setup WNS / TNS      Hold WNS     Router
============================ ==================== ============ ==========
Routed, extracted            -0.352 / -6.83 ns    -0.144 ns    0
After round 1                -0.003 / -0.003 ns   +0.050 ns    0
After round 2                +0.031 / 0 ns        +0.050 ns    0
============================ ==================== ============ ==========

Round 1 added 2 slew buffers, resized 2 drivers for slew and 63 cells for
setup, and inserted 47 hold buffers; round 2 added 1 slew buffer, resized
10 cells and inserted 1 hold buffer. The worst path after it is
``pkt_in_data[25]`` to ``u_packet_if.error_code[1]_reg``, the sign-off
command's worst path in release-11 (+0.028 ns there). The own clock check
on the repaired database and its extraction: PASS, 15 of 15 at slow in
``func``, the same figures as before the repair. ``flow/finish.tcl`` then
wrote its final database and ``flow/views.tcl`` its typical and fast
parasitics, on which the own clock check passed at both corners in
``func``: tree slew at most 0.131 ns at typical (0.150) and 0.093 ns at
fast, ``clk_core`` skew 0.258 and 0.181 ns. Mode ``shift`` was not checked.
``runs/trial-t27.png`` is its layout picture (``scripts/layout_picture.py``
on that ``6_final.def``). The sign-off command did not run on this
database.

The routed repair of every release so far has worked on the clipped
parasitics: release-11's saw its clock 0.29 ns early and its skew as
0.694 ns. Its table ended at +0.084 ns against the sign-off's +0.028 ns;
how much of that gap the clipped parasitics make is not measured.
The rename now runs at the end of routing (6697ee8), before the first
extraction; no run has used it yet.
