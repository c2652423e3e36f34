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
SRAM macros. The RTL of main (scheduler of facc9d2) synthesizes to 62,989
cells, 62,897 without buffers and ties (runs release-12 and release-13).

<img src="runs/release-13.png" alt="routed one-lane ulfe of run release-13, make signoff of ff25e40" width="180">

The block is **not signed off**, and release 1.0 is not released (section
Release). The latest complete `make signoff` run, release-13 (clean clone of
ff25e40, one-lane block, `LANES` = 1, RTL of facc9d2, on the frozen die of
1,145.76 x 3,402.00 um), ended SIGNOFF OPEN: no group of the sign-off
command failed, 28 passed, DRC, LVS, routing, antenna, slack, electrical,
clocks and IR among them, and the one open item is the mutants bar (25 of 30
caught against 26). The five survivors change no output under the inputs
that the interface specification allows, and two of them fall under the
command's own replacement rules, which it does not settle on this design; the
item stands in `signoff/pending` as a `tool:` row. Setup is met at every
corner (+0.066 ns at slow), and every own check passed in the run, the clock
budget among them (skew 0.422 ns against 0.45, gate lead 0.973 ns against
1.0 at slow).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it, and whether the target is met
or open; an open target names its row in `signoff/pending`. Runs are
described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Symbol throughput (`bench_symbol_cycles`) | at most 6,150 cycles | 6,143 (one lane, six aircraft) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Track update (`bench_track_latency_cycles`) | at most 26 cycles | 19 | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Bench against the reference model | 12 runs pass | 16 of 16 sign-off bench items at one lane, including the `pending_command` stage; 12 of 12 runs at two lanes (`scripts/bench_lanes.sh 2`) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2); `.ci/run` on a clean clone of db4a3ce for two lanes (BENCH_LANES PASS, 12 of 12) | met |
| Coverage, lines and branches | 90% | 99.5% of lines, 99.2% of branches (3 of 3) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Mutants caught, all and control | 85%, 70% | 25 of 30 (83.3%), control 100%, on facc9d2, the same five survivors in release-9 to release-13, mutants-1 and mutants-2; the five survivors change no output under the inputs that the interface specification allows (run bench-4), and two of them (13, 15) fall under the command's own replacement rules, which it does not settle on this design | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2); mutants-1 (`signoff run --only mutants`, clean clone of ff25e40, RTL facc9d2); mutants-2 (the same on 6d237b0, RTL facc9d2); bench-4 (RTL facc9d2) | open (pending `ulfe:mutants:all`, a `tool:` row) |
| Setup at the slow corner, placed, func | within 5% of the period (-0.43 ns) | -0.112 ns, TNS -0.89 ns (ideal clocks) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Core clock | 115 MHz, setup met at every corner | +0.066 ns at slow in func (`cfg_aircraft[1]_reg` to the enable of the clock gate `u_scheduler.g_state[6].u_rate_gate.u_cell`), +1.518 ns at typical, +2.245 ns at fast; at slow in shift setup +3.151 ns and recovery +1.389 ns. Release-12 read +0.086 ns on the same path; release-11 read +0.028 ns at the packet input `pkt_in_data[25]`, which the routed repair now buffers at its pin (fc1b617) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Core clock, flow figures | (not a sign-off figure) | -0.636 ns after the tree, -0.193 ns at global route after repair, -0.354 ns extracted after routing, +0.066 ns extracted after the routed repair (margin 0.15 ns), which the sign-off command reads to the digit | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | information |
| Hold, slow and fast corners | met | met at every corner and mode (worst +0.050 ns at fast) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Gate-level bench, synthesized and final netlists | 12 runs from 4 starts each | 24 of 24 pass | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Equivalence to synthesis and to the RTL | proved | pass (6 of 6 and 7 of 7, both inside the complete run; 47 of 26,295 compare points to the RTL rest on random cycles, as the command notes) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Crossings, structure | listed schemes | pass (8 of 8, 6 of 6) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Clock tree, sign-off | clock slew 150 ps at typical, port skew 0.5 ns | clock slew at typical 59.1 ps at most; port skew 0.224 ns; the command's clock skew figure 0.417 ns (release-12: 0.431 ns, release-11: 0.536 ns); clocks group PASS (16 of 16) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Clock tree, own budget | specification 8.2 | met at every corner in func and shift (15 of 15 at slow, 4 of 4 at typical and fast). At slow in func: `clk_core` insertion 3.394 to 3.816 ns (4.000), banks' lead 0.963 to 1.304 ns (0.600 to 2.200), 87 input registers -0.018 to 0.236 ns after the mean (-0.100 to 0.450), global skew 0.422 ns (0.450), gate lead 0.973 ns at `_108195__copy1` (1.000), tree slew at most 0.205 ns (0.230; 0.131 ns at typical against 0.150). Release-11 missed skew (0.563 ns) and gate lead (1.041 ns) | own check `scripts/check_clocks.tcl` in release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Scan shift through every chain | all bits | 8 chains, 8,010 flip-flops, every bit matched (SCAN PASS) | own check `make scan-shift` in release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Four-state run after reset | no X on control outputs | none on the final netlist (FOUR-STATE PASS) | own check `make four-state-netlist` in release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Hand-off views against the layout | every Liberty arc and abstract pin matches | 29 of 29 pass at three corners | own check `make check_views` in release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Utilization at the floorplan | 53% | 53.09% at the floorplan; within the limit of `check_layout` (32 of 32 pass) with the RTL of facc9d2 | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Outline | 3:1, frozen die 1,145.76 x 3,402.00 um | 1,145.76 x 3,402.00 um, die area 3,897,876 um2 (goal met) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Withdrawn 2048x64 macro | none | none (removed from the run-time views) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | Metal2 to TopMetal1; `scripts/check_layout.tcl` 32 of 32 pass | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Routing | no overflow, clean | no overflow in any global route (the stage's own check, PASS); the detailed router and both routed repair rounds end at 0 violations; routing check 6 of 6 (PASS) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Outer banks' read data on TopMetal1 (R1) | every bit | every `A_DOUT` pin within its capacitance limit through a buffer fixed across the channel (macros group 11 of 11); after routing 47 of bank 0's and 46 of bank 3's 64 read buffer outputs use TopMetal1, the rest run round the banks' east ends | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met for the pin loads; the global router's TopMetal1 split stays open (release-8, section 2) |
| Static IR drop | 2% per rail (0.5% the block's share) | 0.157% (1.89 mV) at the worst rail | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Antenna | none | none (antenna group PASS) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| LVS | clean | PASS (11 of 11) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| DRC | clean | PASS (3 of 3): no marker of the sign-off deck (the macros are black boxes) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Electrical limits | Liberty and macro limits | no slew, capacitance or fanout pin over at any corner; worst slew `sym_bank0` `A_DIN[55]` 0.5808 ns against 0.5952 at slow, worst capacitance `est_store0` `A_DOUT[13]` 56.24 fF against 64; the routed repair buffers every store output over 0.060 pF beside its pin (d4d20cf; four in this run) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Power on the bench workload | reported | 33.36 mW (one lane; clock 19.76 mW) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | reported |
| Cells | 64,000 ceiling | 62,989 cells in synthesis (`synth_cells`) | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | met |
| Early sign-off on the placed database, and CI | constrained, sdc, exceptions pass | pass (SIGNOFF PARTIAL, 4 checks); `.ci/run` (`make ci` at 8 threads) passes in 14 min 13 s with an empty HOME and a clean environment, exit status 0, alone on the 15-core machine (function checks PARTIAL with the mutants row open, bench at two lanes, placement with the 45.36 um channels, floorplan check 43 of 43) | `.ci/run` on a clean clone of db4a3ce (RTL facc9d2) | met |
| Complete sign-off run | SIGNOFF PASS | SIGNOFF OPEN: no group failed; open: mutants (its `tool:` row); 28 groups pass, slack, electrical, DRC, routing, LVS, antenna and clocks among them | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | open: not signed off |
| `make signoff` from a clean checkout | SIGNOFF PASS | completed nine times, never SIGNOFF PASS; release-13 in 2 h 26 min 18 s at 12 threads alone on a replaced machine (sign-off command 43 min 48 s), exit status 0: every own check passed, the sign-off command ended SIGNOFF OPEN on the mutants row | release-13 (`make signoff`, clean clone of ff25e40, RTL facc9d2) | open: not signed off |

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
| `make route eco finish gds views` | clock tree, global route (the stage fails when any of its routes ends with overflow, `scripts/check_grt_log.py`; `GRT_ALLOW_OVERFLOW=1` lets a trial go on), detailed route, routed repair (`ECO_ROUNDS` rounds, each extracted first, then extracted and reported in `reports/5_eco_after.rpt`), final database, GDS and hand-off views (abstract, Liberty and SPEF at three corners, netlists, SDC; doc/integration.rst, section 9) |
| `make check_layout` | holds the final database to the floorplan and routing targets |
| `make check_views` | holds the views to the final layout, one corner per session (`check_views_broken` must fail) |
| `make check_clocks` | holds the clock trees of the final database to the budget of the block specification, section 8.2, one corner and mode per session |
| `make scan-shift`, `make four-state` | own scan shift and four-state simulations (`scan-shift-broken` and `four-state-broken` must fail) |
| `make signoff THREADS=n` | rebuilds the block from a clean checkout to GDS and views, runs the sign-off command on n cores with `--record` (its figures go to `runs/signoff.csv`) and the own checks (floorplan, layout, clocks, views, scan shift, four-state netlist), outside CI; 2 h 53 min with `THREADS=12` alone on the 15-core development machine (run release-7), 4 h 12 min, 4 h 37 min and 4 h 0 min with trials beside it (runs release-9, release-10 and release-11), 2 h 38 min with a three-thread trial beside it for its first hour (run release-12), 2 h 26 min alone on a replaced machine of the same kind (run release-13) |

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

Release 1.0 is **not signed off**. The latest complete candidate is ff25e40
(run release-13, [runs/release-13.rst](runs/release-13.rst)), built and
judged by `make signoff THREADS=12` from a clean clone. The sign-off
command's verdict was SIGNOFF OPEN: every group passed but mutants (25 of
30), whose row in `signoff/pending` starts with `tool:`. DRC, LVS, routing,
antenna, slack, electrical, clocks, IR, gate-level simulation and
equivalence passed, and every own check passed (`make signoff` exit
status 0). Since the mutants bar is missed, `signoff run
signoff/ulfe.toml --release` was not run.
Earlier candidates are recorded in [runs/release-1.rst](runs/release-1.rst)
to [runs/release-12.rst](runs/release-12.rst).

## Open items

- The mutants bar is missed: 25 of 30 caught against 26 (release-9 to
  release-13). The command keeps two survivors that its own rules replace:
  mutant 15 is a combinational identity (bit 0 takes no part in
  `queue_left >= 2`), and mutant 13 changes only reads that no output
  uses, its set-aside case for RAM pins; on this flat design neither its
  proofs nor its RAM analysis settle them, so the pending row starts with
  `tool:`, and run bench-4 is the own check that stands in. The other
  three (1, 14, 29) change no port under any input that the interface
  specification allows (bench-4, argument and probe counts for each), so
  no test can catch them; none was swapped for one that passes. A longer
  `patience` does not reach the command's proofs (20 s of CPU each at
  patience 4 and 40). Tried again on 28 December on a replaced machine
  with the configuration unchanged (run mutants-1), and again in a new
  session (run mutants-2): the same result.
