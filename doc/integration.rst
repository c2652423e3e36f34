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

The block is routed but not signed off (section 10). Figures of the layout
and the views in these notes are measured on the final database of run
release-13, ``make signoff`` from a clean checkout of commit ff25e40 (RTL
facc9d2), which built the views, where a table or paragraph names that run;
the rest are from earlier runs, each named where it is given. Port behaviour is given in the Spinebill-ULFE interface specification and
timing budgets in the Spinebill-ULFE block specification, section 6.2.

2 Outline
=========

The outline is a 3:1 rectangle with its long edges west and east, between the
digital front end on the west and the FFT and equalizer on the east. The
following table gives its size from the final database of run release-13. The
floorplan fixes the die and core, and no later stage changes them.

============================== ===============================================
Item                           Value (run release-13)
============================== ===============================================
Die (abstract size)            1,145.76 x 3,402.00 um, 3.898 mm2, origin (0, 0)
Core                           1,125.60 x 3,379.32 um from (10.08, 11.34)
Macro column                   x 10.08 to 794.56 um, seven SRAMs, west side
============================== ===============================================

3 Pins
======

Every signal pin is a rectangle of 0.20 by 1.00 um that touches the die edge,
on Metal3 on the west and east edges and on Metal2 on the north edge. The
south edge has no pins. The following table gives the pins of each interface
from the final database of run release-9. The abstract holds the exact
positions, and ``make check_views`` compares them with the final DEF.

====== ======= ========================================== ====== ===========================
Edge   Layer   Ports                                      Pins   Pin centres (um)
====== ======= ========================================== ====== ===========================
North  Metal2  ``clk_core``, ``clk_sample``, resets       4      x 827.04 to 829.92
North  Metal2  ``pkt_in_``, ``pkt_out_``                  70     x 876.96 to 952.80
North  Metal2  ``scan_in``, ``scan_out``, ``scan_en``,    18     x 943.20 to 1,115.04
               ``test_mode``
West   Metal3  ``dfe_``                                   66     y 2,665.74 to 2,720.34
East   Metal3  ``pilot_``                                 70     y 463.26 to 580.86
East   Metal3  ``est_``                                   71     y 480.90 to 539.70
East   Metal3  ``fft_``                                   71     y 1,646.82 to 1,705.62
====== ======= ========================================== ====== ===========================

The north edge carries 92 pins, the west edge 66 and the east edge 212. The
clock and reset pins sit at the west end of the north pins, above the east
column where both clock trunks start: ``clk_sample`` at x 827.04 um,
``rst_core_n`` at 828.00, ``rst_sample_n`` at 828.96 and ``clk_core`` at
829.92.

Every input pin has its nearest load within 200 um of the pin: the routed
repair adds a buffer beside the pin where placement left the first load
further away, which in run release-13 were the 19 inputs ``pkt_in_data[14]``
to ``[31]`` and ``pkt_in_valid`` (520 to 680 um before it). The chip's driver
therefore sees a buffer's input and a short wire at each input.

4 Clocks
========

4.1 Periods and insertion delay
-------------------------------

The two clocks are asynchronous. The following table gives their periods in
each mode.

================ ============ ============ =======================================
Clock            ``func``     ``shift``    Registers
================ ============ ============ =======================================
``clk_core``     8.695 ns     40 ns        all processing, 7,413 flip-flops, macros
``clk_sample``   32.55 ns     40 ns        capture register, ingress FIFO write,
                                           596 flip-flops
================ ============ ============ =======================================

The Liberty models carry the insertion delay in every arc, because they are
written with propagated clocks on the extracted parasitics. The clock pins
also carry it as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs for a
chip tree that balances to the block. The following table gives the earliest
and latest arrival of the rising edge at the clock pins of the registers and
macros, and the mean arrival that the port budgets count from, at each corner
of run release-13.

