<!-- ======================================================================== -->
<!-- README.md  Spinebill-ULFE block: what it is and where it stands        -->
<!-- ======================================================================== -->

# Spinebill-ULFE

Spinebill-ULFE (`ulfe`) is the per-aircraft Doppler-tracking uplink front end of
one sector carrier of an air-to-ground base station, on IHP SG13G2 at 115 MHz.
It buffers two antennas of 16-bit I/Q at 7.68 Msps in four 512x64 SRAM banks,
cuts each tracked aircraft's 512-sample window at its timing offset, removes the
aircraft's phase, frequency and frequency rate in one derotator lane that
alternates the antennas (a second lane is a build option), and sends the window
to the FFT. Returning pilot bins give least-squares channel
estimates for the equalizer and the correlations that drive a frequency loop
and a timing loop for each aircraft. The block is one flat level with seven
SRAM macros. The RTL of main (scheduler of facc9d2) synthesizes to 62,996
cells, and release-2's sign-off netlist holds 62,897 logic cells.

<img src="runs/release-3.png" alt="routed one-lane ulfe of run release-3, make signoff of bf75bdc fast-forwarded to 1240da5, the flow of b6ef858, before its routed repair" width="180">

The block is **not signed off**, and release 1.0 is not released (section
Release). Two complete `make signoff` runs of this session laid out the
one-lane block (`LANES` = 1, RTL of facc9d2) on the frozen die of
1,145.76 x 3,402.00 um. Release-2 (clean clone of 6a01e6c) brought the new
clock tree: the mux band on a tap of its own, leaves and gates balanced to
the mean and input registers clocked up to 0.30 ns later, for a port skew of
0.204 ns (0.530 in release-1) and the packet input path off the critical
list; setup missed by 0.144 ns on the scheduler's clock gate enables.
Release-3 (clean clone of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before its
routed repair) added a buffer in the channel for each outer bank's read data
pin and a slew step to the routed repair: no `A_DOUT` pin misses its
capacitance limit any more (60 in release-2) and 2 pins miss the slew limit
by 3.5 ps (17), but the placement moved and setup misses by 0.315 ns on the
packet input path. Both end SIGNOFF FAIL: the detailed router's antenna
round leaves the shared write data of the four banks shorted on Metal4 over
a bank (routing and LVS fail), and one register's clock pin sees about
255 ps of slew at typical. The fix for the short (antenna diodes fixed in
the channel rows, 2259713 and 1947707) is on main, placed but not routed.
Every miss other than the short stands in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it, and whether the target is met
or open; an open target names its row in `signoff/pending`. Runs are
described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Symbol throughput (`bench_symbol_cycles`) | at most 6,150 cycles | 6,143 (one lane, six aircraft) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Track update (`bench_track_latency_cycles`) | at most 26 cycles | 19 | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Bench against the reference model | 12 runs pass | 16 of 16 sign-off bench items at one lane, including the `pending_command` stage; 12 of 12 runs at two lanes (`scripts/bench_lanes.sh 2`) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2); `make ci` on a clean clone of 7a7d26b for two lanes | met |
| Coverage, lines and branches | 90% | pass (3 of 3) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Mutants caught, all and control | 85%, 70% | 25 of 30 (83.3%), 20 of 20 on facc9d2, whose five survivors are argued equivalent (pending row); 26 of 30 on 9035865 (release-1) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2); bench-4 | open (pending `ulfe:mutants:all`) |
| Setup at the slow corner, placed, func | within 5% of the period (-0.43 ns) | -0.069 ns, TNS -0.36 ns (ideal clocks) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Core clock | 115 MHz, setup met at every corner | -0.144 ns at best (release-2: func, slow, 23 endpoints, TNS -1.43 ns, the enables of the scheduler's lane-state clock gates); -0.315 ns in release-3 (21 endpoints, TNS -1.667 ns, `pkt_in_data[24]` to `u_packet_if.word_index[1]`); met at typical and fast | release-2 (`make signoff`, clean clone of 6a01e6c); release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | open (pending `ulfe:slack`) |
| Core clock, flow figures | (not a sign-off figure) | -0.136 and -0.171 ns at global route after repair; -0.144 and -0.385 ns extracted after the routed repair | release-2 (clean clone of 6a01e6c); release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | information |
| Hold, slow and fast corners | met | met at every corner and mode (worst +0.018 ns in release-2, +0.042 ns in release-3) | release-2 (clean clone of 6a01e6c); release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | met |
| Gate-level bench, synthesized and final netlists | 12 runs from 4 starts each | 24 of 24 pass | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Equivalence to synthesis and to the RTL | proved | pass (6 of 6 and 7 of 7, both inside the complete run) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Crossings, structure | listed schemes | pass (8 of 8, 6 of 6) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Clock tree, sign-off | clock slew 150 ps at typical, port skew 0.5 ns | port skew of `clk_core` 0.223 ns (met); clock slew at typical 253.9 ps at one pin, `u_symbol_buffer.pending_addr[4]_reg/CLK`, in func and shift | release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | open (pending `ulfe:clocks`) |
| Clock tree, own budget | specification 8.2 | release-3 at slow: `clk_core` insertion 3.318 to 3.810 ns (4.000) and 135 input registers 0.030 to 0.237 ns after the mean: met; global skew 0.492 ns (0.450), gate lead 1.172 ns (1.000), 22 tree pins over 0.230 ns: missed; 18 pins over 0.150 ns at typical, 2 at fast. Release-2 met the skew (0.420 ns) | own check `scripts/check_clocks.tcl` in release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair); release-2 (clean clone of 6a01e6c) | open (pending `check_clocks`) |
| Scan shift through every chain | all bits | 8 chains, 8,010 flip-flops, every bit matched (SCAN PASS) | own check `make scan-shift` in release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Four-state run after reset | no X on control outputs | none on the final netlist (FOUR-STATE PASS) | own check `make four-state-netlist` in release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Hand-off views against the layout | every Liberty arc and abstract pin matches | 29 of 29 pass at three corners, clock to output up to +58.6 ps (slow) | own check `make check_views` in release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Utilization at the floorplan | 53% | within the limit of `check_layout` (32 of 32 pass) with the RTL of facc9d2 | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Outline | 3:1, frozen die 1,145.76 x 3,402.00 um | 1,145.76 x 3,402.00 um, die area 3,897,876 um2 (goal met) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Withdrawn 2048x64 macro | none | none (removed from the run-time views) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | Metal2 to TopMetal1; `scripts/check_layout.tcl` 32 of 32 pass | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Routing | no overflow, clean | no global overflow; the detailed router reached 0 violations, and its antenna round left 21, shorts of two shared write data nets on Metal4 over banks 0 and 2; routing check 4 of 8 (FAIL). Release-2: one net, 4 of 7 | release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | open: not met (design review row "Router short across bank 2") |
| Outer banks' read data on TopMetal1 (R1) | every bit | every `A_DOUT` pin within its capacitance limit through a buffer fixed across the channel; the buffers' output nets on TopMetal1 in 39 (bank 0) and 40 (bank 3) of 64 cases | release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | met for the pin loads; the TopMetal1 split stays open (route-13) |
| Static IR drop | 2% per rail (0.5% the block's share) | 0.107% (1.29 mV) | release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | met |
| Antenna | none | none | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| LVS | clean | FAIL (10 of 11): the router's short of one net to VDD and VSS | release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | open: not met |
| DRC | clean | 0 markers | release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | met |
| Electrical limits | Liberty and macro limits | 9 capacitance pins over at slow, no `A_DOUT` among them (worst `_094851_/Y`, an `sg13g2_inv_1` whose net crosses banks 3 and 2, 383.4 fF against 300); 2 slew pins (bank `A_DIN[53]`, 0.5987 ns against 0.5952); fanout 16 on 2 clock buffers | release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | open (pending `ulfe:electrical`) |
| Power on the bench workload | reported | 32.83 mW (one lane) | release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | reported |
| Cells | 64,000 ceiling | 62,897 logic cells in the sign-off netlist of facc9d2 | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Early sign-off on the placed database, and CI | constrained, sdc, exceptions pass | pass (SIGNOFF PARTIAL, 4 checks); `make ci` passes in 22 min 32 s at 4 threads (function checks PARTIAL with the mutants row open, bench at two lanes, placement, floorplan check 43 of 43) | `make ci` on a clean clone of 7a7d26b (RTL facc9d2) | met |
| Complete sign-off run | SIGNOFF PASS | SIGNOFF FAIL: routing and LVS (the router's shorts); open: slack, clocks, electrical, mutants; 23 groups pass | release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | open: not signed off |
| `make signoff` from a clean checkout | SIGNOFF PASS | completed twice, SIGNOFF FAIL both times; release-2 in 3 h 48 min at 12 threads on the shared 15-core machine (sign-off command 69.8 min); release-3 sign-off command 59.9 min | release-2 (clean clone of 6a01e6c); release-3 (`make signoff` of bf75bdc, fast-forwarded to 1240da5, the flow of b6ef858, before the routed repair) | open: not signed off |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only its SIGNOFF PASS signs the block off), Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, and `jq`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, coverage, mutants, the bench at two lanes, the flow through placement, the early sign-off run on the placed database and the floorplan check |
| `make bench-lanes2` | the twelve bench runs with `LANES` = 2 (`scripts/bench_lanes.sh 2`) |
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make place` | setup, synthesis, floorplan, power grid and placement, each stage saving a database under `build/flow` |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make route eco finish gds views` | clock tree, global and detailed route, routed repair (`ECO_ROUNDS` rounds, each extracted first, then extracted and reported in `reports/5_eco_after.rpt`), final database, GDS and hand-off views (abstract, Liberty and SPEF at three corners, netlists, SDC; doc/integration.rst, section 9) |
| `make check_layout` | holds the final database to the floorplan and routing targets |
| `make check_views` | holds the views to the final layout, one corner per session (`check_views_broken` must fail) |
| `make check_clocks` | holds the clock trees of the final database to the budget of the block specification, section 8.2, one corner and mode per session |
| `make scan-shift`, `make four-state` | own scan shift and four-state simulations (`scan-shift-broken` and `four-state-broken` must fail) |
| `make signoff THREADS=n` | rebuilds the block from a clean checkout to GDS and views, runs the sign-off command on n cores with `--record` (its figures go to `runs/signoff.csv`) and the own checks (floorplan, layout, clocks, views, scan shift, four-state netlist), outside CI; about 3 h 16 min with `THREADS=12` on the 15-core development machine (run release-1) |

`build/` is a link to a folder under `/var/cache` on the development machine;
on a fresh checkout `make` creates it as a plain folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | cycle-exact reference model with a single 2,048-word buffer |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and run records |

## Release

Release 1.0 is **not signed off**. The latest complete candidates are
6a01e6c (run release-2, [runs/release-2.rst](runs/release-2.rst)) and
bf75bdc fast-forwarded to 1240da5, the flow of b6ef858, before its routed repair (run release-3,
[runs/release-3.rst](runs/release-3.rst)), each built and judged by `make
signoff THREADS=12` from a clean clone. The sign-off command's verdict was
SIGNOFF FAIL both times: routing and LVS failed on the detailed router's
shorts, and slack, clocks, electrical and mutants (25 of 30 on facc9d2)
were open. The own check `check_clocks` failed in both. The open misses
stand in `signoff/pending` with their best figure and cause, and the short
is a design review row, so `signoff run signoff/ulfe.toml --release` was
not run. Release-1 (864b909) is recorded in
[runs/release-1.rst](runs/release-1.rst).

## Open items

- The detailed router leaves the shared write data of the four banks shorted
  on Metal4 over a bank after its antenna round (release-2: `net27355`;
  release-3's route: `net27124` and `net27183`). The antenna repair put their
  diodes north of bank 0, since legal placement could not keep the flow's
  diodes in the blocked channels. 2259713 and 1947707 fix each such diode
  in the channel row beside its pin. `make ci` placed it (1842272, -0.100 ns
  with ideal clocks) and a trial built the clock tree on it (t10); it has
  not been routed.
- Setup misses by 0.144 ns on the enables of the scheduler's lane-state
  clock gates, which are clocked about 0.9 ns ahead of the registers that
  launch them (release-2), and by 0.315 ns on the packet input path in
  release-3, whose placement spread the packet input logic.
- The read buffers of bf75bdc keep every `A_DOUT` pin within its limit
  (release-3), though the global router still takes read data bits 32 to 63
  of banks 0 and 3 round the banks (route-13, cause not found). Nine other
  pins miss the capacitance limit (an address inverter south of bank 3 whose
  net crosses two banks, 383.4 fF against 300) and two the slew limit by
  3.5 ps (release-3).
- The clock tree misses its own gate lead (1.026 and 1.172 ns against 1.0),
  tree slew (21 and 22 pins over 230 ps at slow) and, in release-3, global
  skew (0.492 ns against 0.45), and one register south of bank 3 hangs
  on a gate copy in the mux band. Splitting each gate's registers by the
  region between macros (branch `cts-gate-regions`, trial cts-9) fixes the
  latter but raised the insertion delay over its budget at placement; it is
  not merged.
- The scheduler fix of facc9d2 relies on the track unit holding its
  command registers until a waiting command falls due, which four
  assertions check in simulation only, and the bench does not reach an
  update followed by a packet command in one due cycle (bench-3). On it the
  mutants bar is missed (25 of 30); the five survivors are argued
  equivalent in bench-4 and stand in `signoff/pending`, since the sign-off
  command's own proofs of them end undecided.
- The interface specification does not state the order of two commands of
  one aircraft that fall due in one cycle; the RTL follows the model's order
  of arrival. The track store table of the block specification (section
  4.3) does not match the RTL's word layout (found in bench-4, not changed).
- The scheduler's sort and snap paths are the deepest logic. A second
  re-timing pass (run retime-2) took the cells over the 64,000 ceiling and
  was not merged. Synthesis maps for area (no delay target in the ABC
  script).
- `LANES` = 2 is verified by the bench only, not laid out.
- The flow's own antenna check reads 4 nets after the routed repair of
  release-2, which the sign-off command's antenna check passes.
