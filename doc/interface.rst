.. ============================================================================
.. interface.rst  Ports, packets and cycle rules of ulfe
.. ============================================================================

======================================
Spinebill-ULFE interface specification
======================================

1 Overview
==========

``ulfe`` is the uplink front end of one sector carrier. It buffers the samples
of two antennas, cuts each tracked aircraft's 512-sample window out of the
buffer at that aircraft's timing offset, removes the aircraft's Doppler phase,
frequency and frequency rate, and sends the window to the FFT. Pilot bins come
back from the FFT and are turned into least-squares channel estimates for the
equalizer and into two correlations per aircraft that drive a frequency loop and
a timing loop. Configuration and position reports arrive as packets.

This document gives everything that can be seen at the ports, cycle by cycle.
The reference model (``model/ulfe_model.sv``) implements it with one 2,048-word
sample buffer, and the RTL must equal the model at every output in every cycle.
Times are counted in ``clk_core`` cycles unless a rule names ``clk_sample``.
"Cycle c" is the cycle that begins with clock edge c. A value "in cycle c" is
the value of a register during that cycle, and a register written "at the end
of cycle c" shows the new value in cycle c+1.

The following table lists the fixed sizes.

=========================== ========= ==========================================
Quantity                    Value     Note
=========================== ========= ==========================================
Sample buffer               2,048     samples, bank = address bits 1:0
Window                      512       samples, one FFT word each
Aircraft identifiers        0 to 15   at most 12 active at once, 6 with one lane
Timing offset               0 to 1023 samples from the symbol start
Pilots per aircraft         32        every 16th FFT bin
Output FIFO, ``fft_``       10        words, 6 with one lane
Output FIFO, ``est_``       4         words
Start queue                 4         symbol starts
Window queue                16        windows awaiting their pilots
Minimum reset length        8         ``clk_sample`` periods (260.4 ns)
=========================== ========= ==========================================

The block is built with two derotator lanes or with one, as set by the
parameter ``LANES`` of ``ulfe`` (1 by default). For the same inputs and the same
request cycles both settings give the same FFT words. The following table lists
every difference at the ports. All other rules of this document hold for both.

=================================== ================= ==========================
Behaviour                           ``LANES`` = 2     ``LANES`` = 1
=================================== ================= ==========================
Active aircraft (section 9.2)       at most 12        at most 6
Request slots (section 5.2)         every cycle       not after a request
Credits, ``fft_`` FIFO (5.3)        10 words          6 words
Request to FIFO (section 6.3)       end of c+5        end of c+6
``fft_`` words, ready high (6.3)    one a cycle       one every second cycle
=================================== ================= ==========================

2 Ports
=======

Every port belongs to one interface and carries its prefix. The 64-bit sample
word holds antenna 0 in bits 31:0 and antenna 1 in bits 63:32, each as 16-bit I
in the low half and 16-bit Q in the high half, in two's complement. FFT words,
pilot words and estimate words use the same layout.

================== ===== ===== ============ =========================================
Port               Dir   Width Clock        Function
================== ===== ===== ============ =========================================
``clk_core``       in    1                  processing clock, 115 MHz
``clk_sample``     in    1                  sample clock, 30.72 MHz, asynchronous
``rst_core_n``     in    1     async        core reset, active low
``rst_sample_n``   in    1     async        sample-domain reset, active low
``test_mode``      in    1     static       opens clock gates, bypasses reset synchronizers
``scan_en``        in    1     static       scan shift enable
``scan_in``        in    8                  scan chain inputs
``scan_out``       out   8                  scan chain outputs (0 in functional mode)
``dfe_data``       in    64    clk_sample   sample word
``dfe_valid``      in    1     clk_sample   sample present
``dfe_start``      in    1     clk_sample   first sample of an OFDM symbol
``fft_data``       out   64    clk_core     derotated sample word
``fft_aircraft``   out   4     clk_core     aircraft of the window
``fft_last``       out   1     clk_core     last word of a window
``fft_valid``      out   1     clk_core     word present
``fft_ready``      in    1     clk_core     FFT takes the word
``pilot_data``     in    64    clk_core     pilot bin, both antennas
``pilot_aircraft`` in    4     clk_core     aircraft of the bin
``pilot_last``     in    1     clk_core     last pilot of the aircraft's window
``pilot_valid``    in    1     clk_core     bin present (no ready)
``est_data``       out   64    clk_core     channel estimate, both antennas
``est_aircraft``   out   4     clk_core     aircraft of the estimate
``est_last``       out   1     clk_core     last estimate of a readout
``est_valid``      out   1     clk_core     estimate present
``est_ready``      in    1     clk_core     equalizer takes the estimate
``pkt_in_data``    in    32    clk_core     request packet word
``pkt_in_last``    in    1     clk_core     last word of a request
``pkt_in_valid``   in    1     clk_core     word present
``pkt_in_ready``   out   1     clk_core     block takes the word
``pkt_out_data``   out   32    clk_core     reply packet word
``pkt_out_last``   out   1     clk_core     last word of a reply
``pkt_out_valid``  out   1     clk_core     word present
``pkt_out_ready``  in    1     clk_core     host takes the word
================== ===== ===== ============ =========================================

