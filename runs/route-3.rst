.. ============================================================================
.. route-3.rst  Global route trials of the reworked bank routing
.. ============================================================================

==================================================
Run route-3: global route trials, bank routing
==================================================

1 What was run
==============

Two trials on the RTL of e3fb466, each stopped after global route.

* Trial a: the global route stage with Metal5 closed over the four banks, on
  the clock tree database of run cts-2, with no repair.
* Trial b: ``make grt`` with the flow scripts of 1dacf17 (the clock gates at
  their registers, the advanced bank branch, ties of each macro, the bank
  input drivers in the mux band, unbuffered bank read data and Metal5 closed
  over the banks), from the floorplan on, six threads. Two stops on the keep
  mark of the read data nets (ODB-0373 and ODB-0372 at the diodes) were fixed
  in the scripts and the stage was run again by hand.

2 Results
=========

The following table compares the trials with run route-2. The read data
columns count the ``A_DOUT`` nets of each bank that have a TopMetal1 guide.

============================ =========== =========== ===========
Figure                       route-2     trial a     trial b
============================ =========== =========== ===========
Setup WNS, placement         -0.387      -           -0.440
Setup WNS after the tree     -0.834      -           -0.551
Hold WNS after the tree      +0.022      -           +0.036
Overflowing global edges     132         136         12
Read data on TopMetal1       4/-/-/13    12/0/0/13   12/1/0/29
Setup WNS at global route    -1.663      -2.082      -1.797
============================ =========== =========== ===========

Closing Metal5 alone changed nothing (trial a). The nets at the overflowing
edges of route-2 were repair buffer nets, such as a buffer in the lane band
below bank 3 that drove a pin of bank 3 in channel B around the east end of
the stack. With the bank drivers in the mux band and the read data kept free of
buffers, trial b overflowed 12 edges, all at the east end of bank 1.

The read data still did not cross on TopMetal1. In trial b the bank mux gate
of bank 0's bit 10 (``_097988_``) sat at y 3,020 um, in the one row that the
halos leave in the middle of channel A, and its ``A_DOUT`` net stayed in the
channel. Placement had put it in the mux band. The mux band was full, and the
legalization after the tree, with its padding, pushed 196 of its cells out of
the band. The fix is a blockage over each channel and a taller mux band (flow
commit 9cd1e1f).

3 Not run
=========

Neither trial was routed in detail.
