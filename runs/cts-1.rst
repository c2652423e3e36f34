.. ============================================================================
.. cts-1.rst  First clock tree and its trials
.. ============================================================================

===========================
Run cts-1: first clock tree
===========================

1 Tree
======

``make cts THREADS=8`` on the placed database of run place-2 (RTL of 18d65b2,
scripts of 880cf25) built the ``clk_core`` trunk and the trees. The trunk is
five ``sg13g2_buf_16`` from the north pin (x 829.9 um) down the middle of the
east column (x 987.4 um) to the mean sink height (y 1,955.3 um). All 1,611
``clk_core`` sinks hang on its last net. The tree builder then split the
sinks into a tree of the 7 SRAM clocks and 186 clock gates and a tree of
1,418 ungated flip-flops, and inserted 222 delay buffers on ``clk_core`` and
17 on ``clk_sample`` to balance them. The trunk nets were left as built.

The following figures are at the slow corner with placement parasitics,
read one corner at a time.

==================================== ===================
Figure                               cts-1
==================================== ===================
clk_core insertion at the registers  3.94 to 4.53 ns
clk_core spread at the fast corner   0.35 ns
clk_sample insertion                 2.05 to 2.98 ns
Clock gate ahead of its registers    up to 2.01 ns
Setup WNS before repair              -1.598 ns
Setup WNS after repair               -1.305 ns
Setup TNS after repair               -605.5 ns
Hold WNS after repair (1,552 buffers) +0.002 ns
==================================== ===================

Note that ``report_clock_latency`` with both corners loaded takes its
minimum from the fast corner and its maximum from the slow one, and then
shows a skew of 2.85 ns that no single corner has.

2 Cause
=======

The register tree waits 1.35 ns in twelve delay buffers for the gated
subtrees, which are deep because placement leaves the registers of one gate
far apart: 159 of the 195 gates sit more than 200 um from the middle of
their registers (``u_ingress`` entry gates span 775 x 690 um). The gates'
own clock pins therefore arrive up to 2 ns before their registers, and the
enable checks lose that time. The worst path after repair is such a case,
from ``u_scheduler.sorting_reg`` (launched at 4.455 ns) to
``u_scheduler.freq_ref[301]_reg`` behind a gate (captured at 4.09 ns), with
9.1 ns of logic that includes a chain of eight ``rebuffer`` cells.

3 Trials
========

Each trial rebuilt the tree from the same placed database and was read
before repair. None is taken into the flow yet.

============================================= ============ ============ =========
Trial                                          clk_core     Setup WNS    Hold WNS
                                               spread/mean  (ns)         (ns)
============================================= ============ ============ =========
cts-1 as built                                 0.59 / 4.30  -1.598       -0.760
``-no_insertion_delay``                        1.96 / 3.88  -1.596       -1.386
Gates and SRAMs clustered 8 within 100 um      0.50 / 4.31  -1.450       -1.100
Buffer distance 200 um                         0.67 / 3.86  -1.546       -0.717
Gates moved to their registers' middle         0.45 / 3.50  -1.905       -0.776
Gates split within 150 um (536 copies)         0.48 / 3.44  -2.640       -1.019
Gates copied per 200 um square (797 copies)    n/a          -3.755       -0.808
============================================= ============ ============ =========

Splitting the gates lowers the insertion by 0.9 ns and puts each gate within
0.9 ns of its registers, but the copies load the enable and scan enable nets
that nothing buffers before the tree (372 slew misses on their inputs), so
slack falls. Splitting followed by buffering of those nets, and placement
that keeps a gate's registers together, are the next steps. Neither was
run.
