.. ============================================================================
.. synth-1.rst  First full synthesis and the LANES setting
.. ============================================================================

=================================
Run synth-1: first full synthesis
=================================

1 Result
========

The first full synthesis of the complete RTL (all units at full size, seven
macros, ``LANES`` = 2) gave 67,031 cells including the macros, with 8,244
flip-flops and 192 clock gates. The flat netlist loses the unit names, so the
split by unit below comes from a second mapping that keeps the hierarchy
(82,066 cells, since no logic is shared across units there). Both mappings
use the slow-corner library.

The following table gives the cells by unit.

======================== ======== ==========
Unit                     Cells    Estimate
======================== ======== ==========
scheduler                22,634   1,500
correlator               12,090   2,500
derotator_lane (each)    11,427   6,500
track_unit                9,089   5,500
pilot_estimator           7,369   2,500
fft_output                1,712   1,300
ingress                   1,331   1,000
packet_if                 1,282   2,500
symbol_buffer               583   1,200
reset_sync (both)            12   in wrappers
======================== ======== ==========

2 Cause
=======

The estimates counted the scheduler as address and timing logic. The
phase-continuous load of each window keeps a lane state for each of the 16
aircraft (113 bits each, 1,808 flip-flops) with two 16x32 multipliers and wide
16-to-1 reads, which alone exceed the estimate tenfold. The correlator needs
four 16x16 products per cycle with pilots four cycles apart, pipelined over
four stages. The pilot estimator holds the window queue, the 32-job readout
queue and the flags of every aircraft in flip-flops.

3 LANES
=======

Only ``LANES`` = 2 is built. ``LANES`` = 1 would remove one derotator lane,
about 11,400 cells in the hierarchical mapping, and leave about 56,000 in the
flat netlist, still far above 32,000 and with half the aircraft. It was not
synthesized, because the one-lane datapath (one lane alternating antennas)
is not written. The planned 32,000 cells are not reached at either setting.
The size check of the sign-off command allows 1.5 times the specification's
64,000, so the netlist is within it, but above the 64,000 named as the
ceiling. This stays open.
