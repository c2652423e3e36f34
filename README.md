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

<img src="runs/release-7.png" alt="routed one-lane ulfe of run release-7, make signoff of a17d8eb" width="180">

The block is **not signed off**, and release 1.0 is not released (section
Release). The latest complete `make signoff` run, release-7 (clean clone of
a17d8eb, one-lane block, `LANES` = 1, RTL of facc9d2, on the frozen die of
1,145.76 x 3,402.00 um), ended SIGNOFF FAIL: DRC found 58 NW.b markers between channel cells two
sites apart (206101f puts them three sites apart; not routed), and the
clocks group failed on a pending row that was no longer needed. The antenna diodes fixed in the
channel rows beside the banks' input pins ended the router's shorts of
releases 2 and 3: the router and the routed repair end at 0 violations, and
routing and LVS pass. The sign-off clock slew and port skew are met, no pin
misses its slew or capacitance limit, and setup misses by 0.148 ns at the
slow corner (55 endpoints); two clock tree buffers drive 16 loads against
8, and the mutants stay at 25 of 30. Releases 4 to 6 of the same day
stopped early (the channel diodes' spacing, then a packet placement that
moved the critical path; runs/release-4.rst to release-6.rst). Every miss
stands in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it, and whether the target is met
or open; an open target names its row in `signoff/pending`. Runs are
described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Symbol throughput (`bench_symbol_cycles`) | at most 6,150 cycles | 6,143 (one lane, six aircraft) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Track update (`bench_track_latency_cycles`) | at most 26 cycles | 19 | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Bench against the reference model | 12 runs pass | 16 of 16 sign-off bench items at one lane, including the `pending_command` stage; 12 of 12 runs at two lanes (`scripts/bench_lanes.sh 2`) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2); `make ci` on a clean clone of 035ee13 for two lanes (BENCH_LANES PASS) | met |
| Coverage, lines and branches | 90% | pass (3 of 3) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Mutants caught, all and control | 85%, 70% | 25 of 30 (83.3%), 20 of 20 on facc9d2, whose five survivors are argued equivalent (pending row) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2); bench-4 | open (pending `ulfe:mutants:all`) |
| Setup at the slow corner, placed, func | within 5% of the period (-0.43 ns) | -0.054 ns, TNS -0.36 ns (ideal clocks) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Core clock | 115 MHz, setup met at every corner | -0.148 ns at slow in func (55 endpoints, TNS -3.304 ns, `cmd_valid_reg` to `u_scheduler.freq_ref[318]_reg`); met at typical and fast. Release-2 (clean clone of 6a01e6c) read -0.144 ns, release-3 (bf75bdc fast-forwarded to 1240da5) -0.315 ns | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | open (pending `ulfe:slack`) |
| Core clock, flow figures | (not a sign-off figure) | -0.180 ns after the tree, -0.231 ns at global route after repair, -0.164 ns extracted after the routed repair | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | information |
| Hold, slow and fast corners | met | met at every corner and mode (worst +0.048 ns) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Gate-level bench, synthesized and final netlists | 12 runs from 4 starts each | 24 of 24 pass | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Equivalence to synthesis and to the RTL | proved | pass (6 of 6 and 7 of 7, both inside the complete run) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Crossings, structure | listed schemes | pass (8 of 8, 6 of 6) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Clock tree, sign-off | clock slew 150 ps at typical, port skew 0.5 ns | clock slew at typical 64.9 ps at most; port skew of `clk_core` 0.216 ns at slow; the group failed only on its stale pending row (`ulfe:clocks`, now removed) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | figures met; the group itself failed on its stale pending row, which was removed after the run and has not been judged by a new run |
| Clock tree, own budget | specification 8.2 | release-7 at slow: `clk_core` insertion 3.364 to 3.956 ns (4.000) and 63 input registers -0.005 to 0.228 ns after the mean: met; global skew 0.593 ns (0.450), gate lead 1.085 ns (1.000), 12 tree pins over 0.230 ns: missed; 10 pins over 0.150 ns at typical, none at fast | own check `scripts/check_clocks.tcl` in release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | open (pending `check_clocks`) |
| Scan shift through every chain | all bits | 8 chains, 8,010 flip-flops, every bit matched (SCAN PASS) | own check `make scan-shift` in release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Four-state run after reset | no X on control outputs | none on the final netlist (FOUR-STATE PASS) | own check `make four-state-netlist` in release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Hand-off views against the layout | every Liberty arc and abstract pin matches | 29 of 29 pass at three corners | own check `make check_views` in release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Utilization at the floorplan | 53% | within the limit of `check_layout` (32 of 32 pass) with the RTL of facc9d2 | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Outline | 3:1, frozen die 1,145.76 x 3,402.00 um | 1,145.76 x 3,402.00 um, die area 3,897,876 um2 (goal met) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Withdrawn 2048x64 macro | none | none (removed from the run-time views) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | Metal2 to TopMetal1; `scripts/check_layout.tcl` 32 of 32 pass | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Routing | no overflow, clean | no global overflow; the detailed router, its antenna round (55 nets) and both routed repair rounds end at 0 violations; routing check 6 of 6 (PASS) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Outer banks' read data on TopMetal1 (R1) | every bit | every `A_DOUT` pin within its capacitance limit through a buffer fixed across the channel (the worst macro output pin, `est_store1` `A_DOUT[34]`, 59.8 fF against 64) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met for the pin loads; the global router's TopMetal1 split stays open (route-13) |
| Static IR drop | 2% per rail (0.5% the block's share) | VDD 0.082% (0.983 mV), VSS 0.091% (1.1 mV) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Antenna | none | none | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| LVS | clean | PASS (11 of 11) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| DRC | clean | FAIL (3 of 4): 58 NW.b markers between channel cells two sites apart; fixed by 206101f (three sites), not routed | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | open (pending `ulfe:drc`) |
| Electrical limits | Liberty and macro limits | no slew or capacitance pin over; fanout 16 against 8 at two clock tree root buffers (`clkbuf_0__053280_`, `clkbuf_0_u_scheduler.u_list_gate.u_cell_copy5_gclk`); 2f927f9 splits them, not laid out | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | open (pending `ulfe:electrical`) |
| Power on the bench workload | reported | 32.78 mW (one lane) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | reported |
| Cells | 64,000 ceiling | 62,989 cells in synthesis (`synth_cells`) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | met |
| Early sign-off on the placed database, and CI | constrained, sdc, exceptions pass | pass (SIGNOFF PARTIAL, 4 checks); `make ci` passes in 18 min 51 s at 4 threads beside other runs (function checks PARTIAL with the mutants row open, bench at two lanes, placement, floorplan check 43 of 43) | `make ci` on a clean clone of 035ee13 (RTL facc9d2) | met |
| Complete sign-off run | SIGNOFF PASS | SIGNOFF FAIL: drc (NW.b in the channels) and clocks (a stale pending row); open: slack, electrical, mutants; 24 groups pass, routing and LVS among them | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | open: not signed off |
| `make signoff` from a clean checkout | SIGNOFF PASS | completed four times, SIGNOFF FAIL each time; release-7 in 2 h 52 min 43 s at 12 threads, mostly alone on the 15-core machine (sign-off command 51 min 37 s); releases 4 to 6 stopped early (runs/release-4.rst to release-6.rst) | release-7 (`make signoff`, clean clone of a17d8eb, RTL facc9d2) | open: not signed off |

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
| `make signoff THREADS=n` | rebuilds the block from a clean checkout to GDS and views, runs the sign-off command on n cores with `--record` (its figures go to `runs/signoff.csv`) and the own checks (floorplan, layout, clocks, views, scan shift, four-state netlist), outside CI; 2 h 53 min with `THREADS=12` on the 15-core development machine (run release-7) |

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

Release 1.0 is **not signed off**. The latest complete candidate is a17d8eb
(run release-7, [runs/release-7.rst](runs/release-7.rst)), built and judged
by `make signoff THREADS=12` from a clean clone. The sign-off command's
verdict was SIGNOFF FAIL: DRC failed on 58 NW.b markers between channel
cells (fixed on main by 206101f, not routed), the clocks group failed only
on a pending row that its fix had made stale (removed), and slack (-0.148
ns), electrical (fanout 16 on two clock buffers, fixed on main by 2f927f9,
not laid out) and mutants (25 of 30) were open. The own check
`check_clocks` failed. The open misses stand in `signoff/pending` with their
best figure and cause, so `signoff run signoff/ulfe.toml --release` was not
run. Earlier candidates are recorded in [runs/release-1.rst](runs/release-1.rst)
to [runs/release-3.rst](runs/release-3.rst).

## Open items

- Setup misses by 0.148 ns at slow (release-7, 55 endpoints, the
  scheduler's command-to-frequency paths); earlier releases missed on the
  lane-state clock gate enables (0.144 ns) and the packet input path
  (0.315 ns). The routed repair only resizes, and each of its rounds ends
  its table at about +0.002 ns while the extraction after it reads
  0.13 to 0.2 ns worse; four rounds ended at -0.198 ns against -0.164 ns
  after two (release-7 and trial t14).
- Fixing the packet port logic in the north band (`PACKET_BAND`, off) helps
  the packet input path but drags `op_kind_reg` away from the track unit,
  whose store enable it reaches through `op_valid`; a register between
  `op_valid` and the track unit's start logic would fix it at the cause
  and is not made (release-6).
- Two fixes on main are not laid out: channel cells three sites apart for
  NW.b (206101f) and the split of clock tree buffers over the fanout limit
  (2f927f9). A placement with both (trial t11) passed the tree stage, but
  its global route overflowed on 47 edges at the banks' east corners, as
  release-6's did on 24 and release-7's did not; the cause of that
  overflow is not known.
- The clock tree misses its own budget: global skew 0.593 ns (0.45), gate
  lead 1.085 ns (1.0) and tree slew at 12 pins (release-7). Splitting each
  gate's registers by the region between macros (branch `cts-gate-regions`,
  trials cts-9 and cts-10) is not merged. The global router still takes
  read data bits 32 to 63 of banks 0 and 3 round the banks (route-13, cause
  not found), which the read buffers make harmless for the pin loads.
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