- Fixing the packet port logic in the north band (`PACKET_BAND`, off) helps
  the packet input path but drags `op_kind_reg` away from the track unit,
  whose store enable it reaches through `op_valid`; a register between
  `op_valid` and the track unit's start logic would fix it at the cause
  and is not made (release-6).
- The global router carries only 70 to 100 of the 141 nets that cross each
  inner bank over it on TopMetal1 and sends the rest round the banks' east
  ends; with channels of 30.24 um that overflowed (release-6, release-8),
  and the channels are now 45.36 um wide (release-9 to release-13: no
  overflow; release-12 and release-13: 47 and 46 read data nets of banks 0 and 3 on
  TopMetal1 after routing). Why the
  router does not fill the TopMetal1 columns over the banks is not known
  (release-8, section 2); the detoured nets cost setup before repair.
- Design repair to a data slew of 1.0 ns (branch `data-slew`, trial t16)
  helped at the tree and not at global route, with 6,000 buffers more; not
  merged. Global route's setup repair leaves chains of single-fanout
  `sg13g2_buf_1` repair buffers (74 chained cells in trial t15), which
  cannot be taken out there (the tool stopped in the global router).
- The clock tree meets its own budget since release-12, with little
  margin at slow: global skew 0.425 and 0.422 ns against 0.450 and gate
  lead 0.967 and 0.973 ns against 1.000 (release-12 and release-13). The balancing that got it there (b5b17e3:
  delay-only balancing of early gates and leaves on the global routes,
  gate lead caps, fewer delay cells in front of the mux band tap) was
  judged at global route in trials t22 to t27; release-10 and release-11
  missed skew (0.542 and 0.563 ns) and gate lead. Splitting each gate's
  registers by the region between macros (branch `cts-gate-regions`,
  trials cts-9 and cts-10) is not merged.