================ ========== ======================== ===================
Clock            Corner     Insertion delay (ns)     Mean arrival (ns)
================ ========== ======================== ===================
``clk_core``     slow       2.088 to 3.555           3.331
``clk_core``     typical    1.336 to 2.274           2.144
``clk_core``     fast       0.928 to 1.586           1.492
``clk_sample``   slow       1.343 to 1.491           1.453
``clk_sample``   typical    0.853 to 0.961           0.937
``clk_sample``   fast       0.595 to 0.660           0.645
================ ========== ======================== ===================

The spread of ``clk_core`` comes mostly from the banks' advanced branch,
whose clock pins lead the registers by about 1 ns at slow, and from the
register tree's own skew (section 10). The mean arrival is taken with the sign-off's 5% derates, the insertion
delay without them, as in the models.

4.2 Port budgets
----------------

Every port delay in the constraints counts from the clock pin of the register
nearest the mean arrival of its clock at every corner (``-reference_pin`` in
``ulfe.sdc``). Let t be the time at which a clock edge reaches the block's
clock pin, M the mean arrival of the table above and B a port's budget from
the block specification, section 6.2. An input must then be stable at its pin
by t + M + B, and an output is stable at its pin by t + M + T - B for the
capture edge one period T later. At the slow corner of run release-13, for
example, a ``pilot_`` bin (B = 3.5 ns) launched at a ``clk_core`` edge must be
stable at its pin 6.83 ns after that edge reaches the block's clock pin, and
the block presents an ``fft_`` word (B = 3.5 ns) at its pin by 8.53 ns after
its launching edge reached the clock pin.

When the chip times the block through its Liberty model, the setup, hold and
clock to output arcs already count from the block's clock pin and hold the
block's own paths, so the budgets only state what the block was closed
against. The reference registers named in ``ulfe.sdc`` are instances of the
block, and a flat run at the chip prefixes them with the instance path.

5 Resets
========

Each domain has its own active-low reset. Both are asserted asynchronously and
released through a two-stage synchronizer of their own domain. A reset of one
domain reaches the other only as data through a two-stage synchronizer, never
as an asynchronous clear. The following table gives what a reset of one
domain alone does, from the Spinebill-ULFE interface specification, sections
3.1 and 4.4.

==================== ==========================================================
Reset                Effect when asserted alone
==================== ==========================================================
``rst_core_n``       Clears all ``clk_core`` logic: configuration, track state
                     flags, queues, counters and FIFOs. An ``fft_``, ``est_``
                     or ``pkt_out`` frame in progress ends without its last
                     word, every output valid and ``pkt_in_ready`` are low,
                     and the sample side stops writing the ingress FIFO and
                     empties it. ``pkt_in_ready`` is first high in the
                     cycle that begins at edge E+2, where E is the first
                     ``clk_core`` edge that samples the reset released.
``rst_sample_n``     Clears the capture register and empties the ingress FIFO
                     on both sides. The core sees a sample gap: no sample
                     arrives, the window in progress is cut, the rest of its
                     batch is dropped, the start queue is emptied and the
                     event ``SAMPLE_GAP`` is raised. Symbol timing restarts
                     at the first ``dfe_start`` sample after the release.
==================== ==========================================================

Each reset must last at least eight ``clk_sample`` periods (260.4 ns) with
both clocks running, alone or together with the other, so that the other
domain sees it and empties its side of the FIFO (Spinebill-ULFE block
specification, section 2.2). Samples presented during either reset are
dropped. The FFT, the equalizer and the host must be reset with the block or
drop a frame that a core reset cut.

The reset pins are timed as asynchronous inputs. In ``func`` the constraints
bound ``rst_core_n`` to 10.869 ns and ``rst_sample_n`` to 16.833 ns from the
pin to the first synchronizer stage and set no removal check, so the models
give each reset pin a setup arc against its clock, which holds the recovery
check of the first synchronizer stage, and no hold arc. In
``shift`` both reset pins reach every flip-flop and must be held released
while the chains shift.

6 Power
=======

6.1 Supply pins
---------------

The block has one supply, VDD, and one ground, VSS. Their pins are the
block's TopMetal1 straps, which run north to south over the whole core height.
The following table describes them from the final database of run release-13.

