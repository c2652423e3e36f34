.. ============================================================================
.. loop-1.rst  The loop law of the interface specification, worked through
.. ============================================================================

=================================================
Run loop-1: what the written loop law leaves
=================================================

1 What was run
==============

``python3 scripts/loop_law.py`` (6,000 symbols a case, seed 1; 9 min 46 s,
11.8 GB peak), on 28 December. The script works the loop law of the interface
specification, section 8.3, as written: arithmetic right shifts that truncate
toward minus infinity, whole-sample offsets with the hysteresis of 48, and the
angle measurement of section 8.2 bit for bit. It reads no RTL and no model and
is not a test of the block; it backs the ranges and the errors that section
8.3 states. Each case is judged on the last quarter of its symbols.

* Timing loop: every ``kp_t`` and ``ki_t`` from 1 to 15, start errors from -15
  to +15 samples, symbol starts at eighths of a sample, k = 1, 2 and 3 and k
  drawn afresh for every symbol; Cf = A exp(j 2 pi d / 32), measured as in
  8.2, and once more with e = 2048 d exactly.
* Frequency loop: every ``kp_f`` from 2 and ``ki_f`` from 1 to 15 but (2, 1),
  start residuals from -20 to +20 units of 2^-16 turn per symbol in quarters,
  the same four kinds of k.

2 Result
========

Worked cases (symbol body at sample 36)::

    kp_t 1, ki_t 7, offset_pred 35 x 64, k = 1, 60 symbols:
      35 35 35 ... 35                     (60 times: the window stays one sample early)
    kp_t 2, ki_t 1, offset_pred 33 x 64, k = 2, 70 symbols:
      35 37 37 36 35 35 36 37 37 36 35 35 ...   (a cycle of six symbols over 35 to 37)

Timing loop, e measured as in 8.2. With e = 2048 d exactly the figures are
the same for fixed k; with k drawn afresh (another draw) the bounds are the
same but for ``ki_t`` = 1 with ``kp_t`` = 1 (33.25)::

    k = 1:      ki_t 1 to 6: |d| at most 0.88; ki_t 7: early error left 1.88; 8: 3.88; 9: 7.88; 10 to 15: 15.88
    k = 2:      ki_t 1: 1.62 (kp_t 1, o(a) over 4 samples), 1.00 (kp_t 2); ki_t 2 to 6: 0.88; ki_t 7 on as k = 1
    k = 3:      ki_t 1: 21.12 (kp_t 1, o(a) over 18 samples), 1.75, 1.50, then 2.00 (kp_t 4 to 15, o(a) over 5 samples); ki_t 2 to 6: 0.88
    k drawn:    ki_t 1: 34.12 (kp_t 1), 2.25 (kp_t 2, o(a) over 5 samples), 1.25 (kp_t 3 to 15); ki_t 2 to 6: 0.88

The early errors left for ``ki_t`` of 7 or more are the largest below
2^(``ki_t`` - 6) samples on the grid of eighths (for ``ki_t`` of 10 or more,
the start errors themselves). Share of the last quarter's symbols on which the
window moved, largest over the cases::

    kp_t = 1:                 1.00 at k = 1 (every ki_t but 6), 0.50 at k = 2, 0.33 at k = 3, 0.55 with k drawn
    kp_t >= 2, ki_t 2 to 6:   0.50 at most (kp_t 2, ki_t 2, k = 1)
    ki_t = 6:                 0.00

Frequency loop, phase step per symbol 548 r / 2^16 (units of 2^-16 turn) in
the last quarter::

    ki_f 1:       -5.84 to 5.30 (k = 1), -15.58 to 16.08 (k = 3), -26.13 to 23.90 (k drawn); never at rest
    ki_f 2 to 8:  within -7.14 to 6.82; never at rest
    ki_f 9:       -2.55 to 5.55; at rest in about half the cases, at -2.55 to -0.25 (measured angle 3)
    ki_f 10, 11:  at rest from -2.55 to 12.41 (measured angles 3 and 7)
    ki_f 12 to 15: at rest from -2.55 to 20.75 (measured angles up to 17; the start residuals end at 20)

3 Conclusion
============

The ranges of the interface specification, section 8.3, were restated from
these figures: the timing loop brings the window to less than one sample from
the symbol start for ``ki_t`` from 2 to 6 with any ``kp_t``; ``ki_t`` of 7 or
more can leave an early error of less than 2^(``ki_t`` - 6) samples; ``ki_t`` = 1
can leave the offset cycling; with ``kp_t`` = 1 the offset can step on every
symbol; and the frequency loop's truncation leaves a positive residual only for
``ki_f`` of 10 or more. The frequency range is that of the characteristic
equation and is unchanged. No RTL, model, bench or flow file changed.
