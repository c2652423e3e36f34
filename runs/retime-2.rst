.. ============================================================================
.. retime-2.rst  Second re-timing pass, not merged
.. ============================================================================

===============================================
Run retime-2: second re-timing pass, not merged
===============================================

1 What was run
==============

Two re-timings on top of 9035865, each on a branch of its own, each with the
bench at both lane counts, the function group of the sign-off command and one
``make place THREADS=3`` with the family listing of the placed database (slow
corner, ideal clocks). The goal was +0.45 ns for register paths and +1.45 ns
for clock gate enables, which lose the gate's lead of up to 1.0 ns (block
specification 8.2).

* Scheduler: the first window's aircraft picked by all-pairs compares of the
  live offsets, per-aircraft load stages for waiting commands, and the Booth
  digits of both load products registered a cycle ahead.
* Track unit and derotator lane: the left-half-plane start of the angle unit
  loaded inverted with its +1 in a new step, and the lane's add above the
  rounding point moved into the product stage with both carries.

2 Results
=========

The following table gives the worst placed slack of the families concerned.

=============================== ========== ==========
Family                          before     after
=============================== ========== ==========
scheduler snap_phase            -0.005     -0.022
scheduler freq_ref              +0.026     -0.076
scheduler mid_partial           -0.102     +0.396
scheduler gate enables          +0.205     +0.397
corr_* to angle_x               +0.40      +1.40
a_save to lane0_sample          +1.02      +4.62
synthesized cells               63,905     67,767 / 67,022
=============================== ========== ==========

Neither branch was merged. Each takes the synthesized cells over the
specification's ceiling of 64,000 (67,767 and 67,022), the scheduler branch
misses its goals and lets two new mutants survive (24 of 30, under the 85%
bar), and the lane branch's last fix was never placed. The scheduler's enables
depend on the pick read live in the same cycle (about 3.7 ns from the
``offsets`` registers), so they reach +1.45 ns only when derived from
registers alone, with the pick moved into the data path (about 1,500 more
cells, estimate).

3 Findings
==========

* Synthesis maps for area: the flow's ABC script has no delay target, and an
  18-bit add came out 26 to 28 levels deep. Logic depth inside one stage
  follows the mapping more than the RTL.
* By reasoning on the scheduler, a pending command that falls due in the cycle
  of a new command can be lost (design review, row "Pending command lost").
* By reasoning on the track unit, a new ``corr_done`` while an update waits
  could reload the angle unit before it is read. The RTL's assertion
  ``angle_units_free`` covers it and now runs in the bench (run function-5),
  which has not fired it; whether the correlator's timing rules the case out
  was not checked.
