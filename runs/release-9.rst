.. ============================================================================
.. release-9.rst  make signoff of 30628c3
.. ============================================================================

==========================================================================
Run release-9: wider channels, gated subtree roots beside their gates
==========================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of 30628c3 under ``/work``
(its ``build/`` a link to an empty folder), from 01:19 on 27 December, with
sessions of one to three threads beside it (trials t16 and t17, section 6,
and the analysis sessions of release-8). New against release-7 (a17d8eb):
channel cells three sites apart (206101f), clock tree buffers over the
fanout limit copied (2f927f9), the global route stage failing on overflow
(29694b2), channel cells in the row nearest their pins (246e820), channels
45.36 um wide (2745105) and each gated subtree's root buffer beside its
gate (30628c3).

The layout picture is ``runs/release-9.png`` (``scripts/layout_picture.py``
on ``6_final.def``).

2 Flow figures
==============

All at slow in ``func``, from the stage logs and reports.

============================ ==================== ============ ==========
Stage                        Setup WNS / TNS      Hold WNS     Overflow
============================ ==================== ============ ==========
Placement (ideal clocks)     -0.112 / -0.89 ns    -0.577 ns    -
Clock tree, after repair     -0.689 / -21.2 ns    +0.034 ns    -
Global route, before repair  -1.340 ns            -0.050 ns    0
Global route, after repair   -0.135 / -1.65 ns    -0.050 ns    0
Routed, extracted            -0.654 / -14.0 ns    -0.151 ns    -
After routed repair round 1  -0.051 / -0.09 ns    +0.050 ns    -
After routed repair round 2  -0.035 / -0.05 ns    +0.050 ns    -
============================ ==================== ============ ==========

* Placement, the tree and global route repeated trial t15b's figures (the
  same commit's scripts on the same synthesis).
* The global route stage's own check passed: no overflow after the first
  route and no GRT-0115 after either repair's reroute. Read data on
  TopMetal1 in the guides: 43 of bank 0's and 42 of bank 3's 64 nets.
* Repair times: tree design 43 s, setup 77 s, hold 50 s; global route
  design 50 s (30 slew and 15 capacitance violations), setup 520 s; routed
  repair round 1 setup 16 s (20 cells resized) and hold 28 s (69 buffers),
  round 2 setup 11 s (2 resized) and hold 27 s (1 buffer).
* Detailed routing ended its iterations at 0 violations; its antenna
  round left 8 nets (64 before), and the routed repair's antenna rounds
  ended at 0.

3 Worst paths after each stage
==============================

From the stage reports (``4_place_timing.rpt``, ``5_cts_timing.rpt``,
``5_grt_timing.rpt``, ``5_eco_after.rpt``), slow, ``func``:

* Placement: ``cfg_aircraft[2]_reg`` to
  ``u_scheduler.g_state[3].phase_value[10]_reg``, -0.112 ns.
* Clock tree: ``u_pilot_estimator.bin_valid_reg`` to the enable of clock
  gate copy ``_108158__copy1``, -0.689 ns: five weak stages (inverters,
  ``nor2_1``, ``buf_1``) of 0.4 to 0.65 ns each and a ``nor3_1`` of
  1.31 ns into the gate, whose clock arrives 0.88 ns before the register's.
* Global route after repair: ``u_scheduler.sort_select[11]_reg`` to
  ``u_scheduler.snap_count[1]_reg``, -0.135 ns (the sort winner to the
  snapshot).
* After the routed repair: ``cfg_aircraft[0]_reg`` to the enable of
  ``u_scheduler.g_state[8].u_freq_gate.u_cell_copy1``, -0.035 ns, and its
  original gate, -0.015 ns: two endpoints, TNS -0.050 ns.

5 Own checks and run time
=========================

``make -k`` of the own checks inside the run, on the final database:

* ``check_floorplan``: PASS, 43 checks. ``check_layout``: PASS, 32 of 32.
* ``check_clocks``: FAIL at slow and typical, PASS at fast, in both modes.
  At slow in ``func``: ``clk_core`` insertion 3.288 to 3.870 ns (at most
  4.000), the banks' clock pins 0.980 to 1.324 ns ahead of the mean
  register arrival (0.600 to 2.200) and 128 input registers -0.025 to
  0.253 ns after it (-0.100 to 0.450): met; global skew 0.582 ns against
  0.450, gate lead 1.029 ns at ``_108103_`` against 1.000, and 3 tree pins
  over 0.230 ns, all 0.295 ns at ``clksplit_1_cell/A``,
  ``clkbuf_0__053280_/A`` and ``_108101_/GCLK``: missed. Release-7 had
  0.593 ns, 1.085 ns and 12 pins. The three pins belong to the one gate
  whose root buffer was copied for the fanout limit after the root move,
  so the gate drove both roots at the copy's place; 7f795a3 puts the copy
  beside the gate (trial t18, section 6). At typical the same 3 pins read
  0.193 ns against 0.150. ``clk_sample``: met (skew 0.146 ns, slew at
  most 0.181 ns).
