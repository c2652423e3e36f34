.. ============================================================================
.. integration.rst  Integration notes of the block ulfe for the chip
.. ============================================================================

=================================
Spinebill-ULFE integration notes
=================================

1 Design
========

``ulfe`` is a hard block on IHP SG13G2, one flat level with seven single-port
SRAM macros. The chip holds three instances, one for each sector carrier, and
all three use the same views. The block routes on Metal1 to TopMetal1 and draws
nothing on TopVia2 or TopMetal2, which belong to the chip. Its supply pins are
TopMetal1 straps that the chip feeds from its own TopMetal2 straps.

Figures marked with a run come from that run's database or reports. The block
is placed but not yet routed, so figures of the clock tree, the routed layout
and the sign-off are marked as not yet measured. Port behaviour is given in the
Spinebill-ULFE interface specification and timing budgets in the Spinebill-ULFE
block specification, section 6.

2 Outline
=========

The outline is a 3:1 rectangle with its long edges west and east, between the
digital front end on the west and the FFT and equalizer on the east. The
following table gives its size, read from the placed database of run place-2.
The floorplan fixes the die and core, and no later stage changes them.

============================== ===============================================
Item                           Value (run place-2)
============================== ===============================================
Die (LEF outline)              1,178.40 x 3,500.28 um, 4.125 mm2, origin (0, 0)
Core                           1,158.24 x 3,477.60 um from (10.08, 11.34)
Aspect ratio                   core 3.00:1, die 2.97:1
Utilization at the floorplan   52.92% (target 53%)
Macro column                   x 10.08 to 794.56 um, seven SRAMs, west side
============================== ===============================================

The die leaves a margin of 10.08 um west and east of the core and 11.34 um
north and south of it, so its aspect ratio is slightly below 3:1.
``scripts/check_layout.tcl`` holds the final database to 3:1 within 0.01 for
the core and within 2% for the die.

3 Pins
======

Every signal pin is a rectangle of 0.20 by 1.00 um on the die edge, on Metal3
on the west and east edges and on Metal2 on the north edge. The south edge has
no pins. Each interface sits beside the band of the block that holds its logic.
The following table gives the pins of each interface as placed in run place-2.
The LEF abstract is the reference for exact positions.

======================== ======= ======= ====== ====================================
Interface                Edge    Layer   Pins   Pin centres along the edge (um)
======================== ======= ======= ====== ====================================
``dfe_``                 west    Metal3  66     y 2,759.82 to 2,814.42
``fft_``                 east    Metal3  71     y 1,729.14 to 1,787.94
``pilot_``               east    Metal3  70     y 486.78 to 544.74
``est_``                 east    Metal3  71     y 485.94 to 603.54
``pkt_``                 north   Metal2  70     x 517.92 to 592.80
``scan_``, ``test_mode`` north   Metal2  18     x 523.68 to 785.76
clocks and resets        north   Metal2  4      x 827.04 to 829.92
======================== ======= ======= ====== ====================================

The north edge carries 92 pins, the west edge 66 and the east edge 212.
``scripts/check_layout.tcl`` checks the edge, layer and band of every pin and
these counts on the final database.

4 Clocks and resets
===================

Both clocks and both resets enter on the north edge above the east column of
cells. The following table gives their pins and periods.

================== =========== ========== ========== ===========================
Pin                x (um)      ``func``   ``shift``  Insertion delay
================== =========== ========== ========== ===========================
``clk_core``       829.92      8.695 ns   40 ns      3.94 to 4.53 ns (slow)
``clk_sample``     827.04      32.55 ns   40 ns      2.05 to 2.98 ns (slow)
``rst_core_n``     828.00      async      async
``rst_sample_n``   828.96      async      async
================== =========== ========== ========== ===========================

The insertion delays are the earliest and latest arrival at the registers at
the slow corner with placement parasitics, from run cts-1. They will change
with the tree rework that run records as open. The
port budgets of the constraints are referenced to the clock pin of the register
nearest the mean arrival, so the chip adds the mean insertion delay to its own
clock arrival at the block's pin when it times an interface. The two clocks are
asynchronous, and the minimum reset length is given in the interface
specification, section 1.

5 Power
=======

5.1 Supply pins
---------------

The block has one supply, VDD, and one ground, VSS. Their pins are the
block's TopMetal1 straps, which run north to south over the whole core
height. The following table describes them, from run place-2.

====================== ============================================
Item                   Value (run place-2)
====================== ============================================
Layer                  TopMetal1, north to south
Width                  3.2 um
Pitch of each net      44.96 um, VSS 22.48 um east of VDD
VDD                    26 straps, centres x 26.45 to 1,150.45 um
VSS                    25 straps, centres x 48.93 to 1,127.97 um
Length                 core height, about y 11 to 3,489 um
====================== ============================================

The straps sit in every second gap between the read-data tracks over banks 1
and 2, VDD and VSS in turn, so the pitch of each net is four pitches of the
SRAM's data pins (11.24 um). The Metal1 rails of the standard cells and the
Metal5 straps over each macro join them.

5.2 Chip straps and feed points
-------------------------------

