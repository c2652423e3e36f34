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
SRAM macros and 62,996 synthesized cells (RTL of facc9d2; 63,905 for the
laid-out RTL of 9035865).

<img src="runs/signoff-7.png" alt="routed one-lane ulfe after the routed repair, eco-7b (run signoff-7)" width="180">

The block is **not signed off**. The one-lane build (`LANES` = 1) is the one
laid out. After the re-timing of its five deepest units (9035865) it places
within 5% of the period, its clock tree keeps each clock gate beside its
registers and clocks the symbol buffer's banks from an advanced branch, and
global routing ends without overflow. The best layout so far is route-5
after the routed repair in two sizing rounds (eco-7b): the complete sign-off
run on it (signoff-7) passes every group except setup (-0.387 ns at slow,
111 endpoints, the enables of the scheduler's copied clock gates), the
electrical limits (the outer banks' read data that go round the banks load
`A_DOUT` with up to 274.5 fF against 64 fF, R1), the die-area goal (route-5's
die predates the frozen outline by 0.5%), the record and the rtl check inside that
run (it passes when run alone); DRC and LVS are clean and
routing has no violation. On the frozen die the detailed router left signal
wires over the macros (route-8a); Metal4 and Metal5 are now closed to it
there (route-9), and the bank inputs that must cross a bank still need tracks
of their own. `make signoff` from a clean checkout was started once
(route-8a) and stopped in detailed routing, so no release run exists. Setup,
electrical and die area stand in `signoff/pending`; the rtl and record
checks have no row (open items). The RTL is frozen at 9035865 and the die at
1,145.76 x 3,402.00 um ([runs/](runs/README.rst), section 2). Its one change
since, facc9d2, stops the scheduler from losing a lane-state command in the
bench's `pending_command` stage (runs bench-2 and bench-3) and is not laid out
yet.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it. Runs are described in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol throughput (`bench_symbol_cycles`) | at most 6,150 cycles | 6,143 (one lane, six aircraft) | function-5, RTL of 9035865 with the bench of a5949e0 |
| Track update (`bench_track_latency_cycles`) | at most 26 cycles | 19 | function-5, 9035865 |
| Bench against the reference model | 12 runs pass | 12 of 12 at one lane and at two lanes (`scripts/bench_lanes.sh 2`, 27.4 s of processor time); sign-off bench 16 of 16, `rtl_simulation_s` 30.1 s | bench-3, facc9d2 |
| Coverage, lines and branches | 90% | 99.5% and 99.1% | function-5, 9035865 |
| Mutants caught, all and control | 85%, 70% | 26 of 30 (86.7%), 20 of 20; one survivor argued equivalent | function-5, 9035865 |
| Setup at the slow corner, placed, func | within 5% of the period (-0.43 ns) | -0.102 ns, TNS -0.6 ns (ideal clocks) | route-5 (placement), 9035865 with the flow of 0c266af |
| Bank read path | met | +1.82 ns worst bank after the tree, with the advanced bank branch | route-5 (clock tree), 0c266af |
| Core clock | 115 MHz, setup met at every corner | -0.387 ns (func, slow), 111 endpoints, TNS -8.56 ns; +1.251 ns typical, +2.063 ns fast; -1.887 ns after route-5's earlier routed repair (signoff-5) | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Core clock, flow figures | (not a sign-off figure) | -0.248 ns at global route with setup repair on every endpoint (route-6's tree); -0.387 ns, TNS -5.9 ns, extracted after two sizing rounds on route-5's routed database | route-7 (grt-7b, eco-7b), flow of cfbe6fe and 242b127 |
| Hold, slow and fast corners | met | met at every corner and mode (worst +0.025 ns, fast) | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Gate-level bench, synthesized and final netlists | 12 runs from 4 starts each | 24 of 24 pass | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Equivalence to synthesis | proved | pass (6 of 6) | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Equivalence to the RTL | proved | fail inside the complete run on eco-7b (4 of 6 items, 1,957 of 8,020 registers); pass (7 of 7) when the check ran alone on the same database with the same draw, with `--seed 2`, and on route-5 before the routed repair (runs/signoff-7.rst, section 3) | signoff-7, signoff-7rtl1 and signoff-7rtl (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127); signoff-5prtl on route-5 before the routed repair (RTL 9035865, flow 0c266af) |
| Crossings, structure | listed schemes | pass | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Clock tree | specification 8.2 at slow; sign-off clock slew 150 ps at typical | sign-off clocks check passes (104 ps at typical, port skew 0.222 ns); own check: insertion 3.02 to 3.64 ns, gate lead 0.90 ns, bank leads 1.65 to 1.85 ns within budget, skew 0.622 ns and 34 tree pins over 230 ps at slow missed (slow and fast only, with the flow's extracted SPEF) | signoff-7 (configuration of 79d5e2d) and `scripts/check_clocks.tcl` of 79d5e2d (slow and fast; typical not run, no typical SPEF) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Scan shift through every chain | all bits | 8 chains, 8,039 flops, every bit matched | own check `scripts/scan_shift.sh` on the netlist of views-1 (flow of d75080e) from route-2 (RTL e3fb466, flow of 9219c86) |
| Four-state run after reset | no X on control outputs | none on the RTL and on route-2's final netlist | own checks `make four-state` and `scripts/four_state.sh --netlist` on route-2's netlist, e3fb466 with the flow of 9219c86; not run on 9035865 |
| Hand-off views against the layout | every Liberty arc and abstract pin matches | 29 of 29 pass on route-2 (views with the magic-derived extraction rules, since replaced) | own check `make check_views` (check of 001ec64) on views-1 (flow of d75080e) from route-2, e3fb466 |
| Utilization at the floorplan | 53% | 52.97% (core 1,128.5 x 3,386.9 um); 53.2% in the frozen die from the next build | route-5, 0c266af |
| Outline | 3:1, frozen die 1,145.76 x 3,402.00 um | 1,148.64 x 3,409.56 um in route-5 (sized before the die was frozen in the flow) | route-5, 0c266af; `DIE_SIZE` from 2ed4f85 |
| Withdrawn 2048x64 macro | none | none (removed from the run-time views) | route-5, 9035865 with the flow of 0c266af (the setup stage removes it from the run-time views) |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | Metal2 to TopMetal1, nothing on TopVia2 or TopMetal2 (32 of 32 checks of `scripts/check_layout.tcl` pass) | own check `make check_layout` of 79d5e2d on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Routing | no overflow, clean | no global overflow; 0 shorts, 0 rule violations, 0 opens after the routed repair | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Detailed routing with the margin obstructions | converges | 2,796 violations after 11 of 21 iterations (route-5: 489), nearly all signal wires against the supply over the macros; run stopped, obstructions taken out (f6f76f9) | route-8a (`make signoff` from a clean clone of cfbe6fe, stopped) |
| Outer banks' read data on TopMetal1 (R1) | every bit | 43 and 31 of 64 routed (20 and 22 in the guides); 42 and 43 of 64 in the guides with the margin obstructions of the next commit | route-5 (RTL 9035865, flow 0c266af); global-route trial on route-5's tree with the flow of f0bc0f5 (run route-6) |
| Static IR drop | 2% per rail | 0.092% (1.11 mV, VSS) | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Antenna | none | none | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| LVS | clean | clean | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| DRC | clean | 0 markers (862 rules) | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Power on the bench workload | reported | 34.24 mW (one lane) | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| Cells | 64,000 ceiling | 62,996 synthesized; 63,905 for the laid-out RTL | bench-3, facc9d2; route-4 and route-5 synthesis, 9035865 |
| Early sign-off on the placed database | constrained, sdc, exceptions pass | pass (SIGNOFF PARTIAL, 3 checks) | `make ci` run on 73e82ac |
| Complete sign-off run | SIGNOFF PASS | SIGNOFF FAIL: setup (-0.387 ns), electrical (83 capacitance, 2 slew, 3 fanout pins), die area goal (route-5's die), rtl (inside the complete run; passes alone), record (figures of signoff-4); every other group passes, DRC and LVS clean | signoff-7 (configuration of 79d5e2d) on eco-7b: route-5 (RTL 9035865, flow 0c266af) after the routed repair in two sizing rounds (flow of 242b127) |
| `make signoff` from a clean checkout | SIGNOFF PASS | not completed: route-8a reached detailed routing in 32 minutes (synthesis to global route at 12 threads) and was stopped 2 hours 19 minutes in | route-8a, cfbe6fe |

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
| `make signoff THREADS=n` | rebuilds the block from a clean checkout to GDS and views, runs the sign-off command on n cores with `--record` (its figures go to `runs/signoff.csv`) and the own checks (floorplan, layout, clocks, views, scan shift, four-state netlist), outside CI |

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

## Open items

- The block is not signed off. On eco-7b (route-5 after the routed repair in
  two sizing rounds) setup misses by 0.387 ns (111 endpoints), 83
  capacitance, 2 slew and 3 fanout pins miss, the die misses the area goal
  and the rtl check failed inside the complete run, though it passes alone
  (runs signoff-6, signoff-7). Setup, electrical and die area stand in
  `signoff/pending`, with the own clock check. The rtl check and the record
  check (`runs/signoff.csv` still holds signoff-4's figures, which the next
  `make signoff` rewrites) have no pending row: the next complete run
  decides them.
- The scheduler's sort and snap paths and the enables of its lane-state
  clock gates are the deepest logic (about 9.5 ns). A second re-timing pass
  (run retime-2) took the cells over the 64,000 ceiling and was not merged.
  Synthesis maps for area (no delay target in the ABC script).
- R1 is not met: 43 and 31 of the outer banks' 64 read data nets are routed
  on TopMetal1 in route-5; the rest go round the banks and load `A_DOUT` with
  up to 274.5 fF. Obstructions in the die margin (route-6, global route only)
  take the guides to 42 and 44.
- On route-5 the routed repair's incremental routes cleared the router's
  shorts (signoff-7: 0 violations, DRC and LVS clean). On the frozen die with
  the margin obstructions the router left 2,796 violations over the macros
  (route-8a); with Metal4 and Metal5 closed over the macros 513 remain after
  eleven iterations (route-9), the bank inputs that must cross bank 1 or 2
  and nets across the estimate stores.
- The clock tree misses its own budget on eco-7b: global skew 0.622 ns
  against 0.45 ns at slow, and slew at 34 tree pins over 230 ps at slow, the
  worst at leaf buffer inputs whose branch buffers the tree builder left at
  the macros' blockage edges, up to 1.1 mm away (route-7). The sign-off
  command's clocks check, on register pins, passes.
- Route-5's die (1,148.64 x 3,409.56 um) is 0.5% over the frozen area; the
  flow now fixes the die (route-6).
- The hand-off views were last built on route-2, with extraction rules that
  the flow no longer uses; views, `check_views`, scan shift and the
  four-state run were not run on route-5 or eco-7b. `check_layout` passes on
  eco-7b (32 of 32).
- Four mutants survive within the bars (26 of 30); one is equivalent, the
  other three are argued in runs/function-1.rst.
- The scheduler of facc9d2 applies both lane-state commands when a command
  that waited for two loads of its aircraft meets the next one (design
  review, run bench-3). The bench reaches a configure followed by an update,
  not an update followed by a packet command, and coverage, mutants and
  layout have not been run on it.
- `LANES` = 2 is verified by the bench only, not laid out.
- `make signoff` from a clean checkout was started once (route-8a, cfbe6fe)
  and stopped in detailed routing; no run has completed, so 1.0 is not
  released.
- Obstructing Metal2 to Metal5 over the macros before global route cost
  2.3 ns there (route-8b) and was not kept; the flow closes Metal4 and
  Metal5 to the detailed router only (1ebf3ce).
- The worst remaining setup paths after the routed repair are the enables
  of the scheduler's lane-state clock gates, whose copies are clocked about
  0.87 ns ahead of the registers that launch the enables (route-7).