====================== ============================================
Item                   Value (run release-13)
====================== ============================================
Layer                  TopMetal1, north to south
Width                  3.2 um
Pitch of each net      89.92 um, VSS 44.96 um east of VDD
VDD                    13 straps, centres x 26.45 to 1,105.49 um,
                       y 11.12 to 3,390.88 um
VSS                    12 straps, centres x 71.41 to 1,060.53 um,
                       y 10.71 to 3,391.29 um
====================== ============================================

The straps sit in every fourth gap between the read-data bits over banks 1
and 2, VDD and VSS in turn, which leaves 195 of the 239 TopMetal1 tracks
across a bank free for signals. The Metal1 rails of the standard cells and the
Metal5 straps over each macro join them.

6.2 Chip straps and feed points
-------------------------------

The static IR-drop figure assumes that the chip's TopMetal2 straps run east to
west over the block at a pitch of 120 um for each net, VDD and VSS alternating
every 60 um, and feed the block through TopVia2 where they cross its
TopMetal1 strap of the same net. The first VDD strap lies 30 um and the first
VSS strap 90 um north of the die's south edge. The feed point is the centre of
each crossing. The following table gives the crossings that result, which
``scripts/feed_points.tcl`` writes as ``sources.VDD`` and ``sources.VSS`` in
``signoff/ulfe.toml``.

====== ============== ======================== ============
Net    Block straps   Chip straps              Crossings
====== ============== ======================== ============
VDD    13             29, y 30 to 3,390 um     377
VSS    12             28, y 90 to 3,330 um     336
====== ============== ======================== ============

The pitch follows from the block's own grid. Between two chip straps a
TopMetal1 strap (3.2 um wide, 0.021 ohm per square) carries the current of a
column 89.92 um wide, and between two block straps a Metal1 rail (0.44 um,
0.135 ohm per square) carries that of 7.56 um of rows. For a line fed at both
ends and loaded evenly the drop is ``r q L^2 / 8``. The two drops are equal at
a chip pitch of::

    P = 89.92 um x sqrt( (0.135 / 0.44) x 7.56 / ((0.021 / 3.2) x 89.92) ) = 178 um

The chip pitch is set at 120 um, below this figure, so the Metal1 rails
between the block's straps carry most of the drop. A TopVia2 is
0.90 um square with 1.06 um space and 0.50 um enclosure in TopMetal1, so one
column of vias fits across a 3.2 um strap, one via for every 1.96 um of chip
strap width. A chip grid at another pitch or offset changes the two figures
at the head of ``scripts/feed_points.tcl``, and the drop must then be measured
again.

6.3 IR-drop budget
------------------

The static drop on each rail must stay within 2% of the supply. The limit
holds from the chip's supply pads to the cells, so the chip and the block
share it. The block takes 0.5% of it (6 mV at the 1.20 V at which the sign-off
computes the drop) from its feed points to its cells, and the chip keeps 1.5%
(18 mV) from its pads to the crossings over the block. The following table
gives the block's drop from the feed points above, measured by the sign-off
command on the final database of run release-13 with the power of the bench's
workload (33.36 mW).

====== ================== ==================== ===============
Rail   Drop (release-13)  Block share          Chip share
====== ================== ==================== ===============
VDD    0.08% (0.94 mV)    0.5% (6 mV)          1.5% (18 mV)
VSS    0.16% (1.89 mV)    0.5% (6 mV)          1.5% (18 mV)
====== ================== ==================== ===============

The sign-off command holds the block alone to the whole 2%, so the split is
held by these notes and the chip's own analysis.

7 Layers over the block
=======================

The chip may draw only TopMetal2 inside the die outline, and TopVia2 only at
the crossings of its supply straps with the block's supply pins of the same
net. The abstract obstructs Metal1 to TopMetal1 over the whole die, which
``make check_views`` checks, and ``scripts/check_layout.tcl`` checks that the
final database draws nothing of its own on TopVia2 or TopMetal2.