A valid/ready transfer happens in each cycle in which both are high. An output
word is held, with its valid, until it is taken. While a port's valid is low,
its data, aircraft and last outputs keep the last word shown, or zero after
reset. All outputs of the block come from registers.

3 Clocks, resets and modes
==========================

3.1 Resets
----------

Each domain has its own reset. The following table gives what each reset
clears.

==================== ============================================================
Reset                Clears
==================== ============================================================
``rst_core_n``       all ``clk_core`` logic: configuration, track state flags,
                     queues, counters, FIFOs; the sample side stops writing the
                     ingress FIFO and empties it
``rst_sample_n``     the capture register; the ingress FIFO is emptied on both
                     sides and the core ends its symbol timing (section 4.4)
==================== ============================================================

A core reset sets o(a), the lane state and the loop state of every aircraft to
zero.

Both resets are asserted asynchronously. Each is released through a two-stage
synchronizer of its own domain. Let E be the first ``clk_core`` rising edge at
which ``rst_core_n`` is sampled high. The core logic acts for the first time at
edge E+2, so ``pkt_in_ready`` is first high in the cycle that begins at edge
E+2. Every output valid is low and ``pkt_in_ready`` is low while the core is in
reset. In the same way the sample side acts for the first time at its own edge
E+2, where E is the first ``clk_sample`` edge that samples ``rst_sample_n``
high.

A reset of one domain reaches the other domain only as data, never as an
asynchronous clear: each side watches the other side's synchronized reset (the
output of that domain's reset synchronizer, not the other reset pin) through
two flip-flops of its own clock. A core reset ends any ``fft_``,
``est_`` or ``pkt_out`` frame in progress without its ``last`` word, so the FFT,
the equalizer and the host must be reset with the block or drop a frame that a
reset cut. A reset must last at least eight
``clk_sample`` periods (260.4 ns), with both clocks running, so that the other
side sees it, stops, and empties its side of the FIFO before it ends. Samples
presented during a sample-domain reset, or while the sample side sees a core
reset, are dropped.

3.2 Modes
---------

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1 and every scan chain shifts at 25 MHz on both clock pins. ``test_mode``
forces every clock gate open and lets the reset pins reach the flip-flops
directly. Chain 0 holds the ``clk_sample`` flip-flops and chains 1 to 7 the
``clk_core`` flip-flops.

4 Samples and symbol timing
===========================

4.1 Sample input
----------------

A sample is taken at each ``clk_sample`` rising edge at which ``dfe_valid`` is
high. ``dfe_valid`` is high in at most one of any four consecutive
``clk_sample`` cycles. ``dfe_start`` is read only with ``dfe_valid`` and marks
the first sample of an OFDM symbol. A symbol is normally 548 samples long, but
the block uses only the flags and never counts symbol lengths.

The sample passes a capture register and an eight-word asynchronous FIFO with
Gray-coded pointers into ``clk_core``. The FIFO word is written at the
``clk_sample`` edge after the capture edge. The FIFO write pointer is
synchronized into ``clk_core`` by two flip-flops. A sample *arrives* in the
``clk_core`` cycle in which it is at the head of the FIFO, that is, the read
pointer differs from the synchronized write pointer, and the core side is
running (not in reset and not seeing a sample-domain reset). The sample is taken
from the FIFO in that cycle. At most one sample arrives per cycle.

4.2 Sample numbers and the buffer
---------------------------------

The core counts arrived samples in a 16-bit counter W that wraps. The sample
arriving in cycle a gets the number j equal to W in cycle a, and W rises by one
at the end of cycle a. The sample is written to buffer address j mod 2048. The
counter is cleared only by the core reset. W in a later rule always means the
counter's value in the cycle named.

4.3 Symbol starts
-----------------

A sample that arrives with its start flag opens a symbol. The start queue
receives the pair (S, n) at the end of the arrival cycle, where S is the
sample's number and n is the 8-bit symbol number counter, which then rises by
one. If the queue holds four entries, the pair is dropped and the event
``START_OVERFLOW`` is raised (the symbol number still rises). A push finds the
queue as it stands in its own cycle. An entry that leaves in the same cycle
makes room from the next cycle. Samples that
arrive before the first flag after any reset are written to the buffer but
belong to no symbol.

