.. ============================================================================
.. bench-4.rst  Mutant survivors on the scheduler of facc9d2
.. ============================================================================

==========================================
Run bench-4: mutant survivors on facc9d2
==========================================

1 What was run
==============

The sign-off command's function checks on the RTL of facc9d2, with the bench
of bench-3, caught 25 of the 30 drawn mutants (83.3%, bar 85%) and all 20
control mutants. Each of the five survivors was applied by hand to a scratch
copy of the RTL, which was not kept. Four copies also carried a probe that
counts the cycles in which the mutated signal differs from the RTL and whether
such a difference is used. Every copy passed all twelve runs, from the zero
start of ``tb/run.sh`` and from the all-ones start
(``+verilator+rand+reset+1``) that the sign-off command uses. The twelve runs
were then repeated on the unchanged RTL with ``tb/run.sh`` and
``scripts/bench_lanes.sh 2``, and ``signoff run signoff/ulfe.toml --only
lock,design,bench,coverage,mutants -j 2`` was run once.

2 Survivors
===========

The following table gives the five survivors as the sign-off command names
them.

====== ================================= ====================================================
Number Place                             Change
====== ================================= ====================================================
1      pilot estimator, running job      ``run_store`` is never reset
13     estimate store 1                  ``A_REN`` of ``est_store1.u_macro`` stuck at 1
14     track store                       ``A_MEN`` of ``track_store.u_macro`` stuck at 1
15     pilot estimator, window queue     bit 0 of ``queue_left`` inverted in
                                         ``queue_left >= 5'd2`` (``seen_second``)
29     scheduler, load pipeline          ``mid_valid`` is never reset
====== ================================= ====================================================

No input that the interface specification allows makes any port of the
mutated block differ from the RTL in any cycle, for any of the five. No test
can catch them, so none was added, and the reason for each is given below.
A mutant that is never reset keeps its flip-flop's data input and loses only
the clear, as in the command's mutated netlist.

3 Equivalence
=============

3.1 Mutant 15
-------------

For a 5-bit unsigned x, x >= 2 holds exactly when x[4:1] is not zero, and bit
0 takes no part. Inverting bit 0 maps 0 to 1 and 1 to 0, both below 2, and 2k
to 2k+1 and back, both at least 2 for k >= 1. ``seen_second`` therefore takes
the same value in every cycle. The mutant is a combinational identity.

3.2 Mutant 13
-------------

The kit model reads when ``A_MEN`` and ``A_REN`` are high, and with ``A_WEN``
high as well it writes through, so that ``A_DOUT`` shows the written word.
With ``A_MEN`` low it does nothing. ``A_MEN`` is ``mem_enable[1]``, which is
high in every write cycle. The only change is therefore that in the cycle
after a pilot write to ``est_store1`` (cycle p+3 of a pilot of an odd symbol)
``mem_rdata[1]`` shows the new estimate instead of the last word read.

``mem_rdata[1]`` is used in two places, and both follow a read of
``est_store1`` in the cycle before.

* The output FIFO takes it through ``fill_from1``, which needs ``fill_valid``
  and ``fill_store`` without ``fill_cut``, that is, a readout request of the
  cycle before with ``want_store`` = 1 and no cut. Such a request enables
  ``est_store1`` for a read at its own address. It is held off by
  ``pilot_busy[1]`` in any cycle in which a pilot writes that store, because
  ``request_kept`` and ``request_dropped`` test the store that ``want_store``
  selects.
* The correlator takes ``cor_g`` on ``cor_valid`` in the record cycle p+3.
  The word enters a product only in the Ct operations, which need
  ``record_inter``. ``cor_valid`` with ``cor_inter`` follows ``store_read`` in
  p+2, which reads the store other than ``store_select``, while the write of
  that cycle goes to ``store_select``.

A single-port macro makes one access per cycle, so a cycle that follows a
write is never one in which the read data is used. Over the twelve runs the
probe counted 11,049 writes to ``est_store1`` and no use of its read data in
the cycle after one.

3.3 Mutant 14
-------------

The wrapper drives ``A_WEN`` from ``write`` and ``A_REN`` from ``enable &
~write``. With ``A_MEN`` held high, reads are unchanged, and a write happens
in every cycle with ``store_write`` high, also when ``store_enable`` is low.
``store_write`` is high only in cycles 4 to 6 of an operation, and cycle 4
always has the enable.