The kit's rule TM2.bR asks for 5 um between two TopMetal2 lines where one of
them is wider than 5 um and they run side by side for more than 50 um. Over
the block the chip's straps run east to west across the whole 1,145.76 um
width, so the rule binds every pair of neighbouring TopMetal2 lines there in
which one is a strap wider than 5 um. At the 60 um spacing of VDD and VSS
above, straps up to 55 um wide keep 5 um between them. A signal wire or fill
shape of the chip beside such a strap must keep 5 um from it, not the 2 um of
rule TM2.b. The block has no TopMetal2 shape, so the rule concerns the chip's
shapes alone.

Over banks 1 and 2 and the channels beside them, from x 10.08 to 794.56 um and
from y 2,422.98 to 3,122.28 um (run release-9), the TopMetal1 tracks between the
supply straps are reserved for the read data of banks 0 and 3. The block's
timing is extracted without any wire above them. The chip must draw only its
supply straps on TopMetal2 over that area, with no signal wire and no fill, to
avoid coupling that the block's budget does not contain. Release-13 carries
47 of bank 0's and 46 of bank 3's 64 read-data nets on TopMetal1 there, as
release-12 did (release-11: 43 and 45).

8 Test interface
================

The block has full scan in eight chains, stitched in the placement stage.
Chain 0 holds the flip-flops of ``clk_sample`` and chains 1 to 7 those of
``clk_core``, so no chain crosses between the clocks. Scan input
``scan_in[n]`` and output ``scan_out[n]`` belong to chain n, all on the north
edge. The following table gives the static inputs of the two modes.

=========== ============== ============ ===================================================
Mode        ``test_mode``  ``scan_en``  Clocks
=========== ============== ============ ===================================================
``func``    0              0            ``clk_core`` 115 MHz, ``clk_sample`` 30.72 MHz
``shift``   1              1            both pins at 25 MHz, driven independently
=========== ============== ============ ===================================================

In ``shift`` every clock gate is open and the reset pins reach the flip-flops
directly. The following table gives the chain lengths of the final netlist of
run release-13, traced and shifted by ``scripts/scan_shift.sh``.

============= ============== ================
Chain         Clock          Flip-flops
============= ============== ================
0             ``clk_sample`` 596
1 to 6        ``clk_core``   1,060 each
7             ``clk_core``   1,054
Total                        8,010
============= ============== ================

The longest chain needs 1,060 shift cycles, 42.40 us at 25 MHz, for one load.
The Liberty models are written in ``func``, where ``scan_en`` and
``test_mode`` are held at 0, so ``scan_in``, ``scan_en`` and ``test_mode``
have no arcs in them. Shift timing at the ports is given by ``ulfe_shift.sdc``
with a 10 ns budget on every port.

9 Hand-off views
================

9.1 Files
---------

``make views`` writes the views from the final database (``6_final.odb``
after ``flow/finish.tcl``) into ``views/`` of the build folder (``build/flow``
by default), and ``make gds``, on which it depends, writes ``6_final.gds``.
``make signoff`` builds them from a clean checkout. None is committed. The
following table lists them.

======================== ==============================================================
File                     Content
======================== ==============================================================
``6_final.gds``          full layout, the kit's cell and SRAM layouts included
``ulfe.lef``             abstract: size, signal pins on their edges, TopMetal1 supply
                         pins, Metal1 to TopMetal1 obstructed over the die
``ulfe_slow.lib``        timing model, mode ``func``, slow corner
``ulfe_typ.lib``         timing model, mode ``func``, typical corner
``ulfe_fast.lib``        timing model, mode ``func``, fast corner
``ulfe.v``               netlist without filler, decap, antenna diodes and tie cells,
                         which become constant assignments
``ulfe_physical.v``      netlist of every instance, with supply connections
``ulfe_slow.spef``       parasitics at the slow corner
``ulfe_typ.spef``        parasitics at the typical corner
``ulfe_fast.spef``       parasitics at the fast corner
``ulfe.sdc``             constraints of mode ``func``
``ulfe_shift.sdc``       constraints of mode ``shift``
======================== ==============================================================

