.. ============================================================================
.. bench-2.rst  Lane command that waits for two loads
.. ============================================================================

==================================================
Run bench-2: lane command that waits for two loads
==================================================

1 What was run
==============

The new stage ``pending_command`` follows ``packets`` in its run
(``+test=packets +seed=10 +then=pending_command +then_seed=16``). It was run
alone with the one-lane build of ``tb/run.sh``, then in all twelve runs of
``tb/run.sh`` (``THREADS=2``) and of ``scripts/bench_lanes.sh 2``. The RTL is
that of 9035865 and the model that of a5949e0. ``signoff run`` was not run.

Four aircraft (1, 4, 6 and 9 at offsets 10, 20, 30 and 40) run in symbols of
320 samples. A group of pilots with Ct enabled is held before its last pilot,
and ``fft_ready`` is held low until two symbol starts are queued and every
window of the older one is stale. That batch skips its windows in consecutive
cycles from h+24, and the skip of each window is the load cycle X of the next
(interface specification 6.1). A configure of the aircraft in the chosen place
arrives in X and moves its offset below the others, so the next batch, formed
as soon as the stale one ends, loads it first, two or three cycles after X.
The held pilot is sent in cycle h+2, so the track update arrives inside the
configure's operation and its command follows the configure's six cycles
later.

2 Case reached
==============

The bench finds the due cycles from the operation rules (8.4), the packet and
pilot handshakes and the load cycles, by the rule of 6.1, and fails unless
the following cycles come out. The following table gives them.

================================ ================== ==================
Cycle                            No wait            Must wait
================================ ================== ==================
Stale batch formed (h)           80157              94379
Configure arrives (X)            80183, aircraft 9  94404, aircraft 4
Newer load of the aircraft       80185              94407
Configure due, after two waits   80189              94411
Update arrives                   80189, aircraft 1  94410, aircraft 4
Update due                       80189, no wait     94411, one wait
================================ ================== ==================

A new command that must wait cannot arrive in the due cycle itself. The newer
load is the first of its batch (cycle h), the batch's next load comes at h+24
at the earliest, and the previous batch's last load covers h+1 at the latest,
so no load covers the due cycle X'+4 but the aircraft's own. The second column
has the waiting update arrive one cycle before the configure falls due, inside
the same newer load, so both fall due together.

3 Outcome
=========

The bench reads the track of both aircraft after the due cycles and compares
``phase_ref``, ``freq_ref`` and ``rate`` with the configured values and with
the update's step, which it takes from the model's ``f_corr``. The following
table gives the outcome.

============ ======================== ========================= =========================
Case         Specification            Model                     RTL
============ ======================== ========================= =========================
No wait      both applied at the end  both applied              configure applied, update
             of 80189                                           dropped (``freq_ref`` of
                                                                aircraft 1 stays 0x35d06,
                                                                not 0x4034e)
Must wait    both applied at the end  both, the configure       update applied on the
             of 94411, order not      first (``freq_ref``       load's state, configure
             stated                   0xffef1a28)               lost (``phase_ref``
                                                                0x23f1cf33, ``rate`` 0)
============ ======================== ========================= =========================

The specification gives no order for two commands of one aircraft that fall
due in one cycle, so ``freq_ref`` is checked against the model there, and the
model's value against both orders. The stage fails with three failed checks
and mismatches at ``pkt_out_data`` and ``fft_data`` from cycle 80210 on.

4 Checks on a bad input
=======================

A scratch copy of the bench, not committed, took a fault number and gave each
new check a wrong input: the wrong aircraft in the stale batch, a group end
required 1,000 cycles later, a zero update step, the update one cycle late in
each case, a deferral count one short, the track read required 1,000 cycles
later, and one bit flipped in each of the DUT's and the model's ``phase_ref``
and ``freq_ref`` values. Each fault failed its own check. With the DUT's
replies replaced by the model's values, every check of the stage passed, and
one flipped bit of ``freq_ref`` then failed the update check and the
comparison with the model.

5 Other runs
============

The other eleven runs passed at one lane and at two. The twelve runs took
30.1 s with ``tb/run.sh`` and 30.3 s of processor time with
``scripts/bench_lanes.sh 2``, where the packets run took 1.9 s and 1.7 s. The
two-lane build reached both cases with the same cycle offsets (configure due in
75423 with the update arriving, and in 89646 with the waiting update) and gave
the same outcome.

6 Not run
=========

Sign-off's bench, coverage and mutants, gate-level simulation and the layout
runs were not run. The RTL was not changed, so the review case stays open.