* Cycle 5 writes w1 without the enable when ``run_known`` is set and the
  operation is a position report. The word is ``loop_next``, which cycle 4
  loads from ``loop_word``, the w1 read in cycle 2 (``read_allowed`` = 1) and
  registered at the end of cycle 3.
* Cycle 6 writes w0 without the enable when ``run_known`` is set, the
  operation is no configuration, and it is not a track update with Ct. The
  word is ``loop_next`` of cycle 5, which is ``loop_word``, the w0 read in
  cycle 3 and registered at the end of cycle 4.

Operations never overlap, because one starts only when ``op_step`` is 0.
Between its read and these writes an operation writes only w2 (cycle 4) and w1
(cycle 5), so each extra write stores the word that its address already holds.
``A_REN`` is low in those cycles, so ``A_DOUT`` holds. A core reset clears
``op_step`` at once, so no write is left to a later cycle. The probe counted
352 writes without the enable over the twelve runs, none of which changed the
word.

3.4 Mutant 1
------------

During a core reset ``run_valid`` and ``job_count`` are 0, so ``request`` and
``job_start`` are 0 and the mutant's ``run_store`` keeps its value through the
reset and after it, until the first ``job_start``. Every read of
``run_store`` is qualified by ``run_valid``:

* ``run_hit`` contains ``run_valid``
* ``want_store`` and the ``pilot_busy`` select of ``request_kept`` and
  ``request_dropped`` take ``run_store`` only when ``run_valid`` is 1
* ``run_ends`` is used only in ``run_open`` = ``run_valid & ~run_ends``, which
  alone feeds ``head_open`` and ``second_open``

``run_valid`` rises only in the ``job_start`` branch, at the same edge that
loads ``run_store`` from ``next_store``. A stale value is therefore never
read. From the all-ones start, 29 of 35 core resets ended with ``run_store``
at 1, and the value was stale for 408,127 cycles, none with ``run_valid`` set.

3.5 Mutant 29
-------------

The mutant's ``mid_valid`` loads ``snap_valid`` at every ``clk_core`` edge,
in reset or not, and ``snap_valid`` is cleared by the core reset. The core
reset is released through a two-stage synchronizer, and a reset lasts at least
eight ``clk_sample`` periods with both clocks running (interface specification,
section 3.1), so the core logic sees at least two ``clk_core`` edges in reset.
At the first of them ``mid_valid`` takes 0, and from that edge on the mutant's
state equals the RTL's. Before it, every register that ``mid_valid`` feeds is
held clear by the same reset: ``commit_valid``, the load registers behind
``u_load_gate``, and the waiting command through ``load_wait``, which also
needs ``cmd_valid`` from the track unit. Every output comes from a register.
``test_mode`` bypasses the synchronizer, but it is 0 in mode ``func``
(interface specification, section 3.2). From the all-ones start ``mid_valid``
was 1 at the reset at 0 ns in every run and 0 at all 35 releases.

4 Results
=========

The following table gives the mutant results before and after this run.

============================== ============================== ==============================
Figure                         Before (81f947c)               After
============================== ============================== ==============================
Drawn mutants caught           25 of 30 (83.3%)               25 of 30 (83.3%)
Control mutants caught         20 of 20                       20 of 20
Survivors                      1, 13, 14, 15, 29              1, 13, 14, 15, 29
Survivors argued equivalent    none                           all five (section 3)
============================== ============================== ==============================

The bench is unchanged and passes every run on the RTL. With ``tb/run.sh``
the twelve runs took 26.4 s of wall time at one lane, and with
``scripts/bench_lanes.sh 2`` 27.5 s of processor time at two lanes (budget
60 s), at a lowered priority on a machine at a load average of about 7 on its
15 cores. The workload run gave 6,143 symbol cycles at one lane and 6,144 at
two, and 19 cycles of track latency. The sign-off command drew the same 30
mutants as on 81f947c, with the same survivors, and caught all 20 control
mutants. It gave the following lines.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 213 s
   OPEN  mutants      1 of 2 items passed, 1022 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   figures: bench_symbol_cycles=6143 bench_track_latency_cycles=19
   SIGNOFF PARTIAL ulfe (not signed off): 3 passed; open: mutants; not applicable: lock; ...

The bar is missed by one mutant and stands in ``signoff/pending``, which is
why the check shows OPEN instead of FAIL.

5 Not run
=========

Gate-level simulation and the layout were not run. The scratch copies were
checked only against the bench, not by a formal proof. The sign-off command's
own proofs of the five survivors ended undecided on the flat design.
