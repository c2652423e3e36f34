.. ============================================================================
.. design_review.rst  Failing cases against the design and their fixes
.. ============================================================================

=============================
Spinebill-ULFE design review
=============================

1 Cases
=======

Each case below was worked through the design step by step and fails as stated.
The following table gives each case with its severity, the fix or the reason
for none, and the testbench run or flow run that covers it. Section numbers
refer to the interface specification unless the block specification is named.


.. list-table::
   :header-rows: 1
   :widths: 46 8 30 16

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - **Wires over the inner banks.** About 217 north-south nets had to
       cross bank 2 on TopMetal1, which holds about 150 tracks after the
       supply straps. A detour would load ``A_DOUT`` with about 0.3 pF
       against the macro's 64 fF limit.
     - high
     - TopMetal1 over banks 1 and 2 carries only the ``A_DOUT`` of banks 0
       and 3, with the supply straps placed around it. Every other net past
       the stack runs in the east column (block specification 7.3).
     - floorplan and global route (layer of every ``A_DOUT`` net),
       placement timing of the bank read path
   * - **FIFO after a reset of one domain.** With both FIFO pointers at 6, a
       sample reset returned the write pointer to 0 and the core computed 10
       stale words to read. A core reset alone re-read 6 used words.
     - high
     - Either reset empties both FIFO sides and both pointer synchronizers,
       and the core reads only while it sees neither reset. A sample reset
       ends symbol timing and raises ``SAMPLE_GAP``. Minimum length
       8 ``clk_sample`` periods (3.1, block specification 2.2).
     - reset_core, reset_sample, reset_both
   * - **Unwritten memory words.** After a core reset and a new
       configuration, the first inter-pilot correlation read power-up data
       from the other estimate store and stepped the track frequency at
       random.
     - high
     - A flag for each aircraft marks valid previous estimates and written
       track state. The first correlation after a reset or a configuration
       is skipped, and the track starts from the configured values.
     - reconfig, gate-level runs from random memory contents
   * - **Rotated sample overflow.** I = Q = 32,767 at 45 degrees gives
       I' = 46,340, which wrapped to -19,196 in the model and the RTL alike.
     - high
     - I' and Q' saturate to 16 bits after rounding. The accumulators still
       wrap (6.2).
     - saturation
   * - **Window start on the bank write.** A's last read held bank 3 while
       B's last sample (address 1611) reached the FIFO head. Judging arrival
       on the delayed bank write started B one cycle after the model.
     - medium
     - A sample arrives when it reaches the FIFO head, for the window start
       and the stale rule (4.1, 5.5).
     - collision
   * - **Spread offsets.** One aircraft at offset 0 and eleven at 100
       samples, each started as soon as ready, put about 7,128 cycles
       between the first and last FFT word against the limit of 6,150.
     - medium
     - Windows are sorted by offset and run back to back from the first
       cycle at which all have arrived. The offset range 0 to 1,023 follows
       from that rule and the buffer depth (block specification 5.2).
     - workload
   * - **Output FIFO depth.** A five-word FIFO with about seven words in
       flight allowed five reads in nine cycles, and twelve aircraft took
       about 11,000 cycles.
     - medium
     - Ten credits against the eight that one word a cycle needs (5.3,
       block specification 5.3).
     - workload
   * - **Window overwritten under backpressure.** With the first sample
       1,900 samples old, ``fft_ready`` low after word 100 for about 3,750
       cycles let sample s+110 be overwritten. The FFT got 402 words from
       about 270 us later without a flag.
     - medium
     - The stale rule is checked on every request. A window that reaches it
       is cut with ``fft_last``, the symbol's other stale windows are
       skipped, and events report both (5.4).
     - backpressure
   * - **Packets without framing.** A core reset after a header and one
       payload word made the parser take the next payload word as a header,
       and every later packet was cut in the wrong place.
     - medium
     - ``pkt_in_last`` and ``pkt_out_last`` frame every packet. After a
       reset, an unknown type or a wrong length the parser drops words up to
       the next last word and sends an error reply (9.1).
     - packets, reset_core
   * - **Core size.** The first core of 1,045 by 3,130 um reached 53% only
       with the cells after the tree and repair, and 49 to 50% at the
       floorplan.
     - medium
     - The core is sized for 53% at the floorplan from the synthesized
       cells, flip-flops at scan size, and the macros (block specification
       7.1).
     - floorplan, utilization check in CI
   * - **Slow readout overrun.** ``est_ready`` low across two pilot symbols
       let new estimates overwrite words not yet read, since ``pilot_`` has
       no ready.
     - medium
     - Estimates must be read out before the aircraft's pilots of the symbol
       after next. A readout that falls behind is cut with ``est_last`` and
       raises ``READOUT_CUT`` (7.5).
     - est_stall
   * - **Phase reload between windows.** Reloading the lane's final phase
       lost the 36 samples between windows, so the loop settled at 1.07
       times the true Doppler (2,141 Hz for 2,000 Hz).
     - high
     - Each window's load advances phase and frequency from the previous
       window's first sample by the real sample count (6.1).
     - workload, reconfig
   * - **Window move read as Doppler.** A one-sample window move rotated bin
       k by k/512 turn, and with pilots near bin 110 the inter-pilot
       correlation read about 3.0 kHz of residual frequency.
     - medium
     - Ct is skipped for a symbol whose offset differs from that of the
       previous symbol (7.4, 8.1), and the offset hysteresis of 8.3 keeps such
       moves to true drift.
     - pilots
   * - **Symbol timing after a sample reset.** After a sample reset around
       sample 200 the core took sample 202 as the symbol start, and every
       later window spanned two OFDM symbols.
     - high
     - ``dfe_start`` flags each symbol's first sample through the FIFO.
       After any reset, symbol timing starts only at a flagged sample (4.1,
       4.3).
     - reset_sample
   * - **Asynchronous clear of running core logic.** ``rst_sample_n``
       cleared the core's read pointer and pointer synchronizer through an
       asynchronous reset while the scheduler sampled them. Recovery and
       removal checks cover only the release.
     - high
     - Each reset reaches the other domain only as data. Each side clears
       its FIFO pointers synchronously, and the write-pointer clear waits for
       the second ``clk_sample`` edge (3.1, block specification 2.2).
     - reset_sample, reset_core, reset_both, crossings check
   * - **Skipped or cut windows in the loop.** A window skipped under
       backpressure let symbol s+2 be correlated with s as if adjacent, so a
       1 kHz residual read as 2 kHz. Pilots of a cut window looked good.
     - medium
     - The window queue carries the symbol number and the cut flag. A cut
       window's group is not good, and Ct needs estimates of symbol n-1
       (7.2, 7.4).
     - backpressure, pilots
   * - **Predicted offsets of 512 samples or more.** ``offset_pred`` is
       unsigned with 6 fraction bits, but 8.3 sign-extends it. A value of
       600.0 (0x9600) gives (-27,136 + 32) >> 6 = -424, clamped to 0, so the
       window is read 600 samples early.
     - high
     - ``offset_pred`` is zero-extended (8.3).
     - workload, with offsets above 511 set through ``offset_pred``
   * - **Timing dither starves the frequency loop.** At a true delay of
       100.5 samples with ``kp_t`` = 2 and ``ki_t`` = 4, the integral timing
       loop of 8.3 moves o(a) between 100 and 101 on every symbol, or on
       every second symbol when the update lands after the next batch is
       formed. Ct is then skipped on every symbol or on half of them.
     - high
     - The offset moves only when the target differs from it by 0.75
       sample or more (8.3), so a delay between two samples moves the
       window far less often: on at most every second symbol with ``kp_t``
       of 2 or more and ``ki_t`` from 2 to 6. With ``kp_t`` = 1 it can
       still move it on every symbol, and Ct is then never enabled (8.3,
       run loop-1). A true drift still skips Ct for one symbol per move.
     - pilots
   * - **Configuration during a pilot group.** A configuration whose sixth
       cycle falls between the first and last pilot of the same aircraft's
       group clears ``prev_valid``. The group, judged at its first pilot,
       sets it again at its last pilot and sends its update. The next group,
       rotated with the new phase, is correlated against the old one. A
       quarter-turn phase step gives E = 2^21, 3,750 Hz before the loop
       shifts.
     - medium
     - A 2-bit configuration epoch travels with each window. A group of an
       older epoch is read out but sets no ``prev_valid`` and makes no
       update (7.4).
     - reconfig
   * - **Pilot group longer than 32.** 7.4 writes pilot i to word a*32 + i
       for every pilot of a group. A lost ``pilot_last`` merges two windows
       into one group of 64 pilots, whose pilots 32 to 63 overwrite the next
       aircraft's words in the same store without ``READOUT_CUT``. The merged
       group takes one queue entry for two windows, so every later group
       takes the wrong entry and fails until a core reset.
     - medium
     - Only pilots 0 to 31 are written, and a head entry whose aircraft
       differs while the second entry matches is dropped (7.2, 7.4).
     - pilots
   * - **Output frames cut by a core reset.** A track reply (0x83, four
       payload words) has its header and two words taken when ``rst_core_n``
       falls. The next reply is a two-word error or event reply, so the host
       sees five words ending in last, a valid track reply with rate
       0xFF000001 and phase 1. FFT windows and readouts are cut without
       ``fft_last`` or ``est_last`` in the same way.
     - medium
     - 3.1 states that the FFT, the equalizer and the host are reset with
       the block or drop a frame that a reset cut.
     - reset_core
   * - **Stale rule aliasing.** 5.4 judges a sample by (W - j) mod 2^16, and
       only when a request is made. ``fft_ready`` low for 65,000 sample
       times after a request of a sample 1,000 samples old leaves an age of
       66,000 mod 65,536 = 464. The next request reads a sample 65,536 newer
       with no cut and no event.
     - low
     - Not changed in the logic. 5.4 bounds ``fft_ready`` low to 60,000
       sample times, which the 16-bit count covers.
     - backpressure
   * - **Update and packet operation in one cycle.** A request whose last
       word is taken in p_last+22 makes its operation arrive in p_last+23
       with the track update, and 8.4 orders operations only by arrival. The
       order moves the configure or position reply by six cycles and the
       update latency between 19 and 25 cycles.
     - low
     - The update goes first on a tie (8.4).
     - packets
   * - **Load cycle after a skipped window.** 6.1 takes a window's load
       cycle from the first request of the previous window, which a skipped
       window or one dropped at a sample gap never makes. A command applied
       before the load instead of on top of it moves the next window's phase
       by N times the command's frequency step.
     - low
     - The load cycle after a skipped window is its skip cycle (6.1). A
       sample gap drops the whole batch, so no later load follows it (4.4).
     - backpressure, reset_sample
   * - **Lane state outside the area estimate.** 6.1 keeps 113 bits of lane
       state for each of 16 aircraft, 1,808 scan flip-flops or 0.125 mm2,
       against a scheduler estimate of 1,500 cells. With its read
       multiplexers and load arithmetic the block comes to about 39,000
       cells and 0.82 mm2, and 53% needs about 1,070 by 3,200 um instead of
       1,010 by 3,030 um.
     - medium
     - The estimates in the block specification (3, 7.1) are raised. Trial
       synthesis fixes the outline.
     - trial synthesis and floorplan
   * - **Scan outputs outside shift.** The interface holds ``scan_out`` at
       0 outside shift, but after stitching each output carried the last
       flip-flop of its chain, unknown after reset in the four-state run of
       the placed netlist, and every gate-level bench run failed on it.
     - medium
     - Each chain ends in an AND gate with ``scan_en`` (placement).
     - four-state run on the netlist, scan shift run, gate-level bench
   * - **Clock gates far from their registers.** Placement leaves 159 of
       195 gates more than 200 um from their registers, so gated subtrees
       are deep, the register tree waits 1.35 ns in delay buffers and the
       gates are clocked up to 2 ns before their registers.
     - high
     - Open. Gates are to be split by register group with buffered
       enables, and placement is to keep a gate's registers together.
     - runs cts-1 and signoff-1
   * - **Outer banks' read data off TopMetal1.** In the first routed pass
       16 of bank 0's and 33 of bank 3's ``A_DOUT`` nets went round the
       inner bank on Metal5, up to 1.08 mm, in the congested corner at the
       macro column's east edge.
     - high
     - Open. The guides of these nets are to be fixed to TopMetal1 before
       global routing.
     - run route-1 (layer of every ``A_DOUT`` net)
   * - **One lane and the workload.** With ``LANES`` = 1 at most six
       aircraft are active, so a workload of twelve aircraft with eleven at
       offset 0 and one at 1,023 leaves the last six refused with
       ``TOO_MANY``, the batch keeps only offset 0, and the worst read age
       of section 5.2 (1,809 samples) is never reached.
     - medium
     - The one-lane workload is six aircraft, five at offset 0 and one at
       1,023.
     - workload run
   * - **Two-lane build without the bench.** The sign-off bench runs the
       default, so ``LANES`` = 2 and its two-cycle write wait at a window
       boundary (section 4.1) are reached by no sign-off run.
     - medium
     - The bench also runs at two lanes through the bench's own lane-count
       switch (``scripts/bench_lanes.sh``). Only ``LANES`` = 1 is laid out
       and signed off.
     - ``scripts/bench_lanes.sh 2``
   * - **Window after a skipped window.** A skipped window makes no request,
       so the next window can request in the slot after the skip, before
       its four-cycle load has ended (case: offsets 0 five times and 1,023
       once, ``fft_ready`` low for 3,600 cycles during window 3).
     - medium
     - Not changed. The load of skip cycle X puts P and F in the load
       register at the end of X+2, and a window that requests in X+1 brings
       its first word to the lane in X+3, so the load is in time with no
       cycle to spare (block specification 3). The RTL matches the model
       with one window, two windows in consecutive cycles, and a cut and a
       skipped window ahead of the window at 1,023, at both lane counts.
     - after_skip
   * - **Epoch wrap.** Four configures of one aircraft within the 2,171
       cycles between a window's load and its last pilot bring the two-bit
       epoch back to its value, and the old window's group then updates the
       loop.
     - low
     - Not changed in the logic. The host sends at most three configures of
       an aircraft in a window's span, and 7.4 gives the outcome of a fourth:
       the group counts as current, sets ``prev_valid`` and updates the
       timing loop, and the frequency loop as well when Ct was enabled at its
       first pilot.
     - epoch_wrap
   * - **Sample side over the north banks.** The ingress registers and their
       gated ``clk_sample`` subtrees spread over banks 0 and 1, where their
       clock nets crossed the supply straps and carried most of the
       router's and the DRC's violations.
     - high
     - The ingress registers belong to the mux band region across the full
       core width, ``clk_sample`` has its own trunk down the east column,
       and every north pin lies above the east column.
     - runs place-3 and route-2
   * - **Clock structure.** One balanced tree hung from the trunk's end with
       1,376 sinks on its root net, and clock gates stayed where placement
       left them, so gates were clocked up to 2 ns ahead of their registers,
       59 register pins saw up to 858 ps of slew and the worst hold path
       (``u_scheduler.sample_count`` to ``u_symbol_buffer.pending_addr``)
       missed by 1.0 ns at slow (runs cts-2, signoff-2).
     - high
     - Each gate moves to the centre of its registers and a gate whose
       registers spread over 400 um is copied, registers left on branch nets
       get leaf buffers, and the banks have an advanced branch. The budget is
       derived in block specification 8.2 and held by the project's clock
       check (``make check_clocks``). The gate lead fell to 0.83 ns and the
       slew at slow to 269 ps with placement parasitics (run cts-4).
     - runs cts-3, cts-4, route-5; ``make check_clocks``
   * - **Detailed routing started with overflow.** Runs route-1 and route-2
       took 161 and 132 overflowing edges into the detailed router, at the
       east ends of banks 2 and 3 and of the mux band, and it ended with
       shorts there.
     - high
     - The cause was repair buffers on the banks' nets, legalized across a
       macro from their pins, and then cells in the rows left inside the
       channels. The bank input drivers stay in the mux band, the read data
       keep no buffer, the channels are blocked and Metal5 is closed one
       routing cell inside each bank. Global routing then ends without
       overflow (run route-5), and detailed routing starts only then.
       The overflow came back at the banks' east corners in release-6 (24
       edges), trial t11 and release-8 (47): the global router carries
       only 70 to 100 of the 141 nets that cross each inner bank on
       TopMetal1 and sends the rest round the east ends along the
       channels, which had four routing rows there, and its rounds do not
       settle on the least overflow (release-8, section 2). The channels
       are four rows wider (45.36 um, 2745105), and the global route stage
       fails when any of its routes ends with overflow (29694b2). Trial t15
       and release-9's global route ended without overflow.
     - runs route-3, route-4, route-5, release-8, release-9
   * - **Outer banks' read data (R1).** Only 4 of bank 0's and 13 of bank
       3's 64 ``A_DOUT`` nets used TopMetal1, and bank 3 ``A_DOUT[24]``
       drove 356.8 fF against the macro's 64 fF (run signoff-2).
     - high
     - The read data nets keep no buffer and end in the mux band, and the
       global router has no Metal5 over the banks. The guides still take
       20 and 22 of the 64 nets over TopMetal1 in run route-5, the others
       up the core's west margin or round the east end. Each read data pin
       now drives a buffer fixed across the channel, so the pin's load no
       longer depends on the route: release-9 keeps every ``A_DOUT`` pin
       within its limit (macros group 11 of 11), with 43 of bank 0's and
       46 of bank 3's buffer outputs on TopMetal1 after routing. The
       router's TopMetal1 split itself stays open (release-8, section 2).
     - runs route-3, route-5 (``grt: bank N read data`` lines), release-9
   * - **Repair limited by run time.** Setup repair after the tree covered
       only the worst 20% of failing endpoints, and none ran after global
       route, since passes took over 20 minutes.
     - medium
     - Repair after the tree keeps its 20% bound and reports its run time
       (577 s of setup repair in run cts-4). The routed repair stage repairs
       design, setup and hold on extracted parasitics, with the same bound,
       and its log gives the time of each step.
     - runs cts-4, route-5
   * - **Logic depth.** The worst placed path had 8.43 ns of logic
       (``u_track_unit.run_aircraft[1]`` to ``offsets[109]``, run place-3),
       and the correlator's multiplier was the worst routed path.
     - medium
     - The track unit, correlator, derotator lane, scheduler and pilot
       estimator were re-timed (9035865). Placed timing went from -0.387 to
       -0.087 ns (run place-4); the scheduler's sort and snap paths stay the
       deepest (about 9.5 ns of logic at global route).
     - runs function-4, function-5, place-4
   * - **Shorts to straps.** The router's shorts and the DRC markers sat where
       signal wires met the straps in channel B, around the estimate stores
       and over banks 0 and 1.
     - medium
     - The macro grid's Metal5 straps stay within the macros (x 14.3 to
       792.4 um over banks of 10.1 to 794.6 um). The shorts followed the
       overflow and the detours over the macros' east ends, whose causes are
       removed above. DRC and LVS found no other marker (run signoff-3).
     - runs signoff-3, route-5
   * - **Tied macro inputs.** The worst antenna nets were tied BIST inputs of
       bank 3, whose tie cells placement had put across bank 2 and bank 3.
     - low
     - Each macro's tied inputs share one tie cell for every 16 neighbouring
       pins, placed beside them, at the east end of the channel for banks 0
       and 3.
     - run route-5 (antenna check)
   * - **Pending command lost.** A pending command that must wait again can
       fall due up to 8 cycles after it arrived, against a command spacing
       of 6. A new command that arrives in that cycle is dropped when it
       needs no wait, and replaces the pending command, which is lost, when
       it must wait too (found by reasoning on the scheduler, not seen in the
       bench).
     - medium
     - Both commands are applied in the due cycle. The waiting register
       loads only when idle, and a second command that must wait is read
       from the track unit's command registers, which hold it until then.
       One of the two is always a track update, because packet commands
       come at least 11 cycles apart and updates at least 26. The other
       command takes the apply path and the update the adder. An update of
       another aircraft is written through the idle commit path, and one of
       the same aircraft is added to a packet command before it or
       overwritten by one after it, in order of arrival as in the model.
       The waiting command's second check uses the command path's, which
       brings the synthesized count to 62,996 (63,905 before, 64,543 with
       the fix alone).
     - ``pending_command``, which now passes at one lane and at two (run
       bench-3). A configure waits for two loads of its aircraft, and a
       track update of another aircraft arrives as it falls due, or one of
       the same aircraft arrives a cycle earlier and waits for the same
       newer load.
   * - **Routed repair timed its own buffers without wires.** Route-5's
       routed design repair added fanout buffers (``sg13g2_buf_1``) whose
       nets had no extracted parasitics, so the setup repair timed them
       with pin loads only and reported -0.421 ns. Routed, one drove 215 fF
       (1.06 ns) and sign-off read -1.887 ns (run signoff-5).
     - high
     - The routed repair only resizes cells and swaps pins (cfbe6fe), which
       keeps every wire and its extracted load, and extracts and reports its
       own result after routing. Setup repair over every failing endpoint
       moved to global route, where buffers are timed on their routes.
     - run route-7 (eco-7: -0.379 ns extracted on route-5's database,
       grt-7b: -0.248 ns at global route)
   * - **Clock buffers at the blockage edges.** The tree builder leaves
       buffers where the macros' blockages begin (rows of them at y 880.7
       and 2,241.5 um in route-6's tree), up to 1.1 mm from their loads.
       ``clkbuf_5_23_1`` drives seven leaf buffers across bank 3 from
       (177.1, 2,215.1) um, and their inputs see 0.66 to 0.84 ns of slew at
       slow, which makes most of the 0.80 ns of ``clk_core`` skew that the
       own clock check reads on that tree (found by reading the tree's nets;
       34 clock nets run over 400 um).
     - medium
     - Fixed for the mux band (6a01e6c): its sinks hang on a tap from the
       trunk at the band's height, and leaves and gates more than 0.20 ns
       from the mean are fed from a nearer net. The own clock check reads a
       global skew of 0.420 ns on release-2's layout (0.861 ns in
       release-1), insertion to 3.869 ns, and 21 tree pins over 0.230 ns at
       slow, most of them gate outputs. Buffers every 200 um instead of
       100 um (trial on route-6's placement) gave 0.74 ns of skew and was
       not taken.
     - own clock check on route-6's and the trial's trees (runs route-7,
       cts-7); runs cts-8, release-2
   * - **Signal wires over the macros.** The detailed router dropped signal
       wires from TopMetal1 onto Metal4 and Metal5 over the macros, between
       the macros' Metal4 supply pins and the macro grid's Metal5 straps,
       although the global route had no signal guide there: route-8a held
       3,702 violations after five iterations, nearly all against VDD and
       VSS over the macros, and converged too slowly to end.
     - high
     - Metal4 and Metal5 are obstructed over every macro, 1 um inside its
       outline, after global route (1ebf3ce). The same obstructions before
       global route took its capacity over the macros and cost 2.3 ns, and
       were not kept.
     - runs route-8a, route-8b, route-9 (557 violations after five
       iterations)
   * - **TopMetal1 tracks denser than the layer's pitch.** The platform's
       TopMetal1 tracks lie 2.28 um apart, but a TopMetal1 wire needs 1.64
       um width and 1.64 um spacing (3.28 um pitch), so the global router
       counted about half as many tracks again as the detailed router can
       fill. It sent up to 130 crossings over a bank on TopMetal1, and the
       detailed router put those that did not fit on Metal4 through the
       banks' supply pins, where route-9 stopped at 513 violations.
     - high
     - TopMetal1 tracks at the layer's own pitch of 3.28 um, and the supply
       straps in every fourth gap between data bits instead of every second,
       which frees 195 instead of 153 tracks over a bank. The feed points of
       the IR-drop analysis were written again for the new straps. The
       global router still counted tracks beside a strap as free and lost
       most of the rest to its 10% adjustment, rounded down per column, so
       each strap gets a keep-out of the layer's spacing and half width
       while it runs, and TopMetal1 no adjustment: no guide lies in a column
       without a legal track (route-12).
     - runs route-9, route-11, route-12, and the release run
   * - **Packet input registers clocked early.** The path from
       ``pkt_in_data[31]`` to the packet word counter missed setup by
       0.195 ns at slow and the port skew of ``clk_core`` read 0.530 ns
       against 0.5 ns (run release-1). Read from release-1's reports, the
       word counter was clocked only 0.06 ns before the mean; the input
       path lost 0.39 ns because the port budget counts from the mean
       arrival with the late derate and the register is clocked with the
       early one, 10% of a 3.3 ns insertion delay. The late end of the port
       skew (``u_scheduler.credit_count[1]_reg``) hung on a branch buffer
       that the tree builder had left at bank 3's south edge, 500 um from
       its leaf.
     - medium
     - Fixed (6a01e6c). Registers at the end of input paths with less than
       0.30 ns of slack are clocked up to 0.30 ns later through buffers of
       their own where their own paths can give it (block specification
       8.1), and the mux band's sinks hang on a tap of their own. In
       release-2 the packet path no longer limits setup, the port skew reads
       0.204 ns and 148 input registers sit 0.006 to 0.217 ns after the mean
       (own clock check, slow).
     - runs cts-8, release-2
   * - **Read data split across the inner banks.** The global router takes
       bits 0 to 31 of banks 0 and 3 across the inner banks on TopMetal1 and
       bits 32 to 63 round the banks' east end, with or without the Metal5
       closure and the strap keep-outs (run route-13); those pins drove up to
       274.6 fF after the routed repair of release-2.
     - high
     - Each read data pin of banks 0 and 3 drives a buffer fixed in its
       channel's row across from the pin (bf75bdc), so that its load does not
       depend on the route. In release-3 no ``A_DOUT`` pin is over its limit
       in the sign-off command's electrical group. Why the global router sees
       no room over the banks' east half is not known.
     - runs route-13, release-3
   * - **Router short across bank 2.** The detailed router of release-2
       ended with 25 violations and the routed repair with 20, all shorts of
       ``net27355`` (write data bit 21 of the four banks) on Metal4 over bank
       2 against its obstruction and supply pins; the sign-off routing and LVS
       groups fail on it. Release-1 ended with none. In release-3 the router
       reached 0 violations, and its antenna round left 21, shorts of
       ``net27124`` and ``net27183`` (write data bits 8 and 21) across banks
       0 and 2.
     - high
     - The antenna repair had put those nets' diodes north of bank 0
       (``ANTENNA_84`` and ``ANTENNA_96`` at y 3,326 um), the nearest legal
       sites, since the channels are blocked for cells and the flow's own
       diodes for the banks' input pins could not stay there; the nets then
       crossed bank 0 to reach them. Each bank input pin that faces a channel
       now gets its diode fixed in the channel's row beside the pin
       (2259713, 1947707). The tree stage's placement check then stopped on
       14 diodes that abutted (trial t10, release-4) and on the same 14 one
       site apart (release-5); channel cells now stand two sites apart, so
       that both cells' paddings are free (3cb75f3). Fixed: in release-7
       the antenna round found 55 nets (96 in release-3), the router and both
       routed repair rounds ended at 0 violations, and the sign-off routing
       (6 of 6) and LVS (11 of 11) groups pass.
     - runs release-2 to release-7
   * - **Packet logic far from its ports.** Placement drew the packet
       parser into the lane band, with the units that it exchanges about 500
       signals with, 1.7 to 2.1 mm from the ``pkt_`` ports on the north
       edge; the path from ``pkt_in_data[24]`` through the header check to
       ``u_packet_if.word_index[1]_reg`` missed setup by 0.315 ns with about
       1 ns of wire from the port (release-3).
     - medium
     - Open. Fixing the cells between the packet ports and their first and
       last registers (464, 211 of them registers and gates) in the north
       band (44b6d8b) took the packet input path at placement from +0.064
       to +0.538 ns (release-5 against release-4), but pulled the request
       kind register away from the track unit: ``op_kind_reg`` to the
       track store's enable, through ``op_valid`` and the start logic, read
       -0.810 ns after the tree and limited global route's repair to
       -1.365 ns (release-6). Freeing the registers that mostly feed other
       units kept ``op_kind_reg`` (trial t11). The band is off
       (``PACKET_BAND``, a17d8eb); the fix at the cause is a register
       between ``op_valid`` and the track unit's start logic, not made.
     - runs release-3 to release-6, trial t11
   * - **Gate registers on both sides of a bank.** A copy of the symbol
       buffer's pending gate in the mux band clocks
       ``u_symbol_buffer.pending_addr[7]_reg`` south of bank 3, 460 um away
       across banks 2 and 3; its clock pin sees 262 ps of slew at typical
       (release-2, the one clock slew pin of the sign-off command).
     - medium
     - Open. Splitting each gate's registers by the region between the
       column's macros before the span split (branch ``cts-gate-regions``,
       trial cts-9) gave 38 more copies, -0.617 ns and TNS -10.7 ns at the
       tree stage, but insertion to 4.078 ns against the 4.0 ns budget at
       placement; on release-5's placement (trial cts-10) 26 more copies and
       -0.384 ns against -0.295 ns after the tree's repair; not laid out. In
       release-7 the sign-off clock slew at typical is met (the clocks
       group fails only on this row's pending entry, now removed), since
       that placement did not split a gate's registers across the banks;
       nothing in the flow prevents it.
     - trials cts-9, cts-10; runs release-2, release-3, release-7
   * - **NWell space between channel cells.** The sign-off DRC of
       release-7 found 58 NW.b markers (NWell space 0.62 um) in the channel
       rows at y 2464 and 3105 um, between read buffers and channel diodes
       fixed two sites (0.96 um) apart: their NWell reaches 0.24 um past each
       side of the cell, and no filler enters the blocked channels.
     - high
     - Channel cells stand three sites (1.44 um) apart, which leaves 0.96 um
       of NWell space (206101f). The sign-off DRC of release-9 found no
       marker; its group failed only on the pending row of these markers,
       now removed.
     - runs release-7, release-9
   * - **Clock tree buffers over the fanout limit.** The tree builder left
       the first three levels of two gates' small H-trees (``_053280_`` and
       a copy of ``u_scheduler.u_list_gate``) without buffers, so that each
       root buffer drives 16 level-4 buffers against Liberty's fanout of 8;
       the sign-off electrical group fails on them at every corner and mode
       (release-7).
     - low
     - A tree buffer over the limit is copied on the same input, its loads
       split by x (2f927f9). Release-9's electrical group finds no fanout
       pin over. The copy leaves the gate of ``_053280_`` driving two root
       buffers, which the root move of 30628c3 skips: 0.295 ns of slew at
       its output at slow against the specification's 0.230 ns (own clock
       check, release-9). With the copy beside the gate (7f795a3) the three
       pins read 0.248 ns (release-10): the gate, an ``sg13g2_slgcp_1``,
       still drives two root buffers' inputs. Below a gate the root now
       stays the gate's one load and drives one new buffer per group of
       loads (6aca78b): no tree pin over 0.230 ns at the tree stage (trial
       t23, against 0.235 ns there for release-10); release-11 and
       release-12 have none after routing (0.212 and 0.205 ns at most).
     - runs release-7, release-9, release-10, release-11, release-12,
       trial t23
   * - **Routed repair's table ahead of the extraction.** Each round of the
       routed repair ended its table at about +0.002 ns while the
       extraction after it read 0.13 to 0.2 ns worse (release-7, trial
       t14) and 0.04 ns worse (release-9, -0.035 ns at sign-off).
     - high
     - The resizer times the nets of the cells it resizes with wire load
       models (EST-0027 in the stage log), without their wires. The repair
       works to a margin of 0.15 ns (43f65f7): on release-9's routed
       database it ended at +0.111 ns after the extraction (trial t17), and
       in release-10 at +0.128 ns, TNS 0, after the extraction from -0.556
       ns, which the sign-off command's slack group passed.
     - run release-9, trial t17, run release-10
   * - **Bank write data slew.** One ``sg13g2_buf_4`` in the mux band drives
       write data bit 51 to all four banks, about 700 um of wire; the pins
       see 0.596 to 0.606 ns at slow against the macro's 0.5952 ns
       (release-9, electrical group).
     - medium
     - The routed repair's slew step buffered only the nets of drive-1 and
       drive-2 cells. It now resizes a stronger driver over its limit to
       the next drive of its family and routes its nets again (c1738b3):
       ``sg13g2_buf_8`` read 0.31 to 0.33 ns on release-9's wires (trial
       t19), and release-10's electrical group passed.
     - run release-9, trial t19, run release-10
   * - **Clock skew over the budget after routing.** The own clock check
       reads 0.582 ns of ``clk_core`` skew at slow against the
       specification's 0.45 ns (release-9), although the tree stage
       balances the leaves to within 0.20 ns of the mean with placement
       parasitics: global route already spreads them to 0.592 ns. The
       latest registers belong to the mux band's tap, in front of which the
       tree builder puts 20 ``delaybuf_`` cells to balance it against the
       trunk, and which ends 0.15 ns after the mean at the tree stage and
       about 0.29 ns after it at global route; the earliest are the
       correlator's, about 0.28 ns before it.
     - medium
     - A narrower balance window (trial t20) and the same balancing again
       on the global routes (trial t21) moved 295 and 72 leaves and made
       the latest register later still, since each move loads the net it
       joins; neither is kept. A tap later than the mean now loses as many
       of the tree builder's delay cells as its lag covers (branch
       ``tap-advance``, trial t22): 0.468 ns at global route against
       0.592 ns. After the first global route, early gates and then early
       leaves now get buffers in front, with no moves (b5b17e3, from trials
       t24 to t27): 0.384 ns at global route on release-11's placement,
       and the own clock check passes there. Trial t24's detailed route is
       the first routed reading of the delay-only balancing (section 6 of
       release-11): 0.407 ns routed, against release-11's 0.558 ns on the
       same extraction. Release-12, the first complete run with it: 0.425
       ns at slow on the final database, and the own clock check passes at
       every corner in both modes.
     - trials t20 to t27; runs release-10, release-11, release-12
   * - **Gate lead from buffers below a gate.** The gate lead counts every
       register below a gate, and buffers put below a gate add to it: two
       ``clkskew_`` buffers in front of input registers below ``_108103_``
       took its lead to 1.046 ns against 1.0 (release-10), buffers in front
       of leaves that feed other leaves took ``_108111_`` to 1.009 ns, and
       two tree-stage buffers in front of each leaf of ``_108195__copy1`` to
       1.005 ns (trials t25, t26, global route).
     - medium
     - Input-register and leaf buffers below a gate stop where the latest
       register would come 0.85 ns after the gate's clock pin at the tree
       stage (0.95 ns on the global routes), an early gate is delayed as a
       whole in front of it, and a leaf that feeds other leaves is not
       delayed on the global routes (b5b17e3). Trial t27: 0.971 ns at most
       at global route, 0.967 ns after detailed routing; release-12: 0.967
       ns at ``_108195__copy1`` on the final database.
     - trials t25, t26, t27; runs release-10, release-11, release-12
   * - **Routed repair on clipped parasitics.** 223 instances of release-11's
       routed database, the clock trunk's buffers and the balancing chains,
       share their names with nets; OpenSTA reads a node such as
       ``clkbal_19:10`` as a pin of the instance ``clkbal_19`` and drops it
       (STA-1652), so the routed repair timed the block with part of those
       nets' wires missing and saw the clock 0.29 ns early (mean 3.277
       against 3.565 ns on the hand-off SPEF) and its skew as 0.694 ns.
     - medium
     - The suffix that the final database gave those instances
       (``flow/finish.tcl``) is given at the end of routing, before the first
       extraction (6697ee8). Release-11's routed database with the renames
       reads 3.566 ns and 0.558 ns, as the final one does. In release-12
       the routed repair's report and the sign-off command read the same
       setup slack at slow (+0.086 ns).
     - runs release-11 (section 6), release-12
   * - **Port budgets from another register in the routed repair.** The
       SDC takes the register nearest the mean clock arrival as the
       reference of every port budget (``at_mean_arrival``), and picks it
       when it is read. The routed repair and its report read the SDC
       before the extracted parasitics, so they counted the budgets from a
       register 0.066 ns earlier than the sign-off command's: on trial
       t27's repaired layout the repair timed ``pkt_in_data[25]`` to
       ``u_packet_if.error_code[1]_reg`` at +0.031 ns, the sign-off command
       at -0.034 ns.
     - high
     - Both read the SDC after the parasitics (8cff974): the same session
       then reads -0.0339 ns, and trial t28's repair ended at +0.062 ns,
       which the sign-off command's slack group read to the digit. The
       stages before routing still read the SDC first; their port slack
       can differ by as much.
     - trials t27, t28; run release-12
   * - **Packet inputs through 600 um of port wire.** Placement's design
       repair left each packet input to a wire buffer about 600 um below
       the north edge, since the packet parser sits with the lanes (the
       packet band of the floorplan was tried in release-6 and is off), so
       the port's ``sg13g2_buf_2`` drove that wire: ``pkt_in_data[25]`` saw
       0.134 pF and 0.409 ns before its first buffer (trial t27).
     - medium
     - The routed repair buffers every input whose nearest load lies more
       than 200 um from its pin with an ``sg13g2_buf_8`` beside the pin
       (step ``ports``, 8cff974): 19 packet inputs in trial t28, whose
       worst path then moved away from the packet ports. Placing the port
       buffers at placement was not tried.
     - trial t28; run release-12
   * - **Estimate store outputs near the macro's load limit.** The
       estimate and track stores' read data reach their first loads 100 to
       260 um from the pins, with no buffer across from the pin as the
       banks have (block specification 6.1). Trial t27 left
       ``est_store0`` ``A_DOUT[25]`` at 67 fF against 64 fF, which the
       routed repair found and could not repair (no stronger cell), and
       trial t28 left ``est_store1`` ``A_DOUT[18]`` at 64.7 fF, which the
       repair's own report did not list.
     - medium
     - The routed repair buffers a macro output beside its pin when it is
       over its limit or drives more than 0.060 pF at any corner (8cff974,
       d4d20cf). A buffer across from each store pin at placement, as for
       the banks, was not tried.
     - trials t27, t28, t29; run release-12
