.. ============================================================================
.. release-13.rst  make signoff of ff25e40
.. ============================================================================

==========================================================================
Run release-13: release-12's flow on a replaced machine
==========================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of ff25e40 under ``/work`` (its
``build/`` a link to an empty folder), from 04:17:50 on 28 December, on a
machine that had replaced the one of release-12, with nothing beside it but
run mutants-1, which ended before it began. ff25e40 differs from release-12's
fc1b617 in documents only (the interface and block specifications, the README
and run records); RTL, constraints, flow and benches are the same.

The layout picture is ``runs/release-13.png`` (``scripts/layout_picture.py``
on ``6_final.def``).

2 Flow figures
==============

All at slow in ``func``, from the stage logs and reports.

============================ ==================== ============ ==========
Stage                        Setup WNS / TNS      Hold WNS     Overflow
============================ ==================== ============ ==========
Placement (ideal clocks)     -0.112 / -0.888 ns   -0.577 ns    -
Clock tree, after repair     -0.636 / -26.848 ns  +0.034 ns    -
Global route, before repair  -1.307 ns            -0.031 ns    0
Global route, after repair   -0.193 / -3.082 ns   -0.031 ns    0
Routed, extracted            -0.354 / -6.665 ns   -0.155 ns    -
After routed repair round 1  +0.059 / 0 ns        +0.050 ns    -
After routed repair round 2  +0.066 / 0 ns        +0.050 ns    -
============================ ==================== ============ ==========

* Placement and global route give release-12's figures to the digit; the
  tree stage reads -0.636 ns against -0.637 ns, as trial t27 did on the
  same scripts and machine as release-12. From detailed routing on the
  figures differ more (-0.354 against -0.361 ns extracted). The databases
  were not compared cell by cell, since release-12's build went with its
  machine, so where the two layouts first part is not known.
* Routed repair round 1: the same 19 port buffers (``pkt_in_data[14]`` to
  ``[31]`` and ``pkt_in_valid``) and buffers beside the same four store
  outputs (``est_store0`` ``A_DOUT[25]`` over its limit and ``A_DOUT[27]``
  at 60.2 fF, ``est_store1`` ``A_DOUT[18]`` at 64.7 fF and ``A_DOUT[12]`` at
  61.2 fF); round 2 added no port buffer.
* Both routed repair rounds ended at 0 antenna nets in the flow's own
  check; detailed routing's own check had found 6 before them.
* After routing, 47 of bank 0's and 46 of bank 3's 64 read buffer outputs
  use TopMetal1 (``5_route_bank_layers.rpt``), as in release-12.

After the routed repair the worst path at slow is ``cfg_aircraft[1]_reg`` to
the enable of clock gate ``u_scheduler.g_state[6].u_rate_gate.u_cell``, the
path of release-12.

3 Sign-off
==========

``signoff run signoff/ulfe.toml -j 12 --record`` inside the run (43 min
48 s): **SIGNOFF OPEN**, 28 groups passed; open: mutants (its pending
``tool:`` row); not applicable: frozen, rebuilt, levels, faults, record. No
group failed. The groups' lines, shortened:

=============== ================================================================
Group           Result
=============== ================================================================
slack           PASS, 39 of 39. Setup at slow in ``func`` +0.066298 ns
                (``cfg_aircraft[1]_reg`` to the enable of
                ``u_scheduler.g_state[6].u_rate_gate.u_cell``), typical
                +1.5182 ns, fast +2.2454 ns (both ``pkt_in_last`` to
                ``u_packet_if.error_code[2]_reg``); in ``shift`` at slow
                setup +3.151 ns and recovery +1.3893 ns. Hold: worst
                +0.050045 ns (fast, ``shift``; +0.050064 ns in ``func``),
                +0.14974 ns at slow. Release-12: setup +0.085839 ns.
electrical      PASS, 19 of 19. No slew, capacitance or fanout pin over at
                any corner; worst slew at slow ``sym_bank0`` ``A_DIN[55]``
                0.5808 ns against 0.5952, worst capacitance ``est_store0``
                ``A_DOUT[13]`` 56.24 fF against 64.