The chip's TopMetal2 straps run east to west over the block and feed it
through TopVia2 where they cross its TopMetal1 supply straps of the same net.
For the IR-drop analysis the chip straps are assumed at a pitch of 120 um for
each net, VDD and VSS alternating every 60 um. The first VDD strap lies 30 um
and the first VSS strap 90 um north of the die's south edge. The feed point is
the centre of each crossing.

The pitch follows from the block's own grid. Between two chip straps, a
TopMetal1 strap (3.2 um wide, 0.021 ohm per square) carries the current of a
column 44.96 um wide. Between two block straps, a Metal1 rail (0.44 um wide,
0.135 ohm per square) carries that of 7.56 um of rows. For a line fed at both
ends and loaded evenly, the drop is ``r q L^2 / 8``, with r the resistance and
q the current per unit length. At equal current density the drop along the
strap equals the drop along the rail when::

    P = 44.96 um x sqrt( (0.135 / 0.44) x 7.56 / ((0.021 / 3.2) x 44.96) ) = 126 um

The chip pitch is set at 120 um, the next round figure below, at which the
strap between two feed points adds about 0.9 of the rail's drop. A coarser chip
grid moves drop into the block's budget, and a finer one gains little.

The following table gives the feed points that result. They are generated by
``scripts/feed_points.tcl`` from the database's own special wires and stand as
``sources.VDD`` and ``sources.VSS`` in ``signoff/ulfe.toml``.

====== ============== ================= ================
Net    Block straps   Chip straps       Feed points
====== ============== ================= ================
VDD    26             29, y 30 to 3,390 754
VSS    25             29, y 90 to 3,450 725
====== ============== ================= ================

A chip grid at another pitch or offset changes the two figures at the head of
the script, which is then run on the final database, for example
``FEED_DB=build/flow/6_final.odb openroad -exit scripts/feed_points.tcl``, and
the drop is measured again.

5.3 IR-drop budget
------------------

The static drop on each rail inside the block must stay within 2% of the
supply, measured from the feed points above. That is 24 mV at the typical
1.20 V at which the sign-off computes it. The drop in the chip's own grid up
to the feed points is the chip's share and comes on top. The block's drop is
not yet measured, because no routed database and no power run exist yet.

6 Layers over the block
=======================

The block's layers and the chip's layers do not overlap. The following table
gives what the chip may draw inside the die outline.

============================ =====================================================
Layer                        Chip use over the block
============================ =====================================================
Metal1 to TopMetal1          none, these are the block's
TopVia2                      only on the block's TopMetal1 supply straps, same net
TopMetal2                    supply straps, signal wires and fill, except as below
============================ =====================================================

Over banks 1 and 2 and the channels beside them, from x 10.08 to 794.56 um and
from y 2,532.60 to 3,126.06 um, the TopMetal1 tracks between the supply straps
carry the read data of banks 0 and 3, 128 nets on the critical bank read path.
The block's timing is extracted without any wire above them. The chip must
draw only its supply straps on TopMetal2 over that area, with no signal wire
and no fill, to avoid coupling that the block's budget does not contain.

``scripts/check_layout.tcl`` checks that the final database has no wire, via,
pin, special wire, obstruction or fill of its own on TopVia2 or TopMetal2.

7 Test interface
================

The block has full scan in eight chains, stitched in the placement stage.
Chain 0 holds the flip-flops of ``clk_sample`` and chains 1 to 7 those of
``clk_core``, so no chain crosses between the clocks. Scan input ``scan_in[n]``
and output ``scan_out[n]`` belong to chain n, all on the north edge. The
following table gives the static inputs of the two modes.

=========== ============== ============ ===================================================
Mode        ``test_mode``  ``scan_en``  Clocks
=========== ============== ============ ===================================================
``func``    0              0            ``clk_core`` 115 MHz, ``clk_sample`` 30.72 MHz
``shift``   1              1            both pins at 25 MHz, driven independently
=========== ============== ============ ===================================================

In ``shift`` every clock gate is open and the reset pins reach the flip-flops
directly, so both resets must be held released while the chains shift. The
following table gives the chain lengths of run place-2.

============= ============== ================
Chain         Clock          Flip-flops
============= ============== ================
0             ``clk_sample`` 596
1 to 6        ``clk_core``   1,141 each
7             ``clk_core``   1,137
Total                        8,579
============= ============== ================

The longest chain needs 1,141 shift cycles, 45.64 us at 25 MHz, for one load.

8 Hand-off views
================

``make views`` writes the views for the chip from the final database into the
build folder (``build/flow`` by default), the GDS in the folder itself and the
others in ``views/``. The following table lists them. None has been produced
yet, because the block is not yet routed.

======================== ==============================================================
File                     Content
======================== ==============================================================
``6_final.gds``          full layout of the block
``ulfe.lef``             abstract with outline, pins and obstructions over every layer
                         from Metal1 to TopMetal1 that the block uses
``ulfe_slow.lib``        timing model at the slow corner (1.08 V, 125 C)
``ulfe_fast.lib``        timing model at the fast corner (1.32 V, -40 C)
``ulfe.v``               Verilog netlist of the final database, without fill and decap
``ulfe_slow.spef``       parasitics extracted at the slow corner
``ulfe_fast.spef``       parasitics extracted at the fast corner
``ulfe.sdc``             constraints of mode ``func``
``ulfe_shift.sdc``       constraints of mode ``shift``
======================== ==============================================================
