.. ============================================================================
.. release-8.rst  make signoff of d1e63bd, stopped in global route
.. ============================================================================

=====================================================================
Run release-8: overflow at the banks' east corners, and what feeds it
=====================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of d1e63bd under ``/work``
(its ``build/`` a link to an empty folder), from 23:52 on 26 December, alone
on the machine. New against release-7: channel cells three sites apart
(206101f) and clock tree buffers over the fanout limit copied (2f927f9).
The run was stopped by hand at 00:30, in global route's setup repair,
since its first global route had ended with 47 overflowing edges: the same
figures, to the last digit, as trial t11 (release-7 record, section 4),
which had run the same commit's flow at three threads.

============================ ==================== ============ ==========
Stage                        Setup WNS / TNS      Hold WNS     Overflow
============================ ==================== ============ ==========
Placement (ideal clocks)     -0.117 / -0.56 ns    -0.478 ns    -
Clock tree, after repair     -0.195 / -3.12 ns    +0.042 ns    -
Global route, before repair  -4.784 ns            -0.029 ns    47
============================ ==================== ============ ==========

Placement, tree and global route at twelve threads gave the same figures
as trial t11 at three: the run's result does not depend on the thread
count, and one stage database stands for both.

2 Where the overflow comes from
===============================

Own sessions of one or two threads on trial t11's ``5_cts.odb`` (the same
database as this run's), each running the global route stage's script up
to its first global route and the read data layer count. The guides were
read per net.

* Repeating the stage gave 47 overflowing edges again, and bank 0 and bank
  3 read data on TopMetal1 in 27 and 24 of 64 nets: the global router is
  deterministic on a given database.
* Release-7's guides cross bank 1 on TopMetal1 with 98 nets, spread over
  the bank's width (17, 18, 16, 15, 12, 10, 8 per 100 um from the west).
  Trial t11's cross with 44, one per 7.2 um routing cell, all west of
  x = 380 um. East of it the read buffer outputs and the write data run
  east along the channel on Metal5 and down the east column on Metal4.
* Per bank, 141 nets must cross the inner bank: 64 read buffer outputs,
  64 write data, 9 address, 3 controls and the bank clock. The tied inputs
  (bit masks, the BIST inputs, 203 pins) have their tie cells beside the
  macro and cross nothing.
* The loads of the read buffers and the drivers of the write data sit
  straight across the bank from their pins (mean offset 1 to 7 um, none in
  the east column), in release-7 and in trial t11 alike: placement is not
  the difference.
* The repair buffers east of the macros, on 40 and 45 of the write and
  address nets of banks 0 and 3 in trial t11 against 3 and 7 in release-7,
  come from global route's design repair: the tree stage's database has 3
  on either side. They follow the detours; they don't cause them.
* Without the keep-outs beside the TopMetal1 straps the first route had 30
  overflowing edges and 34 and 28 read data nets on TopMetal1; with
  Metal5 open over the banks, 0 edges, 31 and 31 nets. Neither puts the
  crossing nets on TopMetal1.
* With the horizontal layers at the channels' east ends closed (90%),
  60 and 64 read data nets crossed on TopMetal1, but the write data went
  up the die's west margin and over the banks' east ends instead: 261
  overflowing edges. The TopMetal1 use over bank 1 stayed at about one net
  per routing cell (71).
* The congestion report every five iterations showed 44 edges after 5
  (west margin), 1 after 10 and 53 after 15, at the east corners: the
  router's rounds do not converge to the least overflow.
* The newer global router (``-use_cugr``) left 8,931 edges of overflow on
  this database, and 14 and 13 read data nets on TopMetal1.

So the global router puts about one crossing net on TopMetal1 per routing
cell over a bank, 70 to 100 in all, against 141 needed; the rest go round
the east end through the channel, whose four routing rows at the macros'
east ends hold 18 to 25 wires each. Whether the rest fit there depends on
the router's rounds, and in this run and trial t11 they did not.

3 What followed
===============

* The global route stage fails since 29694b2 when any global route ends
  with overflow, so that a release stops at global route instead of
  spending detailed routing on congested guides.
* The channels were widened in trial t15 (section 4) to give the detours
  room.

4 Trial t15: channels four rows wider
=====================================

A fresh clone of d1e63bd with the channel row choice of 246e820 and
``BANK_CHANNEL`` = 45.36 um (30.24 before; 2745105), ``make grt
THREADS=12`` from synthesis's result, from 01:00 on 27 December. The bands
gave up 30.24 um between them; the banks moved south by 15.12 um (bank 1)
and 45.36 um (banks 2 and 3).

============================ ==================== ============ ==========
Stage                        Setup WNS / TNS      Hold WNS     Overflow
============================ ==================== ============ ==========
Placement (ideal clocks)     -0.112 / -0.89 ns    -0.577 ns    -
Clock tree, after repair     -0.725 / -23.6 ns    +0.028 ns    -
Global route, before repair  -2.945 ns            -0.037 ns    0
Global route, after repair   -0.328 / -18.6 ns    -0.037 ns    0
============================ ==================== ============ ==========

* No global route of the stage ended with overflow (no GRT-0115), and
  ``scripts/check_grt_log.py`` passes its log. Read data on TopMetal1: 22
  of bank 0's and 24 of bank 3's 64 nets.
* Repair times at global route: design 86 s (112 slew and 28 capacitance
  violations, 137 buffers), setup 525 s, whose table ends at -0.245 ns.
* Worst path after the tree: ``u_pilot_estimator.bin_valid_reg`` to the
  enables of clock gate copies (``_108163__copy1/GATE``), -0.725 ns; after
  global route ``offsets[109]_reg`` to ``u_scheduler.snap_count[1]_reg``,
  -0.328 ns, with 0.416 ns of clock skew against it (launch 3.870 ns,
  capture 3.454 ns) and a chain of seven ``sg13g2_buf_1`` repair buffers,
  each of fanout 1 and within 10 um of the next, that global route's setup
  repair left (0.8 ns).

Trial t15b: the tree stage of 30628c3 (gated subtrees' root buffers beside
their gates) on trial t15's placement, three threads, then the global
route stage's script up to its first route at two threads: 340 root
buffers moved; -0.689 / -21.2 ns and +0.034 ns after the tree's repair;
first global route without overflow, 43 and 42 read data nets on
TopMetal1. Release-9 runs 30628c3.
