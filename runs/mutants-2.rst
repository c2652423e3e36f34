.. ============================================================================
.. mutants-2.rst  The mutants check tried again in a new session
.. ============================================================================

=======================================================
Run mutants-2: the mutants check tried again
=======================================================

1 What was run
==============

``signoff run signoff/ulfe.toml --only mutants -j 12`` on 6d237b0 (RTL
facc9d2, as in release-9 to release-13), on 28 December, in a new session on
the machine of release-13, with the sign-off command at version 1.6d, the same
version as in run mutants-1. Wall time 4 min 4 s (31 min 17 s of CPU). The
configuration was not changed (``patience`` = 4).

2 Result
========

From the command's log::

    OPEN  mutants      1 of 2 items passed, 243 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 1 (all): rtl/pilot_estimator.sv:669: u_pilot_estimator.run_store is never reset
            note: survivor 13 (all): rtl/sram_512x64.sv:15: 'enable & ~write' stuck at 1 at pin A_REN of u_pilot_estimator.est_store1.u_macro
            note: survivor 14 (all): rtl/sram_256x64.sv:15: u_track_unit.track_store.enable stuck at 1 at pin A_MEN of u_track_unit.track_store.u_macro
            note: survivor 15 (all): rtl/pilot_estimator.sv:151: u_pilot_estimator.queue_left[0] inverted in 'queue_left >= 5'd2', in the logic of u_pilot_estimator.seen_second (Yosys's $ge, pin A, bit 0 of 5)
            note: survivor 29 (all): rtl/scheduler.sv:788: u_scheduler.mid_valid is never reset

The control draw passed (20 of 20; its other two rows in ``mutants.csv`` are
proved equivalent, as in mutants-1). The 52 rows of
``mutants.csv`` carry the same numbers, draws, verdicts and changes as those
of mutants-1; only the test that caught a mutant first differs in 14 rows.

The proof command files (``mutants/proofs/proofN.log.cmd``) were read. For
each of the 25 caught mutants of the draw ``all`` the command ran a
combinational check (``orpos; comb; cone -O 0; dsat -C 1000``), whose log
ends with ``SATISFIABLE``. For each of the five survivors it ran a sequential
proof (``dprove -r -m -j -F 2 -V 0 -A 8 -E 500``), under ``prlimit
--cpu=20``, and these five logs are empty (0 bytes), as in mutants-1. An ABC
run that its CPU limit stops before it writes would leave such a log, but the
command reports no time-out, and the proofs were not repeated by hand, so
why the logs are empty is still not known.

3 Conclusion
============

The item stays open in ``signoff/pending`` as a ``tool:`` row, with this run
added to its reason. Run bench-4 remains the own check that stands in for the
five survivors. No test was changed and no mutant was kept out of the draw.