9.2 Corners
-----------

Each timing model is written in an OpenROAD session with only its own corner
loaded, from the parasitics that the same session extracts with the kit's
OpenRCX pattern rules (``IHP_rcx_patterns.rules``), which are nominal. Slow
and fast scale every capacitance by 1.12 and 0.88. The following table gives
the conditions.

======== ================ ================== ===================== =============================
Corner   Cells            SRAM macros        Capacitance scale     Files
======== ================ ================== ===================== =============================
slow     1.08 V, 125 C    1.08 V, 125 C      1.12                  ``ulfe_slow.lib``, ``.spef``
typical  1.20 V, 25 C     1.20 V, 25 C       1.00                  ``ulfe_typ.lib``, ``.spef``
fast     1.32 V, -40 C    1.32 V, -55 C      0.88                  ``ulfe_fast.lib``, ``.spef``
======== ================ ================== ===================== =============================

The models are read as follows.

* Clocks are propagated, so every arc holds the clock insertion delay.
* The constraints are read without the ports' driving cells, which
  ``write_timing_model`` would add to every arc, and the model is written
  without the port delays, the output loads and the 5% derates. The chip adds
  its own drivers, loads and derates.
* Inputs have scalar setup and hold arcs against their clock. Each output has
  one clock to output table over the load, the latest arrival at its pin. The
  model gives each output pin a capacitance, which holds the block's own wire
  to the pin, and the table is read at the chip's load plus that capacitance,
  as OpenSTA does when it sums the pin capacitances on a net. Read at the
  chip's load alone, the table comes out up to 185 ps early at slow (run
  views-1).
* Because the model keeps only the latest arrival, hold at the chip from a
  block output is optimistic by the spread between the earliest and latest
  arrival. Every output comes from one register, and in runs release-10 and release-11 the
  two lie within 1 ps of each other at each corner.
* VDD and VSS appear as pins without timing.

``ulfe.sdc`` and ``ulfe_shift.sdc`` are the constraints of each mode as
OpenROAD reads them after the clock tree, written with the slow and fast
parasitics loaded. The reference registers of the port delays are resolved
and the clocks are propagated, so the chip reads them without any script of
the project.

``ulfe.v`` serves simulation and equivalence, and ``ulfe_physical.v`` a flat
timing run with the SPEF and LVS. In run views-1 OpenSTA linked
``ulfe_physical.v`` and annotated it from ``ulfe_typ.spef`` with 347 drivers
left without parasitics, 345 of them the clock tree's load cells. It warns
once for each supply connection, because the kit's cell Liberty has no supply
pins. Read with ``ulfe.v``, the SPEF names 3,572 antenna diode pins that the
netlist leaves out, and 92 drivers are only partly annotated.

9.3 Rebuilding
--------------

``make views`` runs ``flow/views.tcl`` in seven OpenROAD sessions: one per
corner for the parasitics and timing model, one per mode for the constraints,
one for the netlists and one for the abstract. It reruns when the script, the
constraints, the extraction rules or the corner settings change. In run
release-13, at 12 threads, ``make views`` took about 5 min after the GDS
(from the GDS log at 05:38:22 to the last view at 05:43:25 by the logs'
times), ``make gds`` about 37 s, and ``make check_views`` about 10 min for
its three corners, from the end of the clock check at 06:31:02 to the last
corner's log at 06:41:25 (run release-12: 5 min, 45 s and 16 min with a
trial beside it for its first hour; run release-11: 9 min, 1 min 10 s and
7 min).

9.4 Own check of the views
--------------------------

