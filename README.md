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
SRAM macros and 63,905 synthesized cells (re-timed RTL of 9035865).

<img src="runs/route-5.png" alt="routed one-lane ulfe, run route-5" width="180">

The block is **not signed off**. The one-lane build (`LANES` = 1) is the one
laid out. After the re-timing of its five deepest units (9035865) it places
within 5% of the period (-0.102 ns, run route-5), its clock tree keeps each
clock gate beside its registers and clocks the symbol buffer's banks from an
advanced branch, and global routing ends without overflow (run route-5), so
detailed routing ran on it. The RTL freeze moves to 9035865 and the die stays
at the frozen 1,145.76 x 3,402.00 um from the next build on; route-5 itself
was floorplanned from the cell area and came out at 1,148.64 x 3,409.56 um.
The last complete sign-off run (signoff-3, on route-2 of the previous RTL)
found DRC and LVS errors only at the router's shorts against the straps, and
its misses stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it. Runs are described in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol throughput (`bench_symbol_cycles`) | at most 6,150 cycles | 6,143 (one lane, six aircraft) | function-2 (`signoff run --only lock,design,bench,coverage,mutants`), e3fb466 |
| Track update (`bench_track_latency_cycles`) | at most 26 cycles | 19 | function-2, e3fb466 |
| Bench against the reference model | 12 runs pass | 12 of 12 pass at one lane (sign-off bench) and at two lanes (`make bench-lanes2`) | function-2 and `scripts/bench_lanes.sh 2`, e3fb466 |
| Coverage, lines and branches | 90% | pass (3 of 3) | function-3, bench of 9219c86 |
| Mutants caught, all and control | 85%, 70% | 26 of 30 (86.7%), 20 of 20 | function-3 (runs/function-2.rst, section 4), bench of 9219c86 |
| Setup at the slow corner, placed, func | within 5% of the period (-0.43 ns) | -0.387 ns, TNS -57.6 ns (ideal clocks) | place-3, e3fb466 with the flow of 1c5a328 |
| Bank read path, placed | met | +0.797 ns worst bank (bank 3) | place-3, e3fb466 |
| Core clock | 115 MHz, setup met at every corner | setup -2.167 ns (func, slow), 1,735 endpoints | signoff-2 (partial run, configuration of 0e9c4d1) on route-2 |
| Hold, slow and fast corners | met | -1.012 ns (slow) to -0.561 ns (fast) | signoff-2 (configuration of 0e9c4d1) on route-2 |
| Gate-level bench, synthesized and final netlists | 12 runs from 4 starts each | 24 of 24 pass on the two-lane design; not run on the one-lane layout | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Equivalence to synthesis and to the RTL | proved | pass on the two-lane design (187 of 27,963 points on random cycles); not run on the one-lane layout | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Crossings, structure | listed schemes | pass | signoff-2 (configuration of 0e9c4d1) on route-2 |
| Clock tree | trunks in the east column, fanout 8 | built; gates still up to about 2 ns ahead of their registers | cts-2, e3fb466 with the flow of 1c5a328 |
| Scan shift through every chain | all bits | 8 chains, 8,039 flops, every bit matched on route-2's final netlist | own check `scripts/scan_shift.sh --netlist`, e3fb466 with the flow of 9219c86 |
| Four-state run after reset | no X on control outputs | none on the one-lane RTL and on route-2's final netlist | own checks `make four-state` and `scripts/four_state.sh --netlist`, e3fb466 |
| Hand-off views against the layout | every Liberty arc and abstract pin matches | 29 of 29 pass at slow, typical and fast: setup, hold and clock tree arcs within 0.1 ps, clock to output within +64 ps, 372 pins exact; faulty views fail (`make check_views_broken`) | own check `make check_views`, views-1 (flow of d75080e, check of 001ec64) on route-2 |
| Utilization at the floorplan | 53% | 52.96% (core 1,125.6 x 3,379.3 um) | place-3, e3fb466 |
| Outline | 3:1 | 3.00:1 (core) | place-3, e3fb466 |
| Withdrawn 2048x64 macro | none | none (removed from the run-time views) | place-3, e3fb466 |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | signal wires Metal2 to TopMetal1, none on TopMetal2 (`scripts/check_layout.tcl` of 1e448f8, 32 checks pass) | route-2, e3fb466 with the flow of 9219c86 |
| Routing | no overflow, clean | global overflow on 132 edges; 84 detailed router violations and 17 antenna nets after the antenna round | route-2, e3fb466 with the flow of 9219c86 |
| Outer banks' read data on TopMetal1 (R1) | every bit | 4 of 64 (bank 0), 13 of 64 (bank 3); not met | route-2, e3fb466 with the flow of 9219c86 |
| Static IR drop | 2% per rail | 0.06% (VDD), 725 VDD and 700 VSS feed points at a 120 um chip strap pitch | signoff-2 (configuration of 0e9c4d1) on route-2 |
| Antenna | none | 17 nets (worst ratio 336.5, a tied BIST input of bank 3) | signoff-2 (configuration of 0e9c4d1) on route-2 |
| LVS | clean | not run on route-2; 4 shorts on the two-lane route-1 | signoff-1 (configuration and RTL of f687f40) on route-1 |
| DRC | clean | not run on route-2; 534 markers on the two-lane route-1 | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Power on the bench workload | reported | 34.69 mW (one lane) | signoff-2 (configuration of 0e9c4d1) on route-2 |
| Cells | 64,000 ceiling | 62,832 synthesized with one lane (72,407 with two) | synth-2, e3fb466 |
| Early sign-off on the placed database | constrained, sdc, exceptions pass | pass (SIGNOFF PARTIAL, 4 checks) | `signoff --early` on place-3's database, configuration of a9db848 |
| Complete sign-off run | SIGNOFF PASS | none on the one-lane layout; the partial run signoff-2 fails slack, clocks, electrical, antenna and routing (`signoff/pending`) | signoff-2 (configuration of 0e9c4d1) on route-2 |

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
| `make route eco finish gds views` | clock tree, global and detailed route, routed repair, final database, GDS and hand-off views (abstract, Liberty and SPEF at three corners, netlists, SDC; doc/integration.rst, section 9) |
| `make check_layout` | holds the final database to the floorplan and routing targets |
| `make check_views` | holds the views to the final layout, one corner per session (`check_views_broken` must fail) |
| `make scan-shift`, `make four-state` | own scan shift and four-state simulations (`scan-shift-broken` and `four-state-broken` must fail) |
| `make signoff` | rebuilds the block from a clean checkout to GDS and runs the sign-off command and the own checks (outside CI) |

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