4.4 Sample-domain reset seen by the core
----------------------------------------

When the core sees a sample-domain reset (the synchronized flag rises and is
high first in cycle g), no sample arrives while the flag is high. Once for each
rise:

* in cycle g, ``SAMPLE_GAP`` is raised and the symbol number rises by one (the
  new number is seen from cycle g+1), so that no symbol before the gap is
  adjacent to one after it;
* from cycle g+1 the start queue is empty, and no batch is formed while the
  flag is high;
* a window that has requested at least one word makes its next request in the
  first request slot from cycle g+1 (section 5.2) as a cut word (section 5.4),
  and every other window of the batch is dropped without requests, also when
  the batch has been formed but has made no request yet.

A core reset clears the core's copy of the flag to low, so a sample reset that
is still asserted when the core leaves reset is seen as a rise and raises
``SAMPLE_GAP``. Symbol timing restarts at the first flagged sample that arrives
after the flag falls.

5 Window scheduling
===================

5.1 Batches
-----------

A batch holds the windows of one symbol, one for each aircraft that is active.
The batch is formed in the first cycle h in which the start queue is not empty,
the core does not see a sample-domain reset, and every window of the previous
batch has made its last request in a cycle before h. A skipped window counts as
having made its last request in its skip cycle. In cycle h the head entry
(S, n) leaves the queue and the active flags and timing offsets o(a) of all
aircraft are read. The windows are sorted by offset, ascending, and by aircraft
number where offsets are equal. A batch with no active aircraft ends in cycle h.

Window k of the batch, for aircraft a(k), covers samples S + o(a(k)) to
S + o(a(k)) + 511. The largest offset of the batch is o_max.

5.2 Requests
------------

Each request reads one buffer word and produces one FFT word. A request "in
cycle c" is held in the read request register in cycle c. Cycle c is a *request
slot* if

* the credit count (section 5.3) is above zero in cycle c-1, and
* with ``LANES`` = 1, no request was made in cycle c-1.

Every request, cut words included, is made in a request slot. With two lanes
every cycle with a credit is a slot. The first request of a batch is made in
the earliest request slot c that is at least h + 24 and in which (W - S) mod
2^16 is at least o_max + 512 in cycle c-1 (every sample of the batch has
arrived).

After that, the windows of the batch request their words back to back in sorted
order, sample 0 to 511 of each, one request in each request slot. The first
request of window k+1 is made in the first slot after the last request of
window k. With credits to spare, a window's requests therefore come in 512
consecutive cycles with two lanes, and in every second cycle, over 1,023
cycles, with one lane. A cycle that is not a slot makes no request, and the
window continues with the same sample in the next slot.

5.3 Credits
-----------

The credit count starts after reset at the size of the output FIFO, which is
10 words with two lanes and 6 with one lane. It falls by one in each cycle that
holds a request and rises by one in the cycle after each cycle in which a word is
taken at the ``fft_`` port. Both may happen in one cycle. The count can never
exceed its start value, so the output FIFO never overflows, and ``fft_ready``
has no path into the request logic.

5.4 Overwrite limit, cut and skipped windows
---------------------------------------------

A sample j is stale in cycle c if (W - j) mod 2^16 is 2,048 or more, with W in
cycle c-1. The rule is checked for every request.

* Sample 0 of a window stale: the window is skipped. It makes no request, uses
  the one cycle in which its first request would have been made (a request
  slot, section 5.2), and raises ``WINDOW_SKIPPED``. The next window is checked
  in the following cycle, which is a slot if it has a credit, since the skip
  made no request.
* Any later sample stale: the request is made as a cut word, which carries
  ``fft_last`` and all-zero data. The window ends there and raises
  ``WINDOW_CUT``.

A window that made requests is entered in the window queue (section 7.2) in the
cycle of its last request, with its cut flag. A skipped window is not entered.

With offsets from 0 to 1023, no window is stale while ``fft_ready`` stays high.
The margin is derived in the specification. ``fft_ready`` must not stay low
for more than 60,000 sample times (7.8 ms), since the 16-bit sample numbers
would then alias.

5.5 Bank collisions
-------------------

The buffer is built from four banks that each take one access per cycle. A
sample that arrives in cycle a is written to its bank in cycle a+1, or later
while a read request holds that bank. The collision changes nothing at the
ports: arrival, W and the stale rule are defined by the arrival cycle alone, and
a request never reads a sample that has not been written. This is the case that
the cycle-exact comparison with the single-buffer model checks.

