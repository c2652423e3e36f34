.. ============================================================================
.. function-5.rst  Function checks after the re-timed RTL
.. ============================================================================

===================================================
Run function-5: function checks after the re-timing
===================================================

1 What was run
==============

``signoff run signoff/ulfe.toml --only lock,design,bench,coverage,mutants -j 3``
on the RTL of main after the re-timing of the scheduler, pilot estimator,
track unit, correlator and derotator lane, with the bench and model of a5949e0.
The bench scripts ran the twelve runs at both lane counts, now built with
Verilator's ``--assert``.

2 Results
=========

The following table gives each check's verdict.

=========== ======== =====================================================
Check       Verdict  Figure
=========== ======== =====================================================
lock        N/A      no lock file beside the working copy
design      PASS     14 of 14
bench       PASS     16 of 16, symbol 6,143 and track 19 cycles (154 s)
coverage    PASS     99.544% of lines, 99.136% of branches (166 s)
mutants     PASS     26 of 30 caught (bar 85%), 20 of 20 in control (806 s)
=========== ======== =====================================================

The command gives ``rtl_simulation_s`` = 35.9. The following table gives the
run time of the twelve runs in the project's scripts, which must stay under 40
seconds. The machine was shared with layout runs, and the spread follows its
load.

============================================ =========== =================
Command                                      Lanes       Twelve runs
============================================ =========== =================
``tb/run.sh`` (``THREADS=3``)                1           27.4 to 30.1 s
``scripts/bench_lanes.sh 2``                 2           28.4 to 39.3 s
============================================ =========== =================

The 39.3 s and 31.7 s runs ended at load averages of 11 and 17 on the
machine's 15 cores.

3 Assertions
============

``tb/run.sh`` and ``scripts/bench_lanes.sh`` built the bench without
``--assert``, so Verilator dropped every assertion of the RTL. Both now build
with it, and ``tb/run.sh`` fails a run whose log holds ``Assertion failed``,
``%Error`` or ``BENCH FAIL``, as ``bench_lanes.sh`` already did. Twelve
assertions are compiled at either lane count (``words_apart`` with one lane,
``lanes_in_step`` with two). None fired in the twelve runs at one lane or at
two. A copy of the scheduler with ``sort_idle_at_batch`` inverted failed every
run in both scripts::

    [2872000] %Error: scheduler.sv:1061: Assertion failed in ulfe_tb.dut.u_scheduler.sort_idle_at_batch: 'assert' failed.

4 Correlations on the negative real axis
========================================

No run made a correlation with a negative real part whose shifted imaginary
part is zero, the case in which the angle units start from a half turn with
y = 0. The model now counts such updates, and all twelve runs showed none. The
angle there is 0x7ffd. A first step taken the other way gives 0x8003, which
changes the sign of both loop errors.

The new stage ``half_turn`` follows ``saturation`` in its run. Two aircraft at
offset 0, with every loop shift at 0, return pilots that are the exact negative
of their neighbour and of themselves a symbol earlier. This gave 6 updates with
Ct and 8 with Cf on the axis, at one lane and at two. After every group the
track is read, and the bench checks ``freq_ref`` against the configured value
plus n times 0x7ffd << 7 after group n (0 after the first) and the offset held
at 0, apart from the model. The following table gives the hand copies of the
track unit that were run against the stage.

==================================================== ================================
Copy of ``track_unit.sv``                            Result
==================================================== ================================
first step turned at y = 0 after the half turn       offset 32 and ``pkt_out_data``
the same in the Ct unit only                         ``freq_ref`` and ``fft_data``
folded first iteration (d7018be) as it was           pass (bit-exact)
folded first iteration without its y != 0 term       offset 32 and ``pkt_out_data``
==================================================== ================================

With the last copy the other eleven runs still passed.

5 Survivors
===========

The four survivors are those of run function-4.

* ``u_pilot_estimator.run_store`` never reset (pilot_estimator.sv:669);
* ``A_REN`` of ``est_store1`` stuck at 1 (sram_512x64.sv:15);
* ``A_MEN`` of ``track_store`` stuck at 1 (sram_256x64.sv:15);
* ``queue_left[0]`` inverted in ``queue_left >= 5'd2`` (pilot_estimator.sv:151).

The first three keep the arguments of run function-1. None was proved.

The fourth is equivalent. ``queue_left`` is an unsigned 5-bit net, and the
constant is unsigned, so the compare is unsigned. A 5-bit value is at least 2
exactly when one of its bits 4 to 1 is set, and bit 0 does not enter. The
mutant inverts bit 0 only at the compare's input, so the compare gives the same
result for all 32 values (checked exhaustively), and ``seen_second`` loads the
same value in every cycle from every state. Its other reader, ``seen_head``
(line 150), sees the unchanged net. No input sequence can tell the mutant from
the design. The command left it undecided within its time limit.

6 Not run
=========

The lock check had nothing to compare, because the working copy has no
lock file beside it. Gate-level simulation and the logic, layout,
deck, timing and project groups were not run. Mutants and coverage ran at the
default lane count only.
