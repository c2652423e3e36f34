.. ============================================================================
.. release-6.rst  make signoff of 3cb75f3, stopped in detailed routing
.. ============================================================================

=======================================================================
Run release-6: packet band, setup margin, channel cells two sites apart
=======================================================================

1 What was run
==============

``make signoff THREADS=12`` in a fresh clone of 3cb75f3 under ``/work``
(its ``build/`` a link to an empty folder), from 17:48, with placement and
timing sessions of one to three threads beside it. New against release-3:
the channel diodes (2259713, 1947707) two sites from any other channel cell
(3cb75f3), the packet port logic fixed in the north band (44b6d8b),
capacitance violators in the routed repair's buffer step (960401f) and a
setup margin of 0.1 ns (dc78e3f).

The run was stopped by hand at 19:27, 70% into the first pass of detailed
routing, since global route's repair had ended at -1.365 ns with
congestion left: it could no longer give a candidate.

2 Flow figures
==============

============================ ==================== ============ ==========
Stage                        Setup WNS / TNS      Hold WNS     Overflow
============================ ==================== ============ ==========
Placement (ideal clocks)     -0.646 / -1.94 ns    -0.380 ns    -
Clock tree, before repair    -2.247 ns            -0.312 ns    -
Clock tree, after repair     -0.810 / -7.67 ns    +0.035 ns    -
Global route, before repair  -3.291 ns            -0.111 ns    24
Global route, after repair   -1.365 / -141.4 ns   -0.111 ns    left
============================ ==================== ============ ==========

* The channel cells stood at least 0.96 um apart (two sites) over 278
  neighbouring pairs (own session on ``4_place.odb``), and the tree stage's
  placement check passed: the fix of releases 4 and 5 holds.
* Repair times: at the tree, design 28 s, setup 597 s (20% of the
  endpoints), hold 41 s; at global route, design 257 s and setup 2,596 s
  over 1,313 endpoints, whose table ends at -1.295 ns before the final
  reroute (release-3: 779 s, -0.148 ns).
* Global route overflowed on 24 edges (22 on Metal5), at the east ends of
  the banks (x 763 to 792 um) on nets of the design repair's buffers and
  read buffer outputs; release-3 had none. Both rerouting passes after the
  repairs ended with GRT-0115 (congestion left). Which change caused it was
  not found.
* Detailed routing had 16,696 violations at 70% of its first pass
  (release-3: 14,576) when it was stopped.

3 Worst paths
=============

After the tree's repair (``5_cts_timing.rpt``, slow):

* ``op_kind_reg`` to ``u_track_unit.track_store.u_macro/A_MEN``, -0.810 ns:
  the request kind sits with the packet registers in the north band and
  reaches the track store's enable through ``op_valid``, the track unit's
  start logic and the ``written`` select, about 7.8 ns of logic and wire
  from the north edge to the store at y 745 to 866 um. At global route it
  limits the repair (-1.295 ns).
* ``pkt_in_data[26]`` to ``u_packet_if.word_index[2]_reg``, -0.652 ns:
  the hold repair put ``hold38262`` (``sg13g2_dlygate4sd3_1``, 0.776 ns at
  slow) on the net that the header check shares with the payload register
  ``op_word5[26]_reg``, which sits beside the port and needed it for hold
  (+0.125 ns at fast through the buffer).

4 Trials beside it
==================

* Trial cts-10, branch ``cts-gate-regions`` merged on main, three threads,
  the tree stage on release-5's placement: 44 gates had registers on both
  sides of a macro, 216 gate copies against 190, mean register insertion
  4.118 ns against 4.064; the setup repair's table ended at -0.384 ns, TNS
  -19.8 ns against -0.295 ns, -16.3 ns on the same placement. It stopped in
  the same placement check as release-5. Not merged.
* Trial t11, branch ``packet-free-registers``: the packet registers whose
  outputs load more cells outside the port logic than in it were left free
  (171 of 211); ``op_kind_reg`` stayed, since the parser reads it, and the
  placement's worst path was ``op_kind_reg`` to the store's enable at
  -0.386 ns (ideal clocks), the packet input path +0.675 ns. Not merged.

5 Decision
==========

a17d8eb puts the packet band behind ``PACKET_BAND`` (off) and the setup
margin back at 0. The packet input path and the path from the packet
registers to the track store pull the parser's registers to opposite ends
of the die; the cause fix is a register between ``op_valid`` and the track
unit's start logic, an RTL change that the bench, coverage and mutants must
pass again, not made in this run. Release-7 lays out release-3's placement
flow with the channel cells two sites apart and the capacitance step.

6 Not run
=========

Detailed routing was not finished; nothing after it ran.
