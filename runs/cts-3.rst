.. ============================================================================
.. cts-3.rst  Clock gate placement and the advanced bank branch
.. ============================================================================

=====================================================
Run cts-3: clock gates and the advanced bank branch
=====================================================

1 What was run
==============

The clock tree stage of the flow commit that records this run was run four
times on the placed database of run place-3, each time up to the reports
before repair (``flow/cts.tcl`` cut before its repair section), with three
threads. New in the stage are the move of every clock gate to the centre of
its registers, copies of a gate whose registers spread wider than
``CTS_GATE_SPAN``, the bank clock pins taken off the register tree and fed
from a branch of their own, and a leaf buffer for each register left on a
branch net of the tree. Variant b had no delay chain on the bank branch yet.

2 Results
=========

The following table gives the figures at the slow corner with placement
parasitics, before any repair.

============================ ========= ========= ========= =========
Figure                       a         b         c         d
============================ ========= ========= ========= =========
``CTS_GATE_SPAN``            120 um    none      400 um    400 um
``CTS_BANK_DELAY``           10        0         10        10
``CTS_BUF_DISTANCE``         100       100       100       200
Gate copies                  1,103     0         142       142
Sinks moved off branch nets  29        32        29        29
Setup WNS                    -4.049    -2.287    -2.133    -2.093
Hold WNS                     -0.246    -0.388    -0.329    -0.451
Bank 0 ``A_DIN`` hold        -         +1.440    -0.054    -0.309
============================ ========= ========= ========= =========

Copies for groups of 120 um stretched every enable net across its copies,
and the enable paths of the scheduler's lane-state gates lost 2.2 ns against
variant c (worst ``u_scheduler.g_state[11].u_rate_gate`` copy, -4.049 ns).
Without a delay chain, the bank branch led the registers by 2.5 ns, which
left 1.44 ns of hold on ``A_DIN`` but cost the address of bank 3 its setup
(-2.287 ns at ``A_ADDR[6]``, a path that repair had not yet sized). Ten
trunk buffers on the branch take about 1.35 ns, so eight are kept, for about
0.2 ns of hold on ``A_DIN`` of bank 0 at the slow corner. A distance of
200 um between tree buffers shortened the register tree by about 0.3 ns and
took the same from the banks' hold, so it stays at 100 um.

In every variant the worst setup ends at a clock gate's enable in the
scheduler's lane state (``apply`` decoded per aircraft, about 8 ns of logic
from ``cfg_aircraft``), clocked about 1 ns ahead of its registers.

3 Open
======

The enable paths of the scheduler's lane-state gates need the RTL's help.
None of the variants was repaired or routed.
