.. ============================================================================
.. spec.rst  Block specification of ulfe
.. ============================================================================

==================================
Spinebill-ULFE block specification
==================================

1 Design
========

Spinebill-ULFE (top module ``ulfe``) is the uplink front end of one sector
carrier in the air-to-ground base-station baseband. It keeps the last 2,048
samples of two receive antennas, cuts a 512-sample window out of them for every
tracked aircraft at that aircraft's predicted timing offset, removes the
aircraft's Doppler phase, frequency and frequency rate, and sends the window to
the FFT. The FFT returns the pilot bins. From these the block forms
least-squares channel estimates for the equalizer and two correlations that
drive a frequency loop and a timing loop for each aircraft. Configuration and
position reports arrive as packets.

The block sits between the digital front end on its west edge and the FFT and
equalizer on its east edge. Packets, clocks, resets and scan use the north
edge. The chip holds three copies of the block, one for each sector carrier,
and every copy is the same. The block is one flat level on IHP SG13G2, built
from the kit's standard cells and seven single-port SRAM macros. Its ports are
specified cycle by cycle in the Spinebill-ULFE interface specification, which
this document does not repeat.

The following table gives the main figures. Cell counts and areas are
estimates until trial synthesis reports.

=========================== ==================================================================
Figure                      Value
=========================== ==================================================================
Core clock                  115 MHz (8.695 ns)
Sample rate                 7.68 Msps, two antennas
Aircraft                    at most 6 active (12 with two lanes), identifiers 0 to 15
Symbol buffer               2,048 samples in four 512x64 banks
Macros                      7, 0.99 mm2
Cells                       62,832 with one lane, 72,407 with two (synthesis, run synth-2)
Core outline                3:1, 53% utilization at the floorplan
Track update                within 26 cycles of finished correlations
=========================== ==================================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Both enter on
the north edge. The following table gives their periods and setup uncertainty.

============== ======================================= ========== ========== ===========
Clock          Drives                                  ``func``   ``shift``  Setup unc.
============== ======================================= ========== ========== ===========
``clk_core``   all processing                          8.695 ns   40 ns      0.261 ns
``clk_sample`` capture register, ingress FIFO write    32.55 ns   40 ns      0.977 ns
============== ======================================= ========== ========== ===========

Setup uncertainty is 3% of each period, which is 1.2 ns in ``shift``. Hold
uncertainty is 50 ps. Timing is signed off at the slow corner (1.08 V, 125 C)
with maximum RC and at the kit's fast corner with minimum RC, with 5% OCV.

2.2 Resets
----------

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_sample_n``.
Each is asserted asynchronously and released through a two-stage reset
synchronizer (``reset_sync``) of its own domain. A reset of one domain reaches
the other only as data, through a two-stage synchronizer (``sync_2ff``), so no
flip-flop of a running domain is ever cleared asynchronously by the other
domain's reset. The ingress FIFO is the only logic that the two domains share.
Each side clears its own FIFO pointers synchronously while it sees the other
side's reset, and the core takes samples only while it sees neither. What each
reset clears at the ports is given in the interface specification, section 3.1.

The write pointer of the ingress FIFO has no asynchronous clear. On a sample
reset it is cleared synchronously at the third ``clk_sample`` edge of the
reset or later, since the ingress samples its own reset through two flip-flops
first. The core needs at most three ``clk_core`` cycles (26.1 ns) to see the
reset and stop taking samples, and the third edge comes at least two
``clk_sample`` periods (65.1 ns) after assertion. The core therefore never
samples the pointer while it jumps.

A reset must last until the other domain has seen it and emptied its side of
the FIFO. A synchronizer passes a change within three periods of its clock, one
until its first stage samples it and one for each stage. The following table
gives the two chains that a reset must cover.

============ ================================================== =====================
Reset        Step                                               Time after assertion
============ ================================================== =====================
core         sample side sees the core reset                    3 periods, 97.7 ns
core         write pointer cleared at the next edge             4 periods, 130.2 ns
sample       core sees the sample reset and stops arrivals      3 cycles, 26.1 ns
sample       write pointer cleared at the third edge            at least 65.1 ns
============ ================================================== =====================

The core chain is the longer one. The write pointer is zero 4 ``clk_sample``
periods (130.2 ns) after assertion, and the core's pointer synchronizer samples
it only from edge E+2 after the release (interface specification, section 3.1).
The minimum length is set at 8 ``clk_sample`` periods (260.4 ns) with both
clocks running, which is twice the longer chain. The same length holds for both
resets together. Samples presented during either reset are dropped, and a
sample reset ends symbol timing until the next flagged sample (``dfe_start``).

2.3 Modes
---------

The block has two modes. The following table gives the static inputs of each.

=========== ============== ============ ===============================================
Mode        ``test_mode``  ``scan_en``  Use
=========== ============== ============ ===============================================
``func``    0              0            normal operation
``shift``   1              1            scan shift at 25 MHz on both clock pins
=========== ============== ============ ===============================================

``test_mode`` forces every clock gate open and takes the reset pins straight to
the flip-flops, past the reset synchronizers. The design has full scan in eight
chains, stitched by the flow. Chain 0 holds the ``clk_sample`` flip-flops and
chains 1 to 7 the ``clk_core`` flip-flops. ``scan_out`` is tied low in the RTL
until the chains are stitched.

3 Data flow and units
=====================

