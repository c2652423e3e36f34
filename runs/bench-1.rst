.. ============================================================================
.. bench-1.rst  First passing testbench run against the model
.. ============================================================================

==============================
Run bench-1: RTL against model
==============================

1 Result
========

``signoff run signoff/ulfe.toml --only lock,design,bench`` on commit 5e07732
passed all 16 bench items (twelve runs) in 43 s, with the figures
``bench_symbol_cycles`` = 6144 (limit 6,150) and
``bench_track_latency_cycles`` = 19 (limit 26).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 43 s
    figures: bench_symbol_cycles=6144 bench_track_latency_cycles=19

2 History
=========

The first bench run on the first RTL failed 11 of 12 runs. The ``est_`` port
zeroed its data, aircraft and last outputs while idle, where the interface
specification has them keep the last word. Behind it, two rules were not
stated in the specification (a sample gap with a formed batch that made no
request, and the reads and writes of a pilot group that is no longer good).
The specification was settled on both, the RTL and the model followed, and
the review's further fixes (offset hysteresis, configuration epoch, window
queue resynchronization) went in at the same time.

3 Not run
=========

Gate-level simulation, scan shift simulation and the four-state simulation
were not run. ``symbol_cycles`` counts from the first to the last FFT word of
one batch, inclusive. ``track_latency_cycles`` is taken from the reference
model's event times; the RTL holds the same bound by an assertion in the
track unit, which the bench runs with assertions on.