mutants         OPEN, 1 of 2: 25 of 30 caught (83.3%), control 100%; the
                same five survivors (1, 13, 14, 15, 29).
drc             PASS, 3 of 3 (2,616 s): no marker of the sign-off deck (862
                rules); the macros are black boxes.
clocks          PASS, 16 of 16: clock slew at typical 59.1 ps at most, port
                skew 0.224 ns at slow (``clk_core``, limit 0.5); the
                command's figure ``clock_skew_ns`` 0.417 ns.
routing, lvs    PASS, 6 of 6 and 11 of 11 (248,514 instances, 80,507 nets
                and 372 ports compared); router violations 0.
antenna, ir     PASS; IR drop 0.157% (1.89 mV, VSS), VDD 0.079% (0.94 mV).
power           PASS; 33.36 mW on the bench workload (clock 19.76 mW).
rtl             PASS, 7 of 7; 47 of 26,295 compare points rest on random
                cycles (46 in release-12).
others          lock, design, size (62,897 cells without buffers and ties),
                structure, placement, bench (16 of 16), grid, crossings,
                coverage (lines 99.5%, branches 99.2%), equiv (6 of 6),
                macros (11 of 11), parasitics, corners, constrained,
                exceptions, sdc, gatesim (24 of 24), goals: PASS.
=============== ================================================================

``runs/signoff.csv`` is the command's ``--record`` of this run.

The routed repair's own report and the sign-off command agree on setup at
slow (+0.066 ns both).

4 Own checks and run time
=========================

``make -k`` of the own checks inside the run, on the final database, all
passed, and ``make signoff`` ended with exit status 0:

* ``check_floorplan``: PASS, 43 checks. ``check_layout``: PASS, 32 of 32.
  The global route stage's own log check: PASS.
* ``check_clocks``: PASS at every corner in both modes (15 of 15 at slow,
  4 of 4 at typical and fast). At slow in ``func``: ``clk_core``
  insertion 3.394 to 3.816 ns (at most 4.000), the banks' clock pins 0.963
  to 1.304 ns ahead of the mean register arrival 3.596 ns (0.600 to
  2.200), 87 input registers -0.018 to 0.236 ns after it (-0.100 to
  0.450), global skew 0.422 ns (0.450), gate lead 0.973 ns at
  ``_108195__copy1`` (1.000) and tree slew at most 0.205 ns at
  ``clkbuf_0__053328_/A`` (0.230); at typical the tree slew is at most
  0.131 ns (0.150). ``clk_sample``: skew 0.155 ns, slew at most 0.177 ns.
* ``check_views``: 29 passed, 0 failed; clock to output arcs of the models
  later than the layout by at most +59.9 ps (slow, ``est_data[27]``).
  ``make scan-shift``: SCAN PASS (8 chains, 8,010 flip-flops, 146 s).
  ``make four-state-netlist``: FOUR-STATE PASS.

The whole run took 2 h 26 min 18 s (04:17:50 to 06:44:08), the sign-off
command 43 min 48 s of it (release-12: 2 h 37 min 36 s).

5 Broken-input checks
=====================

Outside ``make signoff``, in the run's clone on its build, from 06:56:59,
``make check_views_broken``, ``make scan-shift-broken`` and ``make
four-state-broken`` one after another at 6 threads, with nothing beside
them:

* ``check_views_broken`` failed the faulty views as it must: 352 items, all
  350 clock to output arcs of the fast model written with the slow corner
  loaded (off by up to +3.093 ns, ``pkt_out_data[19]``, rise), the model's
  conditions (1.08 V and 125 C) and the moved pin ``fft_valid``.
* ``scan-shift-broken``: each broken copy of the netlist (a cut chain, two
  swapped flip-flops, a scan enable held off) failed the scan check.
* ``four-state-broken``: FOUR-STATE FAIL, as it must (``fft_valid``,
  ``fft_last``, ``fft_aircraft`` and ``fft_data`` X one cycle after reset).
* All three targets ended with exit status 0 (each requires its check to
  fail), at 07:01:12.