6 Derotation and the ``fft_`` port
==================================

6.1 Lane state and loads
------------------------

For each aircraft the block keeps a lane state: the phase ``phase_ref``, the
frequency ``freq_ref`` and the rate ``rate`` (each 32 bits, in units of 2^-32
turn per sample or per sample squared), the reference sample number
``ref_sample`` (16 bits) and a flag ``ref_valid``.

Each window receives a load (P, F, R) for its first sample j. The load is
computed from the aircraft's lane state in the load cycle X, which is the cycle
of the first request of the previous window of the batch (for a skipped
previous window, the cycle in which it was skipped), or cycle h for the first
window. All arithmetic wraps modulo 2^32.

* If ``ref_valid`` is set, N = (j - ``ref_sample``) mod 2^16,
  P = ``phase_ref`` + N * ``freq_ref`` + ``rate`` * N(N-1)/2, and
  F = ``freq_ref`` + N * ``rate``.
* Otherwise P = ``phase_ref`` and F = ``freq_ref``.
* In both cases R = ``rate``.

The lane state takes ``phase_ref`` = P, ``freq_ref`` = F, ``ref_sample`` = j and
``ref_valid`` = 1 at the end of cycle X+3, even when the window is later skipped
or dropped by a sample gap.
A lane-state command from the track unit (section 8.4) for the aircraft being
loaded that arrives in cycles X to X+3 is applied at the end of cycle X+4, on
top of the load. A waiting command whose cycle X+4 falls inside a newer load of
the same aircraft waits again in the same way. Any other command is applied at
the end of the cycle in which it arrives. Commands of one aircraft that fall due
in one cycle are applied in order of arrival. The phase of a window therefore
continues the aircraft's phase in sample time across the samples between its
windows.

6.2 Recursion and rotation
--------------------------

For sample n of a window (n from 0), the phase and frequency are
phi(0) = P, f(0) = F, phi(n+1) = phi(n) + f(n), f(n+1) = f(n) + R, each
wrapping modulo 2^32. They are never saturated.

The table index is i = phi(n)[31:22]. The table values are
C = round(32767 cos(2 pi i / 1024)) and S = round(32767 sin(2 pi i / 1024)),
rounded half away from zero. For an antenna sample (I, Q),

* A = I*C + Q*S and B = Q*C - I*S, exact;
* I' = sat16((A + 2^14) >> 15) and Q' = sat16((B + 2^14) >> 15), where >> is an
  arithmetic shift and sat16 limits to -32768 to 32767.

Lane 0 rotates antenna 0 and lane 1 antenna 1 of the same word with the same
phase. With one lane, the lane rotates antenna 0 and then antenna 1 of the
word, both with the phase phi(n) of that word. The output word is the same for
both settings. The phase steps once for each word, so n counts the words of
the window and not cycles. A cut word has zero data and gives a zero output word.

6.3 Output
----------

A word requested in cycle c enters the output FIFO at the end of cycle c+5
with two lanes and at the end of cycle c+6 with one lane, with the window's
aircraft in ``fft_aircraft`` and ``fft_last`` on sample 511 or on a cut word.
``fft_valid`` is high while the FIFO is not empty, and the port shows the word
at the FIFO head. With ``fft_ready`` high throughout a batch the port carries
one word per cycle with two lanes. With one lane it carries one word every
second cycle, and ``fft_valid`` is low in the cycles between.

7 Pilots and channel estimates
==============================

7.1 Pilot input
---------------

Pilot bins arrive for each window that the block sent, in the order in which
the windows were sent: 32 bins per window, pilot 0 to 31, with ``pilot_last`` on
pilot 31. Two ``pilot_valid`` cycles are at least four cycles apart. A pilot
accepted in cycle p is registered at the end of cycle p. The bins of one window
form a group, from the first pilot after the previous group's last pilot up to
and including the next ``pilot_last``.

7.2 Window queue and group checks
---------------------------------

Each window that made requests leaves an entry in the 16-entry window queue:
aircraft, symbol number, offset, epoch and cut flag. A full queue drops the entry and
raises ``QUEUE_OVERFLOW``. A push finds the queue as it stands in its own cycle.
An entry that leaves in the same cycle makes room from the next cycle. The
first pilot of a group takes the head entry.
If the head entry's aircraft differs from the pilot's while the second entry's
matches, the head entry is dropped and the second taken, so that one window
whose pilots never came costs one group. The group is good if the queue was not
empty, the entry taken is not cut, every pilot of the group carries the entry's
aircraft, and the group holds exactly 32 pilots. Pilots after the 32nd of a
group are not written to the estimate store.
A group that is not good raises ``PILOT_ERROR`` at its last pilot, unless its
only fault is the cut flag, which was already reported.

