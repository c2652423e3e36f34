.. ============================================================================
.. function-1.rst  Bench, coverage and mutants on commit 18d65b2
.. ============================================================================

===========================================
Run function-1: bench, coverage and mutants
===========================================

1 Result
========

``make signoff-function`` (``signoff run signoff/ulfe.toml --only
lock,design,bench,coverage,mutants``) on commit 18d65b2::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 348 s
    figures: bench_symbol_cycles=6144 bench_track_latency_cycles=19

Coverage: 99.573% of lines (1,398 of 1,404) and 99.255% of branches (533 of
537). Mutants: 26 of 30 caught over all modules (bar 85%) and 20 of 20 in
control logic (bar 70%).

2 History
=========

The first mutant run caught 24 of 30 and 16 of 20. Its survivors in the
readout job queue, the estimate FIFO and the queue-key match were answered
with new stimulus (33 readout jobs at once, backlogs drained at full and half
rate, a lost pilot group whose successor takes the second queue entry while a
readout stops part way), not by changes to the design.

3 Survivors
===========

Four mutants survive and are listed as weaknesses of the bench:

* ``u_pilot_estimator.run_store`` never reset (pilot_estimator.sv:602);
* ``u_scheduler.mid_valid`` never reset (scheduler.sv:712);
* ``A_REN`` of ``est_store1`` stuck at 1 during writes (sram_512x64.sv:15);
* ``A_MEN`` of ``track_store`` stuck at 1 (sram_256x64.sv:15).

The first two registers are reloaded before any use, and the last two change
only reads that no output uses or an idle RAM. None of this was proved; the
sign-off command left all four undecided.

4 Survivor analysis
===================

Each survivor was later applied by hand to a copy of the RTL and the twelve
bench runs were repeated from a zero start and from an all-ones start (the
two lost resets also from a random start). All runs passed, and counters in
the copies showed where the mutant's state differs and that no reader
consumes it then. The arguments follow, with line numbers of the RTL at
18d65b2. None is a formal proof, so the four stay listed as survivors.

* ``run_store``: it is read only together with ``run_valid`` (lines 532 to
  534, 552, 667 to 670). ``run_valid`` is reset and is set only by the
  ``job_start`` branch, on the same edge that loads ``run_store`` (617 to
  620). The unreset register differed for up to 72,804 cycles per run, never
  while ``run_valid`` was set.
* ``mid_valid``: the unreset register loads ``snap_valid`` (724), which is
  reset, so it is cleared at the first edge inside every reset, and every
  reader is held in reset by the same synchronized reset until then (749 to
  760, 772 to 774, 809, 839 to 842). One differing edge per run was seen.
* ``A_REN`` of ``est_store1``: the store's read data is consumed only in the
  cycle after a read of that store, by the readout FIFO (759 to 762, 776,
  790) and the correlator operand (729), never after a write. In
  ``workload`` 6,528 writes were followed by 6,324 idle cycles with changed
  read data and no read of it.
* ``A_MEN`` of ``track_store``: the extra accesses are writes in operation
  steps 5 and 6 while the enable is low (``track_unit.sv`` 280 to 291), whose
  data is the word just read from the same address (318, 447, 449). 385 extra
  writes in the twelve runs changed no stored word.