- The block is not signed off. The partial run signoff-2 on the one-lane
  layout (no DRC, LVS or function groups) fails slack (setup -2.167 ns, hold
  -1.012 to -0.561 ns), clocks (858 ps slew on 59 pins), electrical (85 slew
  and 51 capacitance pins), antenna (17 nets) and routing (38 markers, 11
  shorts to the straps); each stands in `signoff/pending` with its figure.
  DRC and LVS figures are still those of the two-lane signoff-1.
- No setup or hold repair ran after global route: with global-route
  parasitics each pass ran over 20 minutes and was stopped. The routed
  repair stage (`flow/eco.tcl`) is meant for them, but on route-2 it ran
  with no repair listed, so its repairs are not exercised end to end.
- R1 is not met: only 4 and 13 of the outer banks' 64 read data nets use
  TopMetal1 (48 and 31 in route-1), and route-2 leaves 84 router violations
  in channel B and around the estimate stores (runs/route-2.rst).
- Global routing overflows on 132 edges at the east end of banks 2 and 3
  and of the mux band.
- Clock gates still arrive up to about 2 ns ahead of their registers
  (runs/cts-2.rst). Gate splitting with buffered enables and placement that
  keeps a gate's registers together are the next steps.
- Four mutants survive within the bars (26 of 30 caught at one lane after
  two one-lane bench stages were added, runs/function-2.rst); the argument
  for each is in runs/function-1.rst, none is proved.
- Review rows that stay open: a window after a skipped window, the epoch
  wrap (doc/design_review.rst).
- `LANES` = 2 is verified by the bench only (`make bench-lanes2`, 32.5 s of
  run time against the script's 40 s budget), not laid out. The scheduler's
  equivalence between the old and new two-lane RTL rests on simulation.
- The hand-off views take their parasitics from the kit's OpenRCX rules of
  each corner, the sign-off command from `IHP_rcx_patterns.rules`. On
  route-2 the views' slow SPEF holds six times the sign-off's coupling
  capacitance, and the mean `clk_core` arrival at slow is 5.40 ns against
  3.96 ns (runs/views-1.rst). The cause is not known.
- Not run yet: `make ci` end to end on the final commit (its parts ran
  separately), `make signoff` from a clean checkout and a complete sign-off
  run. `check_layout`, `check_views`, scan shift and the four-state run of
  the one-lane final netlist pass.