7.3 Descrambling and estimates
------------------------------

Each aircraft has a 15-bit pilot seed (zero is taken as one). At the first pilot
of a group the generator state g is loaded with the seed. For each pilot two
bits are taken, each as b = g[14] followed by g = {g[13:0], g[14] ^ g[13]}. The
first bit gives s0 and the second s1, with bit 0 meaning +1 and bit 1 meaning
-1. For each antenna with pilot bin (I, Q), the estimate is

* hI = sat16((I*s0 + Q*s1) >> 1) and hQ = sat16((Q*s0 - I*s1) >> 1).

7.4 Estimate stores
-------------------

Estimates of symbol number n are written to store n mod 2, word a*32 + i, for
pilot i of a group whose queue entry names aircraft a, in cycle p+2, whether or
not the group turns out good. A group that found no entry writes nothing, and
pilots after the 32nd are not written.
For each aircraft the block keeps a flag ``prev_valid`` with the symbol number,
offset and configuration epoch of its last good group. At the last pilot of a
good group these take the group's values. A group that is not good clears the
flag of its entry's aircraft. A group that found no entry clears no flag. A
configuration clears the flag of its aircraft.

The epoch is a 2-bit count for each aircraft that rises at the end of the sixth
cycle of each configure operation (section 8.4). A window carries the epoch of its aircraft in its load cycle X,
through the window queue, to its group. A group whose epoch differs from the
aircraft's epoch at its last pilot was derotated under an older configuration:
it is read out, but it neither sets ``prev_valid`` nor makes a track update.

The host must send at most three configures of one aircraft whose sixth cycles
fall in the span of one of its windows, which runs from the window's load cycle
X to the cycle before its group's last pilot. The span holds at least the
window's own 512 requests and the 32 pilots of its group. It grows with the
requests of the window before it, with the FFT's latency and with any hold of
``fft_ready``.

A fourth configure in the span brings the epoch back to the window's value, and
the block cannot tell the group from a current one. The outcome depends only on
the number of configures in the span, modulo 4. With a multiple of four, a good
group sets ``prev_valid`` with its symbol number, offset and epoch, and makes a
track update at its last pilot. The timing loop starts from the loop state that
the last configure cleared, and it can move o(a) away from the configured
offset. The frequency loop runs only if Ct was enabled at the group's first
pilot (section 8.1), which needs every configure of the span to come after
that pilot. With any other number the group is read out only. Note that the
aircraft's next window, loaded after the configures, carries the same epoch, so
its Ct can be taken against estimates that were derotated under the older
configuration.

7.5 Readout on ``est_``
-----------------------

A good group queues a readout of its 32 estimates. The job can start in cycle
p+3, where p is the cycle of the group's last pilot. Jobs are served in order,
one at a time. The next job can make its first request in the cycle after the
previous job's last request. The job queue holds 32 waiting jobs, one for each
aircraft and store, besides the running job, so it cannot overflow. A readout
requests words 0 to 31 of the aircraft from its store, one per cycle, in each
cycle c in which

* the ``est_`` credit count in cycle c-1 is above zero (it starts at 4, falls in
  each cycle with a request, and rises in the cycle after each word taken), and
* the store is not written or read for a pilot in cycle c (section 7.4 and 8.1).

The credit count in cycle c is the count in cycle c-1, less one for a request in
cycle c, plus one for a word taken in cycle c-1.

A word requested in cycle c enters the output FIFO at the end of cycle c+1.
``est_aircraft`` gives the aircraft and ``est_last`` marks word 31.

Estimates of symbol n must be read out before the aircraft's pilots of symbol
n+2 arrive, since those overwrite them. When the first pilot of a group for
aircraft a and store n mod 2 is accepted while a readout of aircraft a from
that store is queued or running, the readout is cut. A queued job is dropped and
costs no cycle. A running job (one that has made its first request but not its
last) makes its next request, from cycle p+1 and under the same conditions as
any request, as a cut word with zero data and ``est_last``, and ends. Either
raises ``READOUT_CUT``.

8 Correlations and track loops
==============================

8.1 Correlations
----------------