* ``check_views``: 29 passed, 0 failed. ``make scan-shift``: SCAN PASS
  (8 chains, 8,010 flip-flops). ``make four-state-netlist``: FOUR-STATE
  PASS.

The whole run took 4 h 11 min 37 s (01:19:35 to 05:31:12), the sign-off
command 76 min 7 s of it; the trials beside it used up to three threads
(release-7, alone: 2 h 52 min 43 s).

6 Trials beside it
==================

* Trial t16, branch ``data-slew`` (4507edb on 30628c3): design repair at
  every stage to a data slew of 1.0 ns (``REPAIR_MAX_SLEW``) instead of
  the library's 2.5 ns, from synthesis at three threads. Placement's
  design repair inserted 8,258 buffers in 1,624 nets (release-9: 2,261 in
  621). Placement -0.119 / -2.69 ns, hold -0.577 ns; tree -0.097 /
  -0.37 ns, hold +0.035 ns; first global route without overflow, 43 and
  43 read data nets on TopMetal1, -0.982 ns before repair; after repair
  -0.179 / -8.57 ns (its setup repair, 1,079 s at three threads, ended
  its table at -0.117 ns), worst ``u_scheduler.sort_select[1]_reg`` to
  ``u_scheduler.snap_count[1]_reg``. Better at the tree, worse at global
  route than release-9, with 6,000 buffers more: not merged.
* Trial t17, branch ``eco-margin`` (078bf6e): the routed repair stage
  alone, at three threads, on a copy of release-9's ``5_route.odb`` and
  stage records, with ``ECO_SETUP_MARGIN`` = 0.15 ns. Round 1: 3 slew
  buffers, 81 cells resized (release-9: 20), 69 hold buffers, 208 nets
  rerouted; the extraction after it read +0.078 ns, TNS 0 (release-9:
  -0.051 ns). Round 2: 6 cells resized, 2 hold buffers, table +0.146 ns.
  After the last extraction (``5_eco_after.rpt``): setup +0.111 ns, TNS 0,
  hold +0.050 ns; the router and the antenna check end at 0 in both
  rounds. The repair's table runs ahead of the extraction because the
  resizer times the nets of the cells that it resizes with wire load
  models (EST-0027 in the stage log), that is without their wires. Merged
  (43f65f7); no ``make signoff`` has run it yet, and the sign-off command
  has not read this database.
* Trial t18 (7f795a3 on main): the tree stage alone, two threads, on
  release-9's ``4_place.odb``. ``clkbuf_0__053280_`` drove 16 loads and
  was split over 2 buffers, both now beside the gate ``_108101_`` (within
  22 um; release-9 put the copy at its loads' centre). The tree's repair
  ended at -0.689 / -21.5 ns, hold +0.034 ns (release-9: -0.689 /
  -21.2 ns). Not routed.

4 Sign-off
==========

``signoff run signoff/ulfe.toml -j 12 --record`` inside the run, on the
final database and views: **SIGNOFF FAIL**, 25 groups passed; failed: drc;
open: mutants, slack, electrical; not applicable: frozen, rebuilt, levels,
faults, record. The groups' lines, shortened:

=============== ================================================================
Group           Result
=============== ================================================================
drc             FAIL, 3 of 4: "nothing fails under the pending row ulfe:drc:
                remove the row". The deck found no marker; the row stood for
                release-7's 58 NW.b markers, which the channel cells three
                sites apart (206101f) removed. The row is taken out after the
                run.
slack           OPEN, 38 of 39: setup/func/slow -0.035273 ns,
                ``cfg_aircraft[0]_reg/Q`` to
                ``u_scheduler.g_state[8].u_freq_gate.u_cell_copy1/GATE``;
                7 of 16,886 endpoints miss, by 0.1019 ns in all. Hold
                +0.032 ns.
electrical      OPEN, 17 of 19: slew at slow in func and shift, 4 pins over:
                ``sym_bank3`` ``A_DIN[51]`` 0.6063 ns and ``sym_bank0``
                ``A_DIN[51]`` 0.6049 ns against 0.5952 (banks 1 and 2: 0.5975
                and 0.5960). One ``sg13g2_buf_4`` (``place27140``) in the mux
                band drives that write data bit to all four banks.
mutants         OPEN, 1 of 2: 25 of 30 caught (83.3%), control 100%.
clocks          PASS, 16 of 16: clock slew at typical 60.9 ps, port skew
                0.240 ns, clock skew 0.555 ns.
routing, lvs    PASS, 6 of 6 and 11 of 11; router violations 0.
antenna, ir     PASS; IR drop 0.152% (1.82 mV).
power           PASS; 33.21 mW on the bench workload (clock 19.70 mW).
others          lock, design, size, structure, placement, bench (16 of 16),
                grid, crossings, coverage (lines 99.5%, branches 99.2%),
                equiv, macros (11 of 11), parasitics, corners, constrained,
                exceptions, sdc, gatesim (24 of 24), rtl, goals: PASS.
=============== ================================================================

``runs/signoff.csv`` is the command's ``--record`` of this run.
