.. ============================================================================
.. release-10.rst  make signoff of c1738b3
.. ============================================================================

==========================================================================
Run release-10: routed repair to a margin, stronger drivers for slew
==========================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of c1738b3 under ``/work``
(its ``build/`` a link to an empty folder), from 06:31 on 27 December, with
OpenROAD sessions of two to four threads beside it (trials t19 to t22,
section 6; trial t23 ran after it). New against release-9 (30628c3): the routed repair works to
``ECO_SETUP_MARGIN`` = 0.15 ns (43f65f7), a gate-fed root buffer's fanout
copy is placed beside its gate (7f795a3), the pending row of release-7's
DRC markers is gone, and the routed repair's slew step resizes a driver of
drive 4 or more over its limit to the next drive of its family instead of
passing it over (c1738b3).

The layout picture is ``runs/release-10.png`` (``scripts/layout_picture.py``
on ``6_final.def``).

2 Flow figures
==============

All at slow in ``func``, from the stage logs and reports.

============================ ==================== ============ ==========
Stage                        Setup WNS / TNS      Hold WNS     Overflow
============================ ==================== ============ ==========
Placement (ideal clocks)     -0.112 / -0.89 ns    -0.577 ns    -
Clock tree, after repair     -0.689 / -21.5 ns    +0.034 ns    -
Global route, before repair  -1.332 ns            -0.050 ns    0
Global route, after repair   -0.136 / -2.21 ns    -0.050 ns    0
Routed, extracted            -0.556 / -7.80 ns    -0.140 ns    -
After routed repair round 1  +0.122 / 0 ns        +0.049 ns    -
After routed repair round 2  +0.128 / 0 ns        +0.050 ns    -
============================ ==================== ============ ==========

* Placement, the tree and global route repeat release-9's figures to the
  digit but for the tree's TNS and global route's TNS after repair (-2.21
  against -1.65 ns): the same synthesis and placement, and the tree stage
  of 7f795a3 differs only at one gate's root buffer copy.
* The global route stage's own check passed: no overflow after the first
  route and no GRT-0115 after either repair's reroute. Read data on
  TopMetal1 in the guides: 43 of bank 0's and 42 of bank 3's 64 nets.
* Repair times: tree design 49 s, setup 83 s, hold 46 s; global route
  design 53 s, setup 578 s; routed repair round 1 setup 40 s (88 cells
  resized, 8 pin swaps) and hold 31 s (68 buffers), round 2 setup 17 s
  (5 resized) and hold 25 s (1 buffer).
* Routed repair round 1, slew step: three ``sg13g2_buf_1`` drivers got a
  slew buffer each, and ``place27140``, the ``sg13g2_buf_4`` that drives
  write data bit 51 to all four banks, became an ``sg13g2_buf_8`` with its
  two nets routed again. Round 2 found no slew or capacitance violator.
* Detailed routing ended its iterations at 0 violations with 4 antenna
  nets; the routed repair's routes and antenna checks ended at 0 in both
  rounds.

3 Worst paths after each stage
==============================

From the stage reports (``4_place_timing.rpt``, ``5_cts_timing.rpt``,
``5_grt_timing.rpt``, ``5_eco_after.rpt``), slow, ``func``:

* Placement: ``cfg_aircraft[2]_reg`` to
  ``u_scheduler.g_state[3].phase_value[10]_reg``, -0.112 ns.
* Clock tree: ``u_pilot_estimator.bin_valid_reg`` to the enable of clock
  gate copy ``_108158__copy1``, -0.689 ns (as in release-9).
* Global route after repair: ``u_scheduler.sort_select[11]_reg`` to
  ``u_scheduler.snap_count[1]_reg``, -0.136 ns.
* Routed and extracted, before repair: -0.556 ns, TNS -7.80 ns
  (``5_eco_1_timing.rpt`` holds the summary only).
* After the routed repair: ``u_scheduler.pend_due_reg`` to
  ``u_scheduler.freq_ref[93]_reg``, +0.128 ns.

4 Sign-off
==========

``signoff run signoff/ulfe.toml -j 12 --record`` inside the run, on the
final database and views: **SIGNOFF FAIL**, 26 groups passed; failed:
slack, electrical; open: mutants; not applicable: frozen, rebuilt, levels,
faults, record. Slack and electrical failed only on their pending rows:
the command found nothing under either (setup and slew are met), and both
rows are taken out after the run. With them gone, the mutants row is the
only miss on this database. The groups' lines, shortened:

=============== ================================================================
Group           Result
=============== ================================================================
slack           FAIL, 39 of 40: "nothing fails under the pending row
                ulfe:slack: remove the row". Setup at slow in ``func``
                +0.10052 ns (``pkt_in_last`` to
                ``u_packet_if.error_code[1]_reg/D``), typical +1.460 ns, fast
                +2.228 ns; in ``shift`` +1.397 ns at slow. Hold: worst
                +0.0303 ns (fast, both modes), +0.183 ns at slow. Release-9:
                setup -0.035 ns.
electrical      FAIL, 19 of 20: "nothing fails under the pending row
                ulfe:electrical: remove the row". No slew, capacitance or
                fanout pin over at any corner; worst slew at slow
                ``sym_bank0`` ``A_ADDR[7]`` 0.580 ns against 0.5952, worst
                capacitance ``est_store0`` ``A_DOUT[27]`` 61.4 fF against 64.
mutants         OPEN, 1 of 2: 25 of 30 caught (83.3%), control 100%; the
                same five survivors as release-9 (1, 13, 14, 15, 29).
drc             PASS, 3 of 3 (5,015 s): no marker of the sign-off deck; the
                macros are black boxes, and density was not checked.
clocks          PASS, 16 of 16: clock slew at typical 62.9 ps, port skew
                0.238 ns, clock skew 0.516 ns.
routing, lvs    PASS, 6 of 6 and 11 of 11; router violations 0.
antenna, ir     PASS; IR drop 0.147% (1.77 mV).
power           PASS; 33.26 mW on the bench workload (clock 19.73 mW).
others          lock, design, size, structure, placement, bench (16 of 16),
                grid, crossings, coverage (lines 99.5%, branches 99.2%),
                equiv, macros (11 of 11), parasitics, corners, constrained,
                exceptions, sdc, gatesim (24 of 24), rtl, goals: PASS.
=============== ================================================================

``runs/signoff.csv`` is the command's ``--record`` of this run.

After the run, ``signoff run signoff/ulfe.toml --only electrical,slack -j 4``
ran on the same build in a clean clone of 28f9f67, which removes the two
rows: electrical PASS (19 of 19), slack PASS (39 of 39), SIGNOFF PARTIAL
(the other groups not run). The mutants row, now a ``tool:`` row, is the
only pending item that the command judges on this database.

5 Own checks and run time
=========================

``make -k`` of the own checks inside the run, on the final database:

* ``check_floorplan``: PASS, 43 checks. ``check_layout``: PASS, 32 of 32.
* ``check_clocks``: FAIL at slow and typical, PASS at fast, in both modes.
  At slow in ``func``: ``clk_core`` insertion 3.314 to 3.855 ns (at most
  4.000), the banks' clock pins 0.970 to 1.323 ns ahead of the mean
  register arrival (0.600 to 2.200) and 128 input registers -0.016 to
  0.252 ns after it (-0.100 to 0.450): met; global skew 0.542 ns against
  0.450, gate lead 1.046 ns at ``_108103_`` against 1.000, and 3 tree pins
  over 0.230 ns, all 0.248 ns at ``clksplit_1_cell/A``,
  ``clkbuf_0__053280_/A`` and ``_108101_/GCLK``: missed. Release-9 had
  0.582 ns, 1.029 ns and 0.295 ns at the same three pins. The copy of the
  gate's root buffer now sits beside the gate (7f795a3), but the gate, an
  ``sg13g2_slgcp_1``, still drives both root buffers' inputs. At typical
  the same 3 pins read 0.167 ns against 0.150. ``clk_sample``: met (skew
  0.158 ns, slew at most 0.168 ns).
* ``check_views``: 29 passed, 0 failed. ``make scan-shift``: SCAN PASS
  (8 chains, 8,010 flip-flops, 335 s). ``make four-state-netlist``:
  FOUR-STATE PASS.