For a good group of aircraft a with symbol number n, the inter-pilot
correlation is enabled if ``prev_valid`` is set for a with symbol number n-1,
the same offset and the same epoch, judged at the group's first pilot. An offset that moved between
the two symbols rotates every bin by a different amount, so the comparison is
skipped for that symbol. When enabled, the estimate g(i) of pilot i of the
previous symbol is read from the other store in cycle p+2, for each pilot while
the group is still good (its entry is not cut, every pilot so far carries the
entry's aircraft, and it is one of the first 32).

With h(i) the estimates of pilot i, the correlations are

* Ct = sum over i and both antennas of h(i) conj(g(i)), when enabled;
* Cf = sum over i from 1 and both antennas of h(i) conj(h(i-1)).

Products are exact, (a + jb)(c - jd) = (ac + bd) + j(bc - ad), and the sums are
40-bit two's complement. The correlations of a group are finished at the end of
cycle p_last + 9, where p_last is the cycle of its last pilot.

8.2 Angle measurement
---------------------

The angle of a correlation (X, Y) is measured in units of 2^-16 turn.

1. Shift X and Y arithmetically right by the smallest k from 0 to 24 that
   brings both into -2^15 to 2^15 - 1.
2. If X < 0, take x = -X, y = -Y and z = 0x8000. Otherwise x = X, y = Y and z = 0.
3. For i from 0 to 11: if y >= 0, then x = x + (y >> i), y = y - (x >> i) and
   z = z + t(i); otherwise x = x - (y >> i), y = y + (x >> i) and z = z - t(i).
   Both updates use the values from before the step. x and y are 18-bit signed.
   t(i) = round(65536 atan(2^-i) / (2 pi)).
4. The angle is z, 16 bits, wrapping.

The angles of Ct and Cf are ready in cycle p_last + 22.

8.3 Loops
---------

Each aircraft has a frequency loop and a timing loop, with proportional shifts
``kp_f`` and ``kp_t`` and integral shifts ``ki_f`` and ``ki_t`` from its
configuration. The track state words hold ``f_integ``, ``f_corr``, ``t_integ``
and ``t_corr`` (32 bits each), ``offset_pred`` (16 bits, samples with 6
fraction bits) and the last angles.

* Frequency, only when the inter-pilot correlation was enabled, with the angle
  of Ct as e: E = sext32(e) << 7, ``f_integ`` += E >> ``ki_f``,
  ``f_corr_new`` = ``f_integ`` + (E >> ``kp_f``). The lane-state command adds
  ``f_corr_new`` - ``f_corr`` to ``freq_ref``.
* Timing, for every good group, with the angle of Cf as e:
  T = -(sext32(e) >> 5), ``t_integ`` += T >> ``ki_t``,
  ``t_corr`` = ``t_integ`` + (T >> ``kp_t``).
* Offset: with the target x = zext32(``offset_pred``) + ``t_corr`` (samples with
  6 fraction bits), the offset o(a) becomes clamp((x + 32) >> 6, 0, 1023) only
  when x differs from o(a) * 64 by 48 or more, in either direction. Otherwise
  it stays. The hysteresis of 0.75 sample keeps a delay that lies between two
  samples from moving the window on every symbol, except with ``kp_t`` = 1
  (see below). Each move skips the inter-pilot correlation of the next symbol
  (section 8.1). A configuration sets
  o(a) = clamp((zext32(``offset_pred``) + 32) >> 6, 0, 1023) directly.

The frequency loop settles for ``kp_f`` from 2 to 15 and ``ki_f`` from 1 to
15, except ``kp_f`` = 2 with ``ki_f`` = 1. The timing loop brings the window to
less than one sample from the symbol start for ``ki_t`` from 2 to 6 with any
``kp_t`` from 1 to 15.

The ranges follow from the loop law. For window n of an aircraft let r(n) be
the residual frequency (2^-32 turn per sample) and d(n) the timing error
(samples). The estimates of a window carry the residual phase of its middle
(sample 255.5), so the angle of Ct is 548 r(n) + 255.5 (r(n) - r(n-1)) in
2^-32 turn, and E = G m(n) with G = 548/512 and
m(n) = r(n) + (255.5/548)(r(n) - r(n-1)).
The angle of Cf turns by d(n)/32 turn per pilot step, so T = G m(n) samples
with G = 1 and m(n) = d(n). Group n sets the correction
c(n) = b (m(0) + ... + m(n)) + a m(n), with a = G 2^-kp and b = G 2^-ki, and
the error of window n+k is the error before the first correction less c(n).
Here k = 1 when the track update is written before the next window's batch is
formed (timing, section 5.1) or before its load cycle X (frequency, section
6.1), and k is 2 or 3 when it is written later. The frequency range, and
``kp_t`` and ``ki_t`` each from 1 to 15 for the timing loop, are those in which
every root of the characteristic equation lies inside the unit circle for k =
1, 2 and 3. At ``kp_f`` = 0 the proportional gain on r(n) is 1.57, and at
``kp_t`` = 0 the loop moves the offset by the whole measured error on every
symbol; both diverge.

The characteristic equation leaves out that the shifts truncate toward minus
infinity, that the offset moves in whole samples, and its hysteresis. With
them, the timing loop leaves the following, for k from 1 to 3 and for k that
changes from symbol to symbol.

* ``ki_t`` of 7 or more can leave an early error of less than
  2^(``ki_t`` - 6) samples. T >> ``ki_t`` is 0 for T from 0 to
  2^``ki_t`` - 1, so ``t_integ`` does not move, and the proportional term
  alone holds no correction. From ``ki_t`` = 10 on, that is any early error
  that Cf measures (under 16 samples). A late error of 1/64 sample or more
  always moves ``t_integ``.
* ``ki_t`` = 1 can leave the offset cycling when the update reaches a later
  window (k of 2 or 3): over up to five samples and up to about two samples
  from the symbol start, and with ``kp_t`` = 1, at k = 3 or with k changing,
  over more than Cf measures, so that the window is lost.
* A symbol start that lies between two samples can leave the offset stepping
  between them, so that the error left for ``ki_t`` from 2 to 6 is less than
  one sample but can come close to it. With ``kp_t`` = 1 the offset can step
  on every symbol, so that no inter-pilot correlation is enabled and the
  frequency loop stops. With ``kp_t`` of 2 or more and ``ki_t`` from 2 to 6 it
  steps on at most every second symbol.

In the frequency loop only shifts above 7 truncate, since E has seven zero
bits. The angle measurement of section 8.2 returns odd values, in units of
2^-16 turn: -3 and 3 nearest zero, then -7 and 7, and then steps of 10. For
``ki_f`` of 10 or more, E >> ``ki_f`` is 0 for a measured angle from 0 to
2^(``ki_f`` - 7) - 1, so a residual frequency that measures there stays: a
phase step of up to about 2^(``ki_f`` - 7) + 5 units per symbol, with any
``kp_f``. A residual that measures negative always moves ``f_integ``. For
``ki_f`` of 9 or less the truncation leaves nothing beyond the resolution of
the measurement, and the residual keeps moving within about 7 units per
symbol either side of zero (26 with ``ki_f`` = 1).

8.4 Track operations
--------------------

The track unit performs one operation at a time, in order of arrival: track
updates from the correlator, and configuration and position reports from the
packet interface. An update and a packet operation that arrive in the same
cycle are taken update first. A track update arrives in cycle p_last + 23. A packet
operation arrives in the cycle after the request's last word. Every operation
takes exactly six cycles, from the cycle it starts (its arrival cycle, or the
cycle after the previous operation's sixth cycle). In its sixth cycle it writes
the track state, updates the offset o(a) (visible from the next cycle) and
issues its lane-state command. The latency from finished correlations to written
track state is therefore at most 26 cycles.

The lane-state commands are as follows.

============ ===================================================================
Operation    Command
============ ===================================================================
update       ``freq_ref`` += ``f_corr_new`` - ``f_corr`` (only when enabled)
position     ``freq_ref`` = ``f_pred`` + ``f_corr``, ``rate`` = ``r_pred``
configure    ``phase_ref``, ``freq_ref``, ``rate`` from the packet, ``ref_valid`` = 0
============ ===================================================================

9 Packets
=========

9.1 Framing
-----------

Requests and replies are packets of 32-bit words. The first word is the header,
and ``last`` marks the final word. The header holds the type in bits 31:24, the
aircraft in bits 19:16 and the number of payload words in bits 7:0. Other bits
are ignored in requests and are zero in replies. A reply repeats the aircraft
of its request's header. The ``RESYNC`` error and event replies carry aircraft 0.

After a core reset the parser drops words up to and including the next word with
``pkt_in_last``, then sends an error reply with code ``RESYNC``. The host can
send any one-word packet for this. A packet of unknown type, or whose length
field, or whose position of ``last``, does not match its type, is dropped up to
its ``last`` word and answered with an error reply.

9.2 Requests
------------

The following table lists the requests.

====== ============= ====== =====================================================
Type   Name          Length Payload
====== ============= ====== =====================================================
0x01   configure     5      w1: bit 0 active, bits 11:8 ``kp_f``, 15:12 ``ki_f``,
                            19:16 ``kp_t``, 23:20 ``ki_t``; w2 phase; w3
                            frequency; w4 rate; w5: bits 30:16 seed, 15:0
                            ``offset_pred``
0x02   position      3      w1: bits 15:0 ``offset_pred``; w2 ``f_pred``; w3
                            ``r_pred``
0x03   read track    0      none
0x04   read status   0      none
====== ============= ====== =====================================================

Payload bits that the table does not name are ignored.

A configuration clears the aircraft's loop state (``f_integ``, ``f_corr``,
``t_integ``, ``t_corr``) and its ``prev_valid`` flag, sets the lane state and
the offset from ``offset_pred``, and sets the active flag, all in the sixth cycle
of its operation. A configuration that sets the active bit of an aircraft that is not active,
while 12 aircraft (6 with one lane) are active in cycle L+1, is refused with
the error ``TOO_MANY`` and changes nothing.

An unknown type (type 0 included) gives ``UNKNOWN_TYPE``, whatever its length.
A wrong length field, an early ``last`` and a missing ``last`` give
``BAD_LENGTH``.

9.3 Replies
-----------

The following table lists the replies.

====== ============= ====== =====================================================
Type   Name          Length Payload
====== ============= ====== =====================================================
0x81   configured    0      none
0x82   position ack  0      none
0x83   track         4      w1 offset o(a); w2 ``freq_ref``; w3 ``rate``;
                            w4 ``phase_ref``
0x84   status        2      w1 bits 15:0 active flags; w2 bits 7:0 symbol number
0x90   event         1      w1 bits 7:0 event flags (section 10)
0xFF   error         1      w1 error code: 1 ``RESYNC``, 2 ``UNKNOWN_TYPE``,
                            3 ``BAD_LENGTH``, 4 ``TOO_MANY``
====== ============= ====== =====================================================

9.4 Timing of requests and replies
----------------------------------

``pkt_in_ready`` is high whenever the core is out of reset and no request is
waiting for its reply. Let L be the cycle in which a request's last word is
taken. ``pkt_in_ready`` is low from cycle L+1 until the cycle after the reply's
last word is taken.

* Read track and read status: the payload is the state in cycle L+1, and the
  reply is ready in cycle L+2.
* Configure and position: the reply is ready in the cycle after the operation's
  sixth cycle.
* Errors: the reply is ready in cycle L+2.

A reply that is ready in cycle t can start in cycle t at the earliest
(section 10), and a reply started in cycle t shows its header from cycle t+1.
The words of a reply follow one per cycle while ``pkt_out_ready`` is high.

10 Events
=========

The following table lists the events. Events raised in one cycle are ORed into
a pending event word.

=== ==================== ================================ ==========================================
Bit Event                Raised when                      Raised in cycle
=== ==================== ================================ ==========================================
0   ``WINDOW_CUT``       a window is cut at the overwrite the cycle of the cut word's request
                         limit or by a gap
1   ``WINDOW_SKIPPED``   a stale window is skipped        the skip cycle (section 5.4)
2   ``SAMPLE_GAP``       the core sees a sample-domain    cycle g (section 4.4)
                         reset
3   ``READOUT_CUT``      an estimate readout is cut or    the cycle p of the first pilot that cuts
                         dropped                          the readout (section 7.5), for a dropped
                                                          job and for a running one
4   ``PILOT_ERROR``      a pilot group is not good        the cycle of the group's last pilot
                         (section 7.2)
5   ``START_OVERFLOW``   a symbol start finds the start   the arrival cycle of the flagged sample
                         queue full
6   ``QUEUE_OVERFLOW``   a window finds the window queue  the cycle of the window's last request
                         full
=== ==================== ================================ ==========================================

In each cycle in which the reply port is idle, the block starts a request's
reply if one is ready, and otherwise an event reply if events are pending. The
event reply carries the pending word as it stands in the cycle it starts, with
aircraft 0 in its header, and the pending word is cleared in that cycle. Events
raised in the start cycle or later wait for the next event reply. The reply
port is idle in a cycle if no reply word is held and none was taken as the last
word in the cycle before. So after a reply's last word is taken in cycle t, the
next header shows in cycle t+3 at the earliest.

11 Requests that meet on one resource
=====================================

The following table gives the outcome wherever two requests meet.

=================================== ============================================
Meeting                             Outcome
=================================== ============================================
ingress write and read, one bank    read first; the write waits (section 5.5)
read of a sample being overwritten  stale rule: skip or cut (section 5.4)
pilot write and readout, one store  pilot write first; the readout waits
inter-pilot read and readout        inter-pilot read first; the readout waits
pilots of symbol n+2, readout of n  readout cut (section 7.5)
load and lane-state command         load first, command on top (section 6.1)
track update and packet operation   order of arrival, update first on a tie (8.4)
request reply and event reply       request reply first when both are ready
two events in one cycle             both flags set in one event reply
=================================== ============================================