Data flows from west to east. A sample is captured in ``clk_sample``, crosses
the ingress FIFO, and arrives in ``clk_core`` in the cycle in which it reaches
the FIFO head. It is then written to the symbol buffer. The scheduler counts
arrived samples, forms each symbol's batch of windows, and makes one buffer read
every second cycle (every cycle with two lanes). The lane rotates antenna 0 and
then antenna 1 of the read word with the same phase, and ``fft_output`` takes
the two halves as the 64-bit FFT word and holds the output FIFO. With two lanes,
lane 0 rotates antenna 0 and lane 1 antenna 1 in the same cycle.

Pilot bins enter on the east edge. The pilot estimator matches each group of
pilots to its window, writes the estimates to the estimate store, reads them
out on ``est_``, and hands every pilot to the correlator. The track unit turns
the correlations into loop updates and sends lane-state commands back to the
scheduler. ``packet_if`` parses requests, passes configuration and position
reports to the track unit, and sends replies and events.

The following table lists the units, one RTL module each, with their cell
estimates.

================================== ========================================================= ==========
Unit (instance)                    Function                                                  Cells
================================== ========================================================= ==========
``ingress``                        capture register, 8-word Gray-pointer FIFO, reset flags   1,000
``symbol_buffer``                  four banks, pending write, bank select, read register     1,200
``scheduler``                      sample count, start queue, batch sort, credits, stale     9,000
                                   checks, lane state of 16 aircraft, window loads
``derotator_lane`` (x ``LANES``)   recursion, sine and cosine table, complex multiply,       6,500 each
                                   rounding and saturation
``fft_output``                     word assembly, tags, FIFO of 10 words (6 with one lane)   1,300
``pilot_estimator``                window queue, descrambling, estimates, estimate stores,   2,500
                                   readout on ``est_``
``correlator``                     one complex multiply-accumulate for both correlations     2,500
``track_unit``                     two angle units, loops, operation sequencer, track        5,500
                                   store, offsets and active flags
``packet_if``                      parser, replies, events, configuration checks             2,500
wrappers, reset synchronizers      ``sram_512x64``, ``sram_256x64``, ``clock_gate``,         500
                                   ``sync_2ff``, ``reset_sync``
Total                                                                                        39,000
================================== ========================================================= ==========

The scheduler holds the lane state of every aircraft (interface specification,
section 6.1), 113 bits for each of 16 aircraft behind one clock gate each. These
1,808 flip-flops alone take 0.125 mm2 at scan size (68.9 um2 each). With the
two 16-way read multiplexers for the window load and the track query, and the
load arithmetic, the scheduler comes to about 9,000 cells. The block total of
about 39,000 cells is above the 32,000 first stated for the block, and the
difference is this lane state. Synthesis gave far more, 62,832 cells with one
lane (run synth-2), with the scheduler, correlator and pilot estimator each
several times their estimates.

Each window's load advances the aircraft's phase and frequency from the
previous window's first sample to this window's first sample, so the phase is
continuous in sample time. The load is computed in four pipelined cycles while
the previous window runs. After a skipped window none runs, and the next window
can request in the cycle after the skip cycle X (interface specification 5.4).
P and F enter the load register at the end of X+2, and the first word of that
window reaches its lane in X+3, so the load is in time with no cycle to spare.

Each lane steps phase by frequency and frequency by rate once a sample, in
32-bit two's complement that wraps and never saturates. A second-order
recursion left to overflow in two's complement equals its modulo-reduced ideal
(Chaotic Crypto System for Communication Security Based on Nonlinear Phenomenon
in Digital Filter, sections 2.2.3.1 and 3.1), so the RTL and the reference model
agree bit for bit. The recursion is the only one-cycle loop of the lane, about
3 ns at the slow corner (estimate). It is reloaded for the next aircraft without
a bubble, and the phase leaves it through a register before the table and the
multipliers. A full-scale sample rotated by 45 degrees grows by the square root
of two, so the rotated I and Q saturate to 16 bits after rounding.

The lane count is the parameter ``LANES`` of ``ulfe``, 1 or 2, and 1 by
default, the value that comes nearest the planned cell count (run synth-2).
With two lanes, lane 0 rotates antenna 0 and lane 1 antenna 1 of each
read word in lockstep, and the scheduler can read a word every cycle.

With one lane the scheduler never reads in the cycle after a read, so a window
takes a word every second cycle. The lane rotates antenna 0 of the word in the
cycle after the read register is loaded, as lane 0 does, and keeps antenna 1 in
a 32-bit register for the next cycle. The recursion steps once for each word,
in the antenna 0 cycle, and the table stage holds its sine and cosine through
the antenna 1 cycle, so both antennas turn by the same phase and the recursion
loop is the same one as with two lanes. The two rotated halves are shifted into
the lane's 64-bit output register, and the word reaches the output FIFO one
cycle later than with two lanes. Six aircraft fill the same 6,144 cycles, so at
most six can be active. The output FIFO and its credits are cut to 6 words
(section 5.3).

The FFT word and the ``fft_`` port are the same for both values, and the
interface specification, section 1, lists every difference at the ports. The
testbench runs at the default value, because it may not override the
parameters of the design.

4 Memories
==========

The block has seven single-port macros. The following table lists them. The
kit macro inside each wrapper instance is named ``u_macro``.

