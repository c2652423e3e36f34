.. ============================================================================
.. mutants-1.rst  The mutants check tried again on a replaced machine
.. ============================================================================

=======================================================
Run mutants-1: the mutants check tried again
=======================================================

1 What was run
==============

``signoff run signoff/ulfe.toml --only mutants -j 12`` on a clean clone of
ff25e40 (RTL facc9d2, as in release-9 to release-12), on 28 December, on a
machine that had replaced the one of release-12, with the sign-off command at
version 1.6d. Wall time 3 min 41 s (28 min 14 s of CPU). The configuration
was not changed (``patience`` = 4).

2 Result
========

From the command's log::

    OPEN  mutants      1 of 2 items passed, 220 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 1 (all): rtl/pilot_estimator.sv:669: u_pilot_estimator.run_store is never reset
            note: survivor 13 (all): rtl/sram_512x64.sv:15: 'enable & ~write' stuck at 1 at pin A_REN of u_pilot_estimator.est_store1.u_macro
            note: survivor 14 (all): rtl/sram_256x64.sv:15: u_track_unit.track_store.enable stuck at 1 at pin A_MEN of u_track_unit.track_store.u_macro
            note: survivor 15 (all): rtl/pilot_estimator.sv:151: u_pilot_estimator.queue_left[0] inverted in 'queue_left >= 5'd2', in the logic of u_pilot_estimator.seen_second (Yosys's $ge, pin A, bit 0 of 5)
            note: survivor 29 (all): rtl/scheduler.sv:788: u_scheduler.mid_valid is never reset

The control draw passed (20 of 20). The draw and the five survivors are those
of release-9 to release-12.

Of the command's proof logs (``mutants/proofs/proofN.log``) only the five of
the survivors are empty; each of the others ends with ABC's verdict line. The
command line of each survivor's proof is the same as for the others, with
``prlimit --cpu=20`` in front of ``yosys-abc``, and the miter's netlist is
deleted after the run, so the proofs were not repeated by hand. Why the logs
are empty was not found out: an ABC run stopped at its CPU limit before it
printed would leave such a log, but the command does not say so.

3 Conclusion
============

The item stays open in ``signoff/pending`` as a ``tool:`` row, with this run
added to its reason. Run bench-4 remains the own check that stands in for the
five survivors. No test was changed and no mutant was kept out of the draw.