``make check_views`` holds the views to the final layout. At each corner, in a
session with only that corner loaded, ``scripts/check_views.tcl`` reads the
final database and the same SPEF and times every port of the block itself:
setup and hold from each input to the registers of its clock, the arrival at
each output from each clock edge, and the earliest and latest clock arrival
at the register clock pins. Like the models, it leaves out the port delays,
the drivers and the derates, and it reads the outputs at the constraints'
20 fF. ``scripts/check_views.py`` then compares every arc of each Liberty
model with these figures, and the pins of the abstract with those of the
final DEF by name, direction, edge, layer and position. It also checks the
conditions of each model, the abstract's size and obstructions, the instances
of both netlists against the DEF, the order of the SPEF capacitance over the
corners, the clocks of both SDC files and the GDS header. A missing file, an
arc or pin found on one side only, and an unparsed line fail it.

The following table gives the tolerances.

=========================== ===================================== ===========================
Arc                         Tolerance                             Reason
=========================== ===================================== ===========================
setup, hold                 5 ps                                  stored as found, rounding
clock tree path             5 ps                                  stored as found, rounding
clock to output             2% of the arc or 50 ps, the larger    table built from the
                                                                  output driver's own table
=========================== ===================================== ===========================

The following table gives the result of run release-13, with the largest
difference between model and layout for each kind of arc.

======== ============ ============ ============ ===================================
Corner   Setup (364)  Hold (362)   Clock tree   Clock to output (350)
                                   paths (8)
======== ============ ============ ============ ===================================
slow     below 0.1 ps below 0.1 ps below 0.1 ps +59.9 ps (``est_data[27]``, rise)
typical  below 0.1 ps below 0.1 ps below 0.1 ps +37.2 ps (``est_data[27]``, rise)
fast     below 0.1 ps below 0.1 ps below 0.1 ps +23.7 ps (``est_data[27]``, rise)
======== ============ ============ ============ ===================================

Every clock to output arc of the models is later than the layout's arrival,
by 23.7 to 59.9 ps at most, as in run release-12 (run release-11: 23.5 to
59.4 ps). The 372 pins of the abstract match the final DEF
(212 on the east edge and 66 on the west edge on Metal3, 92 on the north edge
on Metal2, VDD and VSS on TopMetal1). The conditions of the models, the
abstract's size and obstructions, the netlists, the parasitics, the
constraints and the GDS pass too, 29 items in all, and none failed.

``make check_views_broken`` must fail the check. It writes the fast model in
a session with both the slow and fast corners loaded and moves ``fft_valid``
5.04 um north in a copy of the abstract. On run release-13's views the check
failed 352 items: all 350 clock to output arcs of the fast model, off by up
to +3.093 ns (``pkt_out_data[19]``) because they carry the slow corner's
arrivals (runs release-11 and release-12: +3.096 ns at the same pin), the
model's conditions (1.08 V and 125 C), and the position of ``fft_valid``. The
setup, hold and clock tree arcs of that model matched the fast layout, so
only the output arcs and the conditions give such a model away.

10 Not signed off
=================

The block is not signed off. The sign-off command ended SIGNOFF OPEN on run
release-13 (``make signoff`` from a clean checkout of ff25e40, RTL facc9d2),
whose final database built the views: no group failed, and the following
items are open.

* Setup is met at every corner and mode, with +0.066 ns at slow in
  ``func`` (``cfg_aircraft[1]_reg`` to the enable of a scheduler clock
  gate), and hold with +0.050 ns at fast; no slew, capacitance or fanout
  pin is over its limit.
* The mutants bar of the verification (25 of 30 caught against 26) is
  missed; it concerns the benches, not the layout or the views.
* The clock tree meets the block specification's own budget at every
  corner in both modes, with little margin at slow (global skew 0.422 ns
  against 0.45, gate lead 0.973 ns against 1.0); the sign-off command's
  clock checks pass (clock slew 59.1 ps at typical, port skew 0.224 ns).
* Only mode ``func`` has a timing model. Shift timing at the ports rests on
  ``ulfe_shift.sdc``.
* Each timing session reports drivers without parasitics, the outputs of the
  clock tree's load cells (``clkload``), which drive no net.
* The check compares the models with the block's own timing in the same
  tool. It does not time the block at the chip level through the model.