========================================= ==================================== ===================================
Instance                                  Macro                                Use
========================================= ==================================== ===================================
``u_symbol_buffer/sym_bank0`` to ``3``    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  symbol buffer, 512 samples each
``u_pilot_estimator/est_store0``, ``1``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  channel estimates by symbol parity
``u_track_unit/track_store``              ``RM_IHPSG13_1P_256x64_c2_bm_bist``  track state, 16 words per aircraft
========================================= ==================================== ===================================

The 512x64 macro is 784.48 by 191.34 um and the 256x64 macro 784.48 by
118.78 um, 0.99 mm2 together. Each wrapper ties the BIST inputs inactive,
``A_DLY`` high and the bit mask to full words. Read data is valid in the cycle
after the access and is not registered in the wrapper. No instance of the
withdrawn ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` is used.

4.1 Symbol buffer
-----------------

Sample j is held in bank j[1:0] at row j[10:2]. A window reads consecutive
samples, so its reads visit the four banks in turn. The buffer keeps the one
cycle read of the single macro that it replaces. The request register presents
the address in request cycle c, and the one-hot bank select is registered at
the end of c. The banks are read at the edge that ends c, their four outputs are
multiplexed in c+1, and the word is registered at the end of c+1.

An arrived sample waits in one pending write register and is written in the
first cycle after its arrival in which no read holds its bank. Within a window a
read holds a given bank one cycle in eight (one in four with two lanes). With
two lanes, two reads can fall on one bank at a window boundary, so a write
waits at most two cycles. With one lane reads are two cycles apart, and a write
waits at most one cycle. The ports never show the
collision (interface specification, section 5.5).

4.2 Estimate stores
-------------------

The estimates of symbol number n go to ``est_store0`` when n is even and to
``est_store1`` when n is odd. One store takes the current symbol while the other
still holds the previous one for the inter-pilot correlation and the readout.
Pilot i of aircraft a is word a*32 + i, with antenna 0 in bits 31:0 and antenna
1 in bits 63:32. Sixteen aircraft of 32 pilots fill the 512 words.

4.3 Track store
---------------

Aircraft a owns words a*16 to a*16 + 15. The following table gives the layout.

====== ===============================================================
Word   Contents
====== ===============================================================
w0     ``f_integ`` (bits 31:0), ``f_corr`` (bits 63:32)
w1     ``t_integ`` (bits 31:0), ``t_corr`` (bits 63:32)
w2     ``offset_pred`` (15:0), ``kp_f`` (19:16), ``ki_f`` (23:20),
       ``kp_t`` (27:24), ``ki_t`` (31:28), angle of Ct (47:32), angle of
       Cf (63:48)
w3-w15 unused
====== ===============================================================

A flip-flop for each aircraft marks that its track state has been written since
reset, and ``prev_valid`` marks its previous estimates. No unit uses a stored
word that has not been written, so the gate-level runs may start from random
memory contents.

5 Derived sizes and margins
===========================

5.1 Symbol timing
-----------------

A symbol of 548 samples at 7.68 Msps lasts 71.35 us, which is 8,205
``clk_core`` cycles at 115 MHz (14.97 cycles per sample). Twelve windows of 512
requests take 6,144 cycles back to back, 75% of the symbol. The first to last
FFT word of a symbol is therefore 6,144 cycles against the limit of 6,150. With
one lane, six windows of 512 requests, one every second cycle, give 6,143
cycles, counted the same way. A batch needs 24 cycles to sort and load before
its first request, and it waits for its last sample, which both fall outside
that figure.

5.2 Offset range and start rule
-------------------------------

A batch makes its first request only when every sample of all its windows has
arrived, and its windows then run back to back in ascending order of offset. A
window's first sample must still be in the 2,048-sample buffer when it is read.

At the first request the newest sample is S + o_max + 511, so sample S is
o_max + 512 samples old. Window k starts 512k cycles later, while 512k / 14.97
more samples arrive. The oldest read is the first sample of the last window
that still has offset 0. That is window 10, because some window must carry
o_max and it sorts last. Its first read comes at an age of o_max + 512 + 342,
which stays below 2,048 for o_max up to 1,193. The 10-bit offset field limits
o_max to 1,023.

The worst case has offsets of 0 for eleven aircraft and 1,023 for one. The
first request comes when W - S reaches 1,535. Window 10 reads sample S about
5,120 cycles later, when about 342 more samples have arrived, at an age of about
1,877. The margin to 2,048 is 171 sample times. Because ``fft_ready`` low stops
the requests while samples keep arriving, it can stay low for about 2,550 cycles
(22 us) in total before that read without a stale word. Past that the stale rule
cuts or skips the window (interface specification, section 5.4).

A batch occupies at most 6,169 cycles (412 sample times) with either lane
count, which is less than a symbol, so a late batch never delays the start of
the next beyond its own readiness. Every batch therefore starts at an age of at
most 1,535 for its sample S.

With one lane, window k starts 1,024k cycles after the first request, and the
last window with offset 0 is window 4. Its first read comes 4,096 cycles later,
at an age of o_max + 512 + 274, which stays below 2,048 for o_max up to 1,261.
In the worst case that age is about 1,809, a margin of 239 sample times, so
``fft_ready`` can stay low for about 3,580 cycles (31 us) before a stale word.

5.3 Output FIFOs
----------------

A word requested in cycle c enters the ``fft_`` FIFO at the end of c+5, a
latency of 6 cycles. It is shown and taken in c+6, its credit returns in c+7,
and a request in c+8 can use it. One request a cycle therefore needs 8 credits.
The FIFO is built with 10, so two words are spare.

With one lane the word enters the FIFO at the end of c+6, is shown and taken in
c+7, and its credit serves a request in c+9. Requests every second cycle, at c,
c+2, c+4, c+6 and c+8, therefore need 5 credits. The FIFO is built with 6
words, so one word is spare, which covers the same two cycles as the two spare
words of the two-lane build.

On ``est_`` a word requested in cycle c enters the FIFO at the end of c+1, is
taken in c+2, and its credit serves a request in c+4. The 4-word FIFO keeps one
word a cycle with no spare.

5.4 Queues
----------

The ingress FIFO holds 8 words. At most one sample is written every four
``clk_sample`` cycles, and a sample waits only for the pointer crossing, so no
more than two are in flight.

The start queue holds 4 symbol starts. A batch starts at most 1,535 samples
after its symbol start and ends 412 sample times later, so at most three later
starts wait behind it.

The window queue holds 16 windows whose pilots have not begun. Windows enter
every 512 cycles, so the queue is enough for an FFT that begins a window's
pilots within 8,192 cycles of the window's last word. With one lane they enter
every 1,024 cycles, and the bound doubles.

Readout jobs wait for ``est_`` in order. A job of symbol n is dropped when the
aircraft's pilots of symbol n+2 begin, so at most 24 jobs, two symbols of 12
aircraft (12 jobs with one lane), are queued or running.

5.5 Pilots and correlations
---------------------------

Each window returns 32 pilots, on every 16th bin of the 512-bin FFT. A group
needs 64 products for the inter-pilot correlation Ct and 62 for the
adjacent-subcarrier correlation Cf, four for each pilot. Pilots are at least
four cycles apart, so the one shared multiply-accumulate, taking one product a
cycle, keeps pace.

5.6 Track latency
-----------------

The following table gives the timing of one track update, counted from the
cycle p_last of the group's last pilot.

================================================== ==========
Event                                              Cycle
================================================== ==========
correlations finished                              end of p_last+9
angles of Ct and Cf ready                          p_last+22
track update arrives at the operation sequencer    p_last+23
track state written in the sixth cycle             p_last+28
================================================== ==========

An update alone writes the track state 19 cycles after the correlations are
finished. Operations take six cycles and run one at a time. A packet operation
needs the reply of the previous one before the next request is taken, and the
last pilots of two groups are at least 128 cycles apart, so at most one packet
operation can be ahead of an update. One that arrived in p_last+22 delays the update to
p_last+28 to p_last+33, which gives 24 cycles of the 26 allowed. An update and
a packet operation that arrive in the same cycle take the update first
(interface specification, section 8.4).

6 Timing budgets
================

6.1 Bank read path
------------------

The bank read is the critical path of the block. The following table gives its
budget at the slow corner, from the macro's Liberty view.

=================================================== ========
Item                                                ns
=================================================== ========
period at 115 MHz                                   8.695
setup uncertainty                                   0.261
SRAM clock to ``A_DOUT`` at 0.19 ns slew and 45 fF  6.57
5% late derate on the SRAM                          0.33
one-hot mux (a22oi and nand2) and scan flop setup   0.7
left for wire, clock skew and clock-path OCV        0.83
=================================================== ========

The farthest bank's data crosses one macro, about 190 um, on TopMetal1. A
detour through the east column loads ``A_DOUT`` with about 0.3 pF against the
macro's 64 fF limit (run release-1), and the global router takes only bits 0
to 31 of banks 0 and 3 straight across (release-2's guides). Each read data
pin of banks 0 and 3 therefore drives one ``sg13g2_buf_4`` fixed in the row
of its channel, across from the pin, and the buffer drives the mux band,
where the cells that read the data sit at the band's edge facing their bank.
The pin then sees the buffer's input and about 15 um of wire, however the
rest is routed. The read data nets keep no other buffer, and the global
router has no Metal5 over the banks (7.3).

The macros need about 1.0 ns of hold on ``A_DIN`` and up to 1.4 ns on
``A_ADDR`` at the slow corner. Delay cells for about 530 macro inputs would land
across a macro from the pins of banks 0 and 3, so the banks are clocked about
1.5 ns ahead of the registers instead (8.1). The lead also adds to the read
path's margin above, and the address and write paths, which had over 3.4 ns to
spare at placement, give it up. Placed timing at the slow corner, with scan
flip-flops, clock gates, OCV and uncertainty, must come within 5% of the period
before the RTL is frozen.

6.2 Port budgets
----------------

The ready input of each valid/ready interface carries that interface's budget.
Every input is driven by ``sg13g2_buf_2`` and every output drives 20 fF, and
every output comes from a register. The following table gives the budgets in
``func`` and the time left inside the block after uncertainty.

========================= ============== =========== =========== ==============
Interface                 Clock          Input       Output      Left inside
========================= ============== =========== =========== ==============
``dfe_``                  ``clk_sample`` 13.0 ns                 18.57 ns
``fft_``                  ``clk_core``   3.5 ns      3.5 ns      4.93 ns
``pilot_``                ``clk_core``   3.5 ns                  4.93 ns
``est_``                  ``clk_core``   4.3 ns      4.3 ns      4.13 ns
``pkt_``                  ``clk_core``   4.8 ns      4.8 ns      3.63 ns
``scan_``, ``test_mode``  both, shift    10 ns       10 ns       28.8 ns
========================= ============== =========== =========== ==============

The minimum input delay is zero and counts from the mean clock arrival at the
registers, as the maximum does. An input therefore meets hold at its port
register when its path is longer than the register's clock arrival less that
mean, plus the register's hold time and the 50 ps hold uncertainty. The east
port registers sit in the east column, close to their pins and near the mean
arrival of the tree.

7 Floorplan
===========

7.1 Outline and utilization
---------------------------

The core is a 3:1 rectangle with its long edges west and east. Cells and macros
fill 53% of it at the floorplan, with the synthesized cells counted with
flip-flops at scan size. The first estimate of 0.63 mm2 of such cells and
0.99 mm2 of macros gives a core of about 1,010 by 3,030 um. The lane state of
section 3 adds about 0.19 mm2 (estimate), which brings the cells to about
0.82 mm2 and the core to about 1,070 by 3,200 um. The clock tree and repair add
15 to 20% later. Trial synthesis of the full RTL (run place-1) gave 1.12 mm2 of
cells at scan size, and the floorplan script sized the core to 1,152.5 by
3,458.7 um, 52.96% at the floorplan. With one lane (run place-3) the cells
take 1.02 mm2 at scan size, and the core is 1,125.6 by 3,379.3 um, 52.96% at
the floorplan. The outline joins the limits at RTL freeze, as a die of
1,145.76 by 3,402.00 um, and the floorplan script keeps that die once it is
frozen. The re-timed RTL has 1.03 mm2 of cells at scan size, 53.2% of the same
core (the project's floorplan check allows 0.5% around 53%).

7.2 Macro column and bands
--------------------------

The macros form one column flush with the west side of the core, since each is
784.48 um wide and can't be turned. A column of cells, about 200 um wide at the
first estimate, runs along the east side for the whole height and holds the
east port logic. The following table gives the bands from north to south.

==================== ================================================================== ===================
Band                 Contents                                                               Macros
==================== ================================================================== ===================
North                ``packet_if``, configuration registers
Symbol buffer stack  ``sym_bank0`` (R0, pins down), channel A, ``sym_bank1`` (R0, pins      four banks
                     down), mux band with ``ingress``, write scheduling, bank mux and
                     read register, ``sym_bank2`` (MX, pins up), channel B,
                     ``sym_bank3`` (MX, pins up)
Lane band            ``scheduler``, the lanes, ``fft_output`` by the ``fft_`` pins 
Track band           ``track_unit``, ``track_store`` (MX, pins up)                          track store
Estimator band       ``est_store0`` (R0, pins down), ``pilot_estimator`` and                two estimate
                     ``correlator`` by the ``pilot_`` and ``est_`` pins, ``est_store1``     stores
                     (MX, pins up)
==================== ================================================================== ===================

The macro pins lie on one long edge on Metal2. Banks 1 and 2 face the mux band,
and banks 0 and 3 face the channels beside it. Each data bit sits at the same x
in all four banks, so the mux for a bit is placed under its pins.

7.3 Routing over the stack
--------------------------

Over every macro Metal1 to Metal4 are blocked and Metal5 runs east and west, so
a north-south net can cross a macro only on TopMetal1. With 1.64 um width and
spacing, the flow's TopMetal1 tracks follow the layer's 3.28 um pitch, and 239
of them cross a bank. The supply straps (3.2 um, one every fourth gap between
data bits, VDD and VSS in turn) and their spacing leave 195 free; with a strap
in every second gap only 153 were free (a count on the power grids of runs
route-11 and route-6). The tracks over banks 1 and 2 are reserved for the ``A_DOUT`` of
banks 0 and 3, 64 nets each, and the supply straps are placed around them.
The cells that drive the banks' inputs are kept in the mux band (7.2), so the
address and write nets of banks 0 and 3 cross bank 1 or bank 2 the same way.
Each macro's tied inputs have tie cells of their own beside it, at the east end
of the channel for banks 0 and 3. The channels between banks 0 and 1 and
between banks 2 and 3 stay blocked for cells except under the read buffers
of 6.1. The global router gets no Metal5 over the four
banks, so that no net runs east over a bank between the macro straps.

Every other north-south net past the stack runs in the east column. Counted
from the unit ports, about 460 nets join the north band to the units south of the stack (operation words,
offsets, lane-state queries and events). Past bank 2 they are joined by the
read data to the lanes, the read and write requests and the arrival flags,
about 560 in all (estimate). A 200 um column holds about 950
vertical tracks on Metal2 and Metal4 at the flow's 0.42 um pitch, so the cells
beside the stack are kept sparse. The wider core of section 7.1 gives the column
about 285 um.

7.4 Pins
--------

The following table gives the signal pins by edge.

====== ============================================================== ======
Edge   Ports                                                          Pins
====== ============================================================== ======
North  clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``,        92
       ``scan_out``, ``pkt_in_``, ``pkt_out_``
West   ``dfe_data``, ``dfe_valid``, ``dfe_start``, beside the mux     66
       band
East   ``fft_`` (71) by the lane band, ``pilot_`` (70) and ``est_``    212
       (71) by the estimator band
====== ============================================================== ======

Every north pin lies above the east column, the clocks and resets at its west
end where the clock trunks start. A pin above the macro column would draw its
net across banks 0 and 1 on the TopMetal1 tracks that the outer banks' read
data needs.

7.5 Routing layers and power grid
---------------------------------

The block routes on Metal1 to TopMetal1 and draws nothing on TopMetal2, which
belongs to the chip. The standard-cell rows are fed by Metal1 rails. The supply
pins of the block are TopMetal1 straps that run north to south over the cells
and the macros, placed around the reserved tracks over banks 1 and 2. Metal5
straps cross each macro east to west to join its Metal4 supply pins and rise to
the TopMetal1 straps. The chip feeds the block where its TopMetal2 straps cross
these pins. The static drop on each rail must stay within 2% of the supply
(about 22 mV at 1.08 V), measured from the block's supply pins, and the drop in
the chip's grid is the chip's share.

8 Clock tree
============

8.1 Structure
-------------

``clk_core`` enters on the north edge above the east column. A trunk of
``sg13g2_buf_16``, one about every 350 um, carries it down the column to the
mean height of its sinks, about y 1,650 um, near the middle of the core. There
the kit's tree builder starts one balanced tree over every register, clock gate
and the three stores, with leaf clusters of at most eight sinks within 50 um,
the fanout that Liberty allows, and a buffer at least every 100 um. Because the
trunk ends at mid-height, the branches to the north band and to the estimator
band are about equally long. A register that the tree builder leaves on one of
its branch nets gets a leaf buffer of its own beside it, so that it sees the
slew and the single buffer stage of its neighbours.

West of the east column the bank stack leaves rows only in the mux band. The
tree builder clustered the band's sinks with sinks south of the stack, and its
branch buffers landed at the stack's south edge, up to 1.1 mm from their leaves
(run release-1, where those leaves were clocked 0.53 ns after the mean and a
tree pin saw 0.627 ns of slew). The band's sinks therefore hang on a tap of
their own: an ``sg13g2_buf_16`` in the east column at the band's height, fed
from the trunk buffer nearest it, whose net the tree builder buffers as a tree
of its own and balances against the main tree. A chain of trunk buffers in
front of the tap makes up any lag that remains. The tree builder balances the
tap against the trunk below it with a chain of ``delaybuf_`` cells in front of
the tap (20 in release-10), and a tap that ends up later than the main tree's
mean loses as many of them as its lag covers (trial t22: 2, 0.099 ns each).

Once the trees are built, each leaf buffer and then each clock gate whose
registers' mean arrival lies more than 0.20 ns from the mean of all
``clk_core`` registers is fed from another net of the same branch within
250 um whose arrival brings it nearest the mean, or, if early with no such
net, gets ``sg13g2_buf_4`` stages in front. Buffers in front of a leaf below a
clock gate add to the gate's lead (8.2), so they stop where the leaf's latest
register would come more than 0.85 ns after the gate's clock pin, the limit
less what routing moves an arrival; the gate is then delayed as a whole if its
registers are still early.

The global routes move the leaves again: the correlator's registers came
about 0.28 ns before the mean at global route in release-10, while the tree
stage had them within 0.20 ns. After
the first global route, each clock gate and then each leaf buffer whose
registers' mean is more than 0.15 ns before the mean gets the fewest
``sg13g2_buf_4`` stages in front that bring it inside, each edit routed again.
Nothing is moved there, since a moved unit loads the net it joins and made the
latest registers later still (trial t21); a leaf that feeds other leaves is
left, and a leaf below a gate keeps the gate's latest register within 0.95 ns
of the gate's clock pin. On release-11's placement this brought the spread at
global route from 0.468 to 0.384 ns (trial t27).

The port budgets count from the mean arrival with the late derate, while a
register that captures from a port is clocked with the early one, so each input
path gives up about 10% of the insertion delay (0.39 ns at slow in run
release-1, where ``pkt_in_data[31]`` to the packet word counter missed by
0.195 ns). A register at the end of an input path with less than 0.30 ns of
slack after the tree, whose own paths have the offset and 0.30 ns to spare, is
clocked up to 0.30 ns later through ``sg13g2_buf_4`` stages of its own
(``clkskew_`` cells), never more than 0.30 ns after the mean, and, below a
clock gate, never more than 0.85 ns after the gate's clock pin, since the gate
lead counts those registers (two such stages took the lead of ``_108103_`` to
1.046 ns in release-10). The offset is
taken from paths that start at those registers, which the setup slack at their
outputs shows before the buffers go in, and repaired with everything else.

The clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``, one for
each field of each aircraft's lane state among them, and ``test_mode`` holds
them open. Before the tree is built, each gate moves to the centre of its
registers. Registers of one gate that spread over more than 400 um are split in
halves across their longer side until each group fits, and each group beyond
the first gets a copy of the gate on the same clock, enable and test enable.
Groups of 120 um would keep the gates closer to their registers, but the 1,103
copies stretched the enable nets and cost those paths 2.2 ns (run cts-3).

The four banks are clocked from a branch of their own, ahead of the registers.
The banks need about 1.0 ns of hold on ``A_DIN`` and 1.4 ns on ``A_ADDR`` at
the slow corner (6.1), and the delay cells for it would land across a macro from
the pins of banks 0 and 3, which face channels without rows. The branch starts
at the trunk's end with five ``sg13g2_buf_16`` in a row (about 0.7 ns at
slow), climbs the east column with a trunk buffer every 400 um, and ends in one
``sg13g2_buf_8`` beside each bank's clock pin, at the east end of its channel
for banks 0 and 3. With eight buffers in the row the banks led the registers
by 0.71 to 1.05 ns (run cts-4), and hold repair still delayed their inputs, so
five are used for a lead of about 1.1 to 1.5 ns at slow. The lead covers most
of the input hold and adds to the read path's margin. Their address
and write paths keep over 3.4 ns of setup slack at placement (run place-3), so
they can give up the lead. The three stores stay on the register tree, since the
track store's memory enable has only 0.36 ns to spare.

``clk_sample`` reaches only the ingress in the mux band, through a trunk of its
own down the east column to the band. It clocks the capture register, the FIFO
storage and write pointer, the synchronizers of the sample side and its reset
synchronizer. The tree is the same in both modes, and in ``shift`` both clock
pins run at 25 MHz.

8.2 Budget
----------

The following table gives the budget of the clock distribution. Delays are late
arrivals of the rising clock edge with the constraints' 5% derates, counted from
the clock pin, and skew is taken between any two register or macro clock pins
of one clock, the banks of the advanced branch and the input registers behind
``clkskew_`` buffers (8.1) apart. The gate lead is the
latest arrival among the registers that a clock gate drives less the arrival at
the gate's clock pin, and the bank lead is the mean register arrival less the
arrival at a bank's clock pin.

================ ============== ======= ============== ===========================================
Figure           Clock          Corner  Limit          Source
================ ============== ======= ============== ===========================================
Insertion delay  ``clk_core``   slow    4.0 ns         clock-path OCV on the bank read path (6.1)
Insertion delay  ``clk_sample`` slow    5.0 ns         OCV on the ``dfe_`` inputs (6.2)
Global skew      each           slow    0.45 ns        bank read path (6.1), hold repair
Gate lead        each           slow    1.0 ns         enable paths at placement
Bank lead        ``clk_core``   slow    0.6 to 2.2 ns  bank input hold, bank address setup
Input offset     ``clk_core``   slow    -0.1 to 0.45   input paths, port skew limit of 0.5 ns
Clock slew       each           typ     150 ps         sign-off command, at every tree pin
Clock slew       each           slow    230 ps         typical limit at slow drive strength
Clock slew       each           fast    150 ps         typical limit
================ ============== ======= ============== ===========================================

The bank read path keeps 0.83 ns for wire, clock skew and clock-path OCV
(6.1), and the bank lead adds to it. The 5% late and early derates take 10% of
the clock path that a bank and the read register do not share. Below the
trunk, which both share, that is at most 2.8 ns of a 4.0 ns insertion delay, or
0.28 ns. A tree of 7,400 sinks over a core of 1,126 by 3,379 um, with the
trunk's end at mid-height and a buffer every 100 um, reaches its registers
after 3.3 to 3.7 ns at slow with placement parasitics (run cts-4), so 4.0 ns
leaves room for the routed wires.

The ``clk_sample`` route is about 1,900 um, to the west end of the mux band.
The crossings are bounded without clock latency, and the ``dfe_`` inputs, its
tightest paths, keep 18.57 ns inside the block, of which 5.0 ns of insertion
delay takes at most 0.5 ns as OCV.

Skew between registers is repaired where a path needs it. With 0.45 ns of skew,
a hold repair between two registers needs at most 0.55 ns, counting the 50 ps
hold uncertainty and the flow's 50 ps hold margin, and the read path keeps
0.10 ns with no lead at all. Every port register then lies within 0.45 ns of
the mean arrival that the port budgets count from, inside the sign-off
command's port skew limits.

A register that launches an enable is clocked near the mean arrival, so a gate
that is ahead of its registers takes that lead from the enable path. A gate at
the centre of its registers leads them by its own delay and one or two levels
of its subtree, 0.6 to 0.9 ns at slow (run cts-4). Enable paths with less
placed slack than that are left to the setup repair after the tree.

The input offset is the arrival at an input register behind ``clkskew_``
buffers less the mean register arrival. The buffers aim at up to 0.30 ns after
the mean, and routing moves arrivals by up to about 0.15 ns, so the limit is
0.45 ns, inside the sign-off command's port skew limit of 0.5 ns with macros.

The bank lead must at least cover what the banks' inputs need beyond the delay
of their own drivers, and must leave their address and write paths, which had
over 3.2 ns of setup slack after the tree (run cts-4), at least 1.0 ns. The
branch of section 8.1 gave 0.71 to 1.05 ns (run cts-4), and hold repair adds
delay cells on the inputs that remain short.

The sign-off command holds clock slew to 150 ps at typical, and the same limit
applies here at every pin of the tree (buffers, gates, register and macro clock
pins). The kit's clock buffers have 1.54 times their typical output transition
at slow for the same load (``sg13g2_buf_4`` to ``sg13g2_buf_16``, 0.1 to
0.3 pF), so a tree that meets 150 ps at typical has about 230 ps at slow. The
constraints set no clock-path limit (``set_max_transition -clock_path``). One
set later binds at every corner where it is tighter.

8.3 Measurement
---------------

The project's clock check (``make check_clocks``) reads the final database with
the SPEF of the hand-off views, one corner in each OpenROAD session, in both
modes. It walks each clock from its pin through buffers, inverters and clock
gates to every register and macro clock pin. Insertion delay, skew and gate lead
are judged at slow and reported at typical and fast. Slew is judged at every
corner. A missing database, SPEF or clock, a tree net missing from the SPEF, or
a clock without buffers or sinks fails the check.

9 Verification and sign-off
===========================

9.1 Reference model and testbench
---------------------------------

The reference model (``model/ulfe_model.sv``) is a cycle-exact SystemVerilog
model of the interface specification, with one 2,048-word sample buffer and no
banks. The self-checking testbench (``tb/ulfe_tb.sv``) drives the ports, runs the
model beside the RTL, and compares every output in every cycle. It is written
from the two specifications and never from the RTL. The following table lists
its stages. Sign-off takes at most twelve runs, so ``epoch_wrap``,
``after_skip``, ``half_turn`` and ``pending_command`` follow ``reconfig``,
``backpressure``, ``saturation`` and ``packets`` in their runs, each after a
reset of both domains and with a seed of its own (``+then``, ``+then_seed``).
The runs together stay under 40 seconds.

=================== ===========================================================================
Stage               Covers
=================== ===========================================================================
``workload``        6 aircraft (12 with two lanes) over the whole offset range, five (eleven)
                    at 0 and one at 1,023, with ``fft_ready`` and ``est_ready`` high. Prints
                    ``FIGURE symbol_cycles`` and ``FIGURE track_latency_cycles`` and gives the
                    activity for power.
``collision``       ingress writes that meet a read on every bank, a write that waits at a
                    window boundary, and no read in two consecutive cycles with one lane
                    (two reads on one bank at a boundary with two lanes)
``reset_core``      ``rst_core_n`` alone at the minimum length, mid-traffic, mid-packet and in
                    each cycle of a pointer transfer, with a packet word in the first cycle
                    after release
``reset_sample``    ``rst_sample_n`` alone at the minimum length, mid-window and in each phase of
                    a transfer, the cut word, ``SAMPLE_GAP`` and the restart at a flagged sample
``reset_both``      both resets together at the minimum length from a random start state, and
                    resets that overlap
``reconfig``        reset and reconfiguration mid-run, an aircraft added mid-run, the skipped
                    first correlation and the loads after a configuration
``saturation``      samples beyond the inscribed circle in every phase octant
``backpressure``    ``fft_ready`` low past the overwrite limit, cut words, skipped windows and
                    their events
``after_skip``      five aircraft at offset 0 and one at 1,023, with ``fft_ready`` held until
                    one or two windows are skipped, once after a cut window, and the window at
                    1,023 requests in the slot after the skip
``epoch_wrap``      three, four and five configures of one aircraft between a window's load and
                    its last pilot, before the group and inside a group with Ct enabled, and the
                    track state that follows
``half_turn``       Ct and Cf with a negative real part and an imaginary part of zero at full
                    loop gains, the angle 0x7ffd that follows, checked through ``freq_ref`` and
                    the offset
``pending_command`` a lane command that waits for two loads of its aircraft, with a track
                    update that arrives in the cycle in which it falls due, and one that
                    must wait and arrives a cycle earlier, checked through ``phase_ref``,
                    ``freq_ref`` and ``rate``
``est_stall``       ``est_ready`` low across two pilot symbols, readout cut and ``READOUT_CUT``
``packets``         truncated, overlong, unknown and bad-length requests, ``TOO_MANY``, reply and
                    event order
``pilots``          groups with a wrong aircraft, a wrong count or a cut window, window queue
                    overflow, offset moves and symbol adjacency
``random``          random traffic, ready patterns and reset times
=================== ===========================================================================

9.2 Sign-off
------------

Sign-off is the installed ``signoff`` command, configured in
``signoff/ulfe.toml``, which includes the locked ``signoff/ulfe.limits.toml``.
The project writes no copy, wrapper or test of its checks. The following table
gives its groups.

============ ==================================================================
Group        Checks
============ ==================================================================
project      lock, rebuilt, levels, goals, faults, record
function     design, bench, coverage, mutants, gatesim
logic        size, equiv, rtl, structure, crossings, frozen
layout       placement, macros, grid, routing, antenna, power, ir
decks        drc, lvs
timing       corners, parasitics, slack, clocks, electrical, sdc, constrained,
             exceptions
============ ==================================================================

The goals hold ``bench_symbol_cycles`` to 6,150 and
``bench_track_latency_cycles`` to 26, both from the ``workload`` run. An
assertion in the track unit also checks every update against the 26 cycles.

9.3 Project scripts
-------------------

The project's own scripts cover what the command does not measure:

* a scan shift simulation through all eight chains
* a short four-state simulation (Icarus) in which no control output is unknown
  after reset
* the floorplan and scan targets on the placed database (utilization, outline,
  keep-outs, pin sides, macro orientation, chains and routing layers)
* the absence of TopMetal2 shapes, which also settles the kit's TM2.bR spacing
  for the block, and of the withdrawn macro
* the clock budget of section 8.2, with the slew at every tree pin

The block is one flat level, so no flat timing across a hierarchy is needed. A
target that is not met yet stands in ``signoff/pending`` with its figure.

9.4 Continuous integration
--------------------------

CI runs ``signoff run --only lock,design,bench`` on every landing, with mutants
once the testbench passes and coverage from RTL freeze on. It also runs the flow
through global placement, which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply, then
``signoff run --early`` on the placed design and the floorplan and scan script.
``make signoff`` rebuilds the block from a clean checkout to GDS outside CI and
runs the command and the project's scripts.
