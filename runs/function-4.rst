.. ============================================================================
.. function-4.rst  Function checks of the re-timed RTL
.. ============================================================================

==============================================
Run function-4: function checks, re-timed RTL
==============================================

1 What was run
==============

``signoff run signoff/ulfe.toml --only lock,design,bench,coverage,mutants -j 3``
on commit 9035865, which holds the re-timed scheduler, pilot estimator, track
unit, correlator and derotator lane, with the bench stages ``after_skip`` and
``epoch_wrap`` chained behind the backpressure and reconfig runs.

2 Results
=========

The following table gives each check's verdict.

=========== ======== =====================================================
Check       Verdict  Figure
=========== ======== =====================================================
lock        PASS     2 of 2
design      PASS     14 of 14
bench       PASS     16 of 16, symbol 6,143 and track 19 cycles (235 s)
coverage    PASS     3 of 3
mutants     PASS     26 of 30 caught, control mutants pass (912 s)
=========== ======== =====================================================

3 Survivors
===========

Three survivors are those of runs function-1 to function-3 (``run_store``
never reset, ``A_REN`` of ``est_store1`` stuck at 1, ``A_MEN`` of
``track_store`` stuck at 1). The fourth is new with the re-timed pilot
estimator: bit 0 of ``queue_left`` inverted in ``queue_left >= 5'd2``
(pilot_estimator.sv:151). The compare holds exactly when one of bits 4 to 1 is
set, whatever bit 0 is, so the mutant is equivalent and no test can catch it.

4 Not run
=========

The two-lane bench was run by the RTL's authors on their branches, not on the
merged commit. The RTL's assertions were not evaluated, since the bench builds
without ``--assert``.
