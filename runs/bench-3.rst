.. ============================================================================
.. bench-3.rst  Second lane-state command in a due cycle
.. ============================================================================

=======================================================
Run bench-3: second lane-state command in a due cycle
=======================================================

1 What was run
==============

The scheduler was changed so that the stage ``pending_command`` (run
``+test=packets +seed=10 +then=pending_command +then_seed=16``), which failed
in run bench-2, passes. The bench and the model are those of bench-2. All
twelve runs of ``tb/run.sh`` (``THREADS=2``) and of
``scripts/bench_lanes.sh 2`` were run on the RTL of facc9d2, then
``signoff run signoff/ulfe.toml --only lock,design,bench -j 2`` and
``scripts/four_state.sh``. The synthesis stage of the flow (``make synth``)
was run on the RTL before and after the change.

2 Cause
=======

A lane-state command that waited twice falls due in cycle h+4 of the batch
whose first load is its aircraft's newer load, up to eight cycles after it
arrived. The track unit issues commands at least six cycles apart, so a
second command can meet it. The scheduler held one waiting command
(``pend_*``) and chose the fields of the apply path by ``pend_due`` alone.

* A track update of another aircraft that arrived in h+4 needed no wait. With
  ``pend_due`` set, the apply path took the waiting configure, and the
  update, seen only as ``command_now``, was dropped.
* A track update of the same aircraft that arrived in h+3 had to wait for the
  same newer load. ``command_wait`` reloaded ``pend_*`` with it, so the
  configure was lost and the update was applied alone in h+4.

The bench's lines on the RTL before the change:

.. code-block:: text

   pending_command: aircraft 1 freq_ref 00035d06, before 00035d06, model 0004034e
   CHECK FAILED the update of aircraft 1 applied
   pending_command: aircraft 4 phase_ref 23f1cf33 freq_ref 0003f3af rate 00000000 (model a5a50000 ffef1a28 fffffff3, configured a5a50000 ffedcc00 fffffff3)
   CHECK FAILED the configure of aircraft 4 applied
   CHECK FAILED freq_ref of aircraft 4 as the model's
   BENCH FAIL

3 Fix
=====

The waiting register loads only when it is idle. A second command that must
wait is marked by ``second_wait`` and read from the track unit's command
registers, which change only in the fifth step of an operation and so hold it
until its due cycle. Packet operations come at least 11 cycles apart and
track updates at least 26, so of two commands due together one is a track
update. The other takes the apply path and the update takes the adder. An
update of another aircraft is written through the commit path
(``commit_freq``), which is idle in h+4 because the batch's next load comes
at h+24 at the earliest. An update of the same aircraft is added to the
frequency of a packet command that arrived before it, and a packet command
that arrived after it overwrites it, which is the model's order of arrival.

A scratch copy with this fix and the old second check synthesized to 64,543
cells, over the specification's ceiling of 64,000. The waiting command's second load check
(``load_wait(pend_aircraft)``, with its own sort compare of all sixteen
offsets) is therefore replaced by the command path's check
(``command_timer``). The track unit holds ``cmd_aircraft`` for six cycles,
so at a waiting command's first due cycle both name the same aircraft, and at
the second no load is in flight. This also removes the path from
``pend_aircraft`` through a sort compare to the lane-state gate enables. The
worst setup path of runs route-7 and signoff-6 started at ``pend_aircraft``.

Four assertions hold these assumptions: the shared check equals the waiting
command's own (``pend_check_shared``), a second command waits for the same
load as the first (``second_same_load``), its fields hold until it falls due
(``second_held``), and two commands due together are one update and one
other with no commit in flight (``pair_kinds``). A scratch copy with each
assertion made false fired all four in the packets run, so each case is
reached there. They are written without implication, because Icarus in
the four-state run rejects it, and that run passes (FOUR-STATE PASS).

4 Results
=========

The following table gives the figures before and after the change.

================================== ============================ ============================
Figure                             Before (b8ffb07)             After
================================== ============================ ============================
``pending_command``, one lane      fail, 3 checks               pass
``pending_command``, two lanes     fail                         pass
Other eleven runs, both lanes      pass                         pass
Synthesized cells                  63,905                       62,996
================================== ============================ ============================

The stage's lines after the change, at one lane:

.. code-block:: text

   pending_command: aircraft 9 phase_ref 5a5a0000 freq_ref 00123400 rate 00000011 (model 5a5a0000 00123400 00000011, configured 5a5a0000 00123400 00000011)
   pending_command: aircraft 1 freq_ref 0004034e, before 00035d06, model 0004034e
   pending_command: aircraft 4 phase_ref a5a50000 freq_ref ffef1a28 rate fffffff3 (model a5a50000 ffef1a28 fffffff3, configured a5a50000 ffedcc00 fffffff3)
   BENCH PASS

The two-lane build reached both cases in cycles 75423 and 89646, as in
bench-2, with the same values. The sign-off command gave the following lines
(the lock check was not applicable, since the working copy had no lock to
compare with).

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 61 s
   figures: bench_symbol_cycles=6143 bench_track_latency_cycles=19
   SIGNOFF PARTIAL ulfe (not signed off): 2 passed; not applicable: lock; ...

Its ``rtl_simulation_s`` is 30.1. The twelve runs took 27.4 s of processor
time with ``scripts/bench_lanes.sh 2`` (budget 60 s) and 34.9 s of wall time
with ``tb/run.sh``, both at a lowered priority on a machine at a load average
of 11 on its 15 cores.

5 Not run
=========

The bench reaches the configure followed by an update, for another aircraft
and for the same one. An update followed by a packet command, for either
aircraft, is not reached. Coverage, mutants, gate-level simulation and the
layout were not run, so the slack of the changed enable and read-add paths
is not measured.

6 Placement (make ci)
=====================

``make ci THREADS=4`` on a clean clone of 817e050, which holds this RTL, ran
the flow through placement after the function checks. The following table
gives its figures against the placement of run release-1 (RTL 9035865, the
same flow).

================================ ============== ==============
Figure                           release-1      make ci
================================ ============== ==============
Cells at the floorplan           66,436         65,527
Utilization at the floorplan     53.22%         53.09%
Setup WNS / TNS (ideal clocks)   -0.144 /       -0.069 /
                                 -2.077 ns      -0.359 ns
Hold WNS                         -0.416 ns      -0.461 ns
================================ ============== ==============

The function checks passed with the mutants row open (run bench-4), the
bench at two lanes passed, the floorplan check passed 43 of 43 items and the
early sign-off run passed its three checks. The clock tree and later stages
were not run on this RTL.