- The routed repair reads the port budgets from the register that the
  sign-off command takes as the mean only since fc1b617; the stages
  before routing still read the SDC before their parasitics, so their
  port slack can be off by about 0.07 ns (run eco-t28). The packet inputs
  and four store outputs get their buffers in the routed repair, not at
  placement (doc/design_review.rst).
- The scheduler fix of facc9d2 relies on the track unit holding its
  command registers until a waiting command falls due, which four
  assertions check in simulation only, and the bench does not reach an
  update followed by a packet command in one due cycle (bench-3).
- The scheduler's sort and snap paths are the deepest logic. A second
  re-timing pass (run retime-2) took the cells over the 64,000 ceiling and
  was not merged. Synthesis maps for area (no delay target in the ABC
  script).
- `LANES` = 2 is verified by the bench only, not laid out.
- The offset hysteresis does not stop a delay between two samples from
  moving the window: with `kp_t` = 1 the offset can step on every symbol,
  which skips every inter-pilot correlation and so stops the frequency
  loop, and with `kp_t` of 2 or more and `ki_t` from 2 to 6 on at most every
  second symbol; `ki_t` of 7 or more leaves an early timing error and
  `ki_t` = 1 can cycle (interface specification 8.3, run loop-1). The loop
  law is kept as written, and the bench never closes the loop.
- The integration notes (doc/integration.rst) give the outline, clock,
  supply, IR, scan, view-check and broken-view figures from release-13
  (the pin table from release-9, whose pins the later runs keep).
- The broken-input checks (`check_views_broken`, `scan-shift-broken`,
  `four-state-broken`) are outside `make signoff`; they ran after it on
  the builds of release-10 to release-13 and each failed its faulty input
  (runs/release-13.rst, section 5). The sign-off command's logs of its
  proofs of the five surviving mutants are empty, and only those (runs
  mutants-1 and mutants-2); they are its only sequential proofs (`dprove`
  under a CPU limit of 20 s), and it reports no time-out, so whether the proofs of 13 and 15 ended undecided or found a
  difference under inputs outside the interface specification is not
  known.
- The flow's own antenna check reads 4 nets after the routed repair of
  release-2, which the sign-off command's antenna check passes.