The whole run took 4 h 37 min 1 s (06:31:37 to 11:08:38), the sign-off
command 83 min 53 s of it, and ``make signoff`` ended with exit status 2
(the sign-off command's FAIL and ``check_clocks``); the trials beside it
used two to four threads (release-9: 4 h 11 min 37 s).

6 Trials beside it
==================

* Trial t19 (c1738b3 before its commit): release-9's final database with
  its extracted parasitics, ``place27140`` resized by a script in one
  OpenROAD session.
  ``A_DIN[51]`` of the four banks read 0.60 to 0.61 ns (rise, slow) with
  ``sg13g2_buf_4``, 0.31 to 0.33 ns with ``sg13g2_buf_8`` and 0.19 to
  0.22 ns with ``sg13g2_buf_16`` on the same wires. The new slew step then
  ran alone (``ECO_REPAIR`` = slew) on release-9's ``5_eco_1.odb`` with its
  round-2 parasitics: it resized ``place27140`` and removed the wires of its
  2 nets; the session was stopped in detailed routing, and release-10
  routed the same change.
* Trial t20: the tree stage with ``CTS_BALANCE_WINDOW`` = 0.12 ns instead
  of 0.20, three threads, on release-10's ``4_place.odb``. 295 leaves were
  fed from other nets (release-10: 22), and the registers spread from
  3.592 to 4.230 ns after the leaves (release-10: 3.559 to 3.971 ns): each
  move loads the net that it joins and makes that net's own loads later,
  which the balancer's estimate leaves out. Stopped at global route; not
  kept.
* Trial t21, branch ``grt-balance`` (commit on c1738b3): the tree stage's
  leaf and gate moves run again in the global route stage, on the global
  routes, each edit routed again. On release-10's tree it moved 72 leaves
  and 3 gates and took the latest register from 3.989 to 4.410 ns, for the
  same reason as t20, and the design repair after it stopped on EST-0104
  (inconsistent parasitics state). Not merged.
* Trial t22, branch ``tap-advance`` (5f68f07 on c1738b3): the tree stage
  and global route, three threads, on release-10's ``4_place.odb``. The
  tree builder balances the mux band's tap against the trunk below it with
  20 ``delaybuf_`` cells (``sg13g2_buf_16``) in front of the tap, and the
  tap's 180 registers came 0.150 ns after the main tree's mean with
  placement parasitics and about 0.29 ns after it at global route, the
  latest of ``clk_core`` but for the input registers. A tap later than the
  mean now loses as many of those cells as its lag covers: 2 of 20 at
  0.099 ns each, after which it read 0.048 ns before the mean. The
  ``clk_core`` registers (input registers behind ``clkskew_`` buffers
  apart) spread at global route from 3.428 to 3.897 ns, 0.468 ns, against
  3.397 to 3.989 ns, 0.592 ns, on release-10's tree. With the input
  registers apart as well, the largest gate lead there was 1.006 ns at
  ``_108195__copy1`` (release-10: 0.998 ns at the same gate); the
  specification's gate lead counts the input registers, which only the own
  clock check on a routed database gives. Global route read -1.307 ns before repair and -0.220 ns
  after it (release-10: -1.332 and -0.136 ns), hold -0.031 ns.
  The global route stage's own check passed (no overflow, no GRT-0115).
  Detailed routing of this database at four threads, beside the sign-off
  command's DRC, was stopped after 86 minutes, so the change is not judged
  after routing. Not merged. (Corrected on 27 December, after the run: the reason first
  given here, a first iteration standing at 10% for 50 minutes, was read
  from the log, which the router writes in blocks; its standard output
  shows the first iteration ended in 48 minutes with 29,074 violations,
  against 15 minutes and 28,948 in release-10 at twelve threads, and the
  second had reached 10% when the run was stopped.)
* Trial t23, 6aca78b (merged into main): the tree stage alone, eight
  threads, on release-10's ``4_place.odb``, with the own clock check on its
  database (placement parasitics). A root buffer below a clock gate that
  exceeds the fanout limit now stays the gate's one load and drives one new
  buffer per group of loads. On release-10's tree stage database the same
  check read 0.235 ns of slew at slow at the gate ``_108101_``'s output and
  the inputs of its root and copy; with the change no tree pin is over
  0.230 ns (worst 0.220 ns, a trunk leaf). Skew 0.417 ns (0.416), gate lead
  1.009 ns at ``_108103_`` (the same), the tree's repair -0.689 ns and hold
  +0.034 ns (the same). Not routed, and no ``make signoff`` has run it.
