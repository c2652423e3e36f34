.. ============================================================================
.. route-12.rst  Keep-outs beside the TopMetal1 straps for the global router
.. ============================================================================

=====================================================
Run route-12: TopMetal1 keep-outs for the global router
=====================================================

1 What was run
==============

Three global routes of one clock tree: that of the release attempt rel2, a
clean clone of e99af71 (TopMetal1 tracks at 3.28 um, straps every fourth gap)
run with ``make signoff THREADS=12``. Rel2 itself went on through its repair
and was stopped by hand in the first iteration of detailed routing (05:40),
once the two trials below had shown the cause. The trials ran the
global-route stage of a copy of the flow at 3 threads on rel2's
``5_cts.odb``, and stopped after the first global route and the timing
before repair.

* rel2: the flow of e99af71 (TopMetal1 adjustment 0.1, no keep-outs).
* 12a: an obstruction on TopMetal1 over each supply strap, widened by the
  layer's spacing and half its width (2.46 um) on either side, while the
  global router runs; TopMetal1 adjustment 0.1.
* 12b: as 12a, with no TopMetal1 adjustment.

2 Figures
=========

The columns are counted across bank 1 (guides that span y 2,950 to
3,050 um, by 7.2 um global-routing column), against the tracks at 3.28 um
whose wire keeps 1.64 um from every strap (200 of 244 in those columns).

==================================== ============ ============ ============
Figure                               rel2         12a          12b
==================================== ============ ============ ============
TopMetal1 resource / demand          -            72,585 /     124,926 /
                                                  7,678        10,348
Overflowing edges                    0            42 [1]       0
Setup / hold WNS before repair       -2.417 /     -1.909 /     -2.098 /
                                     -0.297 ns    -0.424 ns    -0.065 ns
Read data on TopMetal1, banks 0, 3   26, 25       22, 22       31, 33
TopMetal1 guides across bank 1       36           34           53
of them in columns with no track     4            0            0
==================================== ============ ============ ============

[1] 41 on Metal5 and one on TopMetal1, all at the east ends of the banks
(x 763 to 792 um), where the outer banks' read data turned east along the
channels to go round the banks.

After its repair, rel2 read -0.272 ns setup (TNS -4.4 ns) and -0.297 ns hold
at global route; its setup repair took 1,181 s at 12 threads.

3 Reading
=========

The keep-outs take the guides out of every column that holds no legal
track (12a). With the 10% adjustment as well, the global router had too
little TopMetal1 left: it rounds each column's capacity down, so a column
with two free tracks kept one and a column with one kept none, and the read
data went round the banks again (the overflow of 12a, the failure of
route-2). Without the adjustment (12b) the count equals the free tracks,
global route ends without overflow, and more read data take TopMetal1 than
in any run on the 3.28 um tracks.

4 Decision
==========

864b909 takes 12b into the flow: the keep-outs exist only while the global
router runs in the global-route stage and are removed before the database is
saved. Rel2 was stopped and the release run started again from a clean
clone of 864b909 (rel3).
