.. ============================================================================
.. eco-t28.rst  The routed repair against the sign-off command's port budgets
.. ============================================================================

=====================================================================
Trials t27 to t29: the routed repair against the sign-off command
=====================================================================

1 What was run
==============

All three work on the routed database of trial t27 (release-10's placement,
the tree and global route of branch ``grt-delay``, merged as b5b17e3, its
instances named as nets renamed; runs/release-11.rst, section 6), on 27
December.

* Sign-off reading of trial t27: ``signoff run signoff/ulfe.toml --only
  slack,clocks,electrical -j 3`` with ``build`` pointed at a folder that
  holds t27's ``6_final.odb`` and release-11's synthesis netlist (the same
  RTL and synthesis scripts), from 17:40. The first ``make signoff`` of
  8740640 had started at 17:39 and was stopped at 17:54 in its tree stage
  on this result, since it would have repeated t27's flow.
* Trial t28: the routed repair of 8cff974 (two rounds, 8 threads, slow and
  fast extraction before each round and after the last) on t27's routed
  database, the final database (``flow/finish.tcl``) and the typical and
  fast hand-off parasitics with the own clock check, then the same
  sign-off subset with ``-j 4``.
* Trial t29: the same on the scripts of fc1b617 (8cff974 and d4d20cf), 3
  threads, the final database, and the sign-off subset with ``-j 3``.

Not run on these trials: DRC, LVS, the own layout and views checks, scan
shift, the gate-level and power groups, and the hand-off views of trial t29.
The layout picture of t29's final database is ``runs/trial-t29.png``
(``scripts/layout_picture.py`` on ``6_final.def``).

2 Trial t27 in the sign-off command
===================================

The routed repair of t27 had ended at +0.031 ns of setup at slow (its own
report, ``5_eco_after.rpt``). The sign-off command read:

* slack: FAIL, setup at slow in ``func`` -0.034463 ns, ``pkt_in_data[25]``
  to ``u_packet_if.error_code[1]_reg/D``, 1 of 16,886 endpoints; hold
  +0.050266 ns; every other item passed.
* electrical: FAIL, ``est_store0`` ``A_DOUT[25]`` 67.0 fF against 64 fF at
  slow, in both modes. The repair's report had listed the pin (0.07 pF),
  and its slew step had found no stronger cell for a macro output.
* clocks: PASS, 16 of 16.

Both reports time the data path to the digit (0.409 ns at the port, 0.319
ns at ``wire10781``, arrival 11.226 ns against 11.292 ns). They differ at
the input delay's reference: the repair counted the port budget from a
register at 3.517 ns, the sign-off command from ``u_lane0.q_single[6]_reg``
at 3.583 ns. The SDC takes the register nearest the mean clock arrival
(``at_mean_arrival``) when it is read, and ``flow/eco.tcl`` and
``flow/report.tcl`` read it before the extracted parasitics. In one session
on t27's repaired database, the SDC read first gave +0.0313 ns on that
path and the SDC read after the parasitics -0.0339 ns.

The path's own cause is the port wire. The 21 packet inputs drive a wire
buffer 520 to 680 um below their pins, which placement's design repair put
there (the packet parser sits with the lanes); the port's ``sg13g2_buf_2``
drives that wire, 0.134 pF on ``pkt_in_data[25]`` in the sign-off command's
extraction. The port buffers of the other inputs sit 100 to 180 um from
their pins.

3 Trials t28 and t29
====================

Changes (merged as fc1b617):

* The routed repair and its report read the SDC after the parasitics.
* Repair step ``ports``: an input whose nearest load lies more than
  ``ECO_PORT_REACH`` (200 um) from its pin gets an ``sg13g2_buf_8`` beside
  the pin. 19 inputs in both trials: ``pkt_in_data[14]`` to ``[31]`` and
  ``pkt_in_valid`` (``pkt_in_data[12]`` at 180 um and ``[0]`` at 159 um were
  left).
* The slew step buffers a macro output beside its pin when it is over its
  limit (t28) or drives more than ``ECO_MACRO_CAP`` (0.060 pF) at any
  corner (t29). t28 buffered ``est_store0`` ``A_DOUT[25]``; t29 also
  ``est_store0`` ``A_DOUT[27]`` (60.4 fF) and ``est_store1`` ``A_DOUT[18]``
  (64.7 fF), which the capacitance report of the repair does not list
  (its verbose report shows the pin 0.00067 pF over).

All at slow in ``func``:

=================================== ================ ================
Figure                              t28 (8cff974)    t29 (fc1b617)
=================================== ================ ================
Before repair, round 1              -0.352 / -6.88   -0.352 / -6.88
After round 1 (round 2's reading)   +0.033           +0.045
After round 2 (``5_eco_after.rpt``) +0.062           +0.061
Sign-off setup, slow ``func``       +0.062418        +0.06057
Sign-off hold, worst                +0.050509        +0.050501
Sign-off electrical                 FAIL [1]         PASS, 19 of 19
Sign-off clocks                     PASS, 16 of 16   PASS, 16 of 16
Router violations after round 2     0                0
Antenna nets after round 2          0                0
=================================== ================ ================

[1] ``est_store1`` ``A_DOUT[18]`` 64.67 fF against 64 fF, in both modes.

* t29's worst setup path, in the repair's report and in the sign-off
  command's: ``u_scheduler.sort_select[0]_reg`` to
  ``u_scheduler.snap_count[1]_reg``, +0.061 ns; the packet inputs are no
  longer among the worst. Worst hold: fast,
  ``u_scheduler.list_valid[14]_reg`` to ``u_scheduler.start_sample[7]_reg``
  (scan input), +0.0505 ns.
* t29's electrical figures: worst slew ``sym_bank0`` ``A_DIN[54]`` 0.5845 ns
  against 0.5952, worst capacitance ``est_store0`` ``A_DOUT[13]`` 56.23 fF
  against 64.
* t29's clocks: port skew 0.227 ns at slow (limit 0.5).
* Own clock check on t28: PASS 15 of 15 at slow on ``5_eco.odb`` (skew
  0.411 ns, gate lead 0.967 ns, slew 0.206 ns), and PASS at typical (tree slew at
  most 0.131 ns, limit 0.150) and fast (0.093 ns) on ``6_final.odb``.
* Repair times: t29 setup 35 s and 16 s, hold 21 s and 22 s; a round took
  about 25 minutes at 3 threads, most of it detailed routing.

The whole flow with these scripts runs in release-12.
