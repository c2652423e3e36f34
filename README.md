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
cells; the laid-out RTL of 9035865 to 63,905.

<img src="runs/release-1.png" alt="routed one-lane ulfe of run release-1, make signoff from a clean clone of 864b909" width="180">

The block is **not signed off**, and release 1.0 is not released (section
Release). `make signoff` from a clean clone of 864b909 (run release-1) built
the one-lane block (`LANES` = 1, RTL of 9035865) on the frozen die of
1,145.76 x 3,402.00 um in 3 h 16 min at 12 threads, with no global-route
overflow, no router violation after the sixth iteration, and clean DRC, LVS,
antenna and routing. Its sign-off run ended SIGNOFF FAIL: setup misses by
0.195 ns on 13 endpoints of the packet input port's path (TNS -1.0 ns), the
port skew of `clk_core` is 0.530 ns against 0.5, 74 pins miss the
capacitance limit (73 of them the outer banks' `A_DOUT`, R1) and 9 the slew
limit (the correlator's `term_im[29]` net and bank inputs), and the die-area
goal, now met, still had a pending row. The own clock check misses its skew,
insertion and tree-slew budgets, and `check_layout` reads 53.22% utilization
at the floorplan against 53.0%. Every miss stands in `signoff/pending`.
After the run, the scheduler was fixed for a lost lane-state command that a
new bench stage reaches (facc9d2, runs bench-2 to bench-4); that RTL has not
been laid out.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it, and whether the target is met
or open; an open target names its row in `signoff/pending`. Runs are
described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Symbol throughput (`bench_symbol_cycles`) | at most 6,150 cycles | 6,143 (one lane, six aircraft) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865); the same on facc9d2 (bench-3) | met |
| Track update (`bench_track_latency_cycles`) | at most 26 cycles | 19 | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865); the same on facc9d2 (bench-3) | met |
| Bench against the reference model | 12 runs pass | 16 of 16 sign-off bench items at one lane; 12 of 12 runs at two lanes (`scripts/bench_lanes.sh 2`, 27.5 s of processor time). The `pending_command` stage (bench-2) fails on 9035865, the RTL that release-1 laid out, and passes on facc9d2 | bench-3 and bench-4, facc9d2; release-1 ran the bench of 864b909, before the stage | met on facc9d2; the laid-out 9035865 fails the later `pending_command` stage |
| Coverage, lines and branches | 90% | pass (3 of 3) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865); pass on facc9d2 (bench-4) | met |
| Mutants caught, all and control | 85%, 70% | 26 of 30 (86.7%), 20 of 20 on 9035865; 25 of 30 (83.3%), 20 of 20 on facc9d2, whose five survivors are argued equivalent (pending row) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865); bench-4, facc9d2 | met on 9035865; open on facc9d2 (pending `ulfe:mutants:all`) |
| Setup at the slow corner, placed, func | within 5% of the period (-0.43 ns) | -0.144 ns, TNS -2.1 ns (ideal clocks) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Core clock | 115 MHz, setup met at every corner | -0.195 ns (func, slow), 13 endpoints, TNS -1.001 ns, all on the path from `pkt_in_data[31]` to `u_packet_if.word_index`; met at typical and fast | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | open (pending `ulfe:slack`) |
| Core clock, flow figures | (not a sign-off figure) | -0.143 ns at global route after repair; -0.173 ns, TNS -0.9 ns, extracted after two sizing rounds | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | information |
| Hold, slow and fast corners | met | met at every corner and mode (worst +0.038 ns) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Gate-level bench, synthesized and final netlists | 12 runs from 4 starts each | 24 of 24 pass | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Equivalence to synthesis and to the RTL | proved | pass (6 of 6 and 7 of 7, both inside the complete run) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Crossings, structure | listed schemes | pass (8 of 8, 6 of 6) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Clock tree, sign-off | clock slew 150 ps at typical, port skew 0.5 ns | port skew of `clk_core` 0.530 ns at slow (2 of 647 port registers); the other 15 items pass | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | open (pending `ulfe:clocks`) |
| Clock tree, own budget | specification 8.2 | missed: at slow `clk_core` global skew 0.861 ns (0.450), insertion 3.186 to 4.047 ns (4.000), 30 tree pins over 0.230 ns; 28 tree pins over 0.150 ns at typical and 11 at fast; `clk_sample` within budget | own check `scripts/check_clocks.tcl` in release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | open (pending `check_clocks`) |
| Scan shift through every chain | all bits | 8 chains, 8,009 flip-flops (596 of `clk_sample`, 7 chains of 1,059), every bit matched (SCAN PASS) | own check `make scan-shift` in release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Four-state run after reset | no X on control outputs | none on the final netlist (FOUR-STATE PASS) | own check `make four-state-netlist` in release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Hand-off views against the layout | every Liberty arc and abstract pin matches | 29 of 29 pass at three corners: setup, hold and clock tree arcs within 0.1 ps, clock to output up to +60.2 ps (slow), 372 abstract pins match the final DEF | own check `make check_views` in release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Utilization at the floorplan | 53% | 53.22% in the frozen die (`check_layout` holds it to 53.0% within 0.1 and fails) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | open (pending `check_layout`) |
| Outline | 3:1, frozen die 1,145.76 x 3,402.00 um | 1,145.76 x 3,402.00 um, die area 3,897,876 um2 (goal met) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Withdrawn 2048x64 macro | none | none (removed from the run-time views) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | Metal2 to TopMetal1; the other 31 of 32 checks of `scripts/check_layout.tcl` pass | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Routing | no overflow, clean | no global overflow; 0 router violations after six iterations; routing check 6 of 6 | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Outer banks' read data on TopMetal1 (R1) | every bit | 41 (bank 0) and 28 (bank 3) of 64 routed on TopMetal1 | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | open (part of `ulfe:electrical`) |
| Static IR drop | 2% per rail (0.5% the block's share) | 0.17% on VSS (2.03 mV), 0.12% on VDD | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Antenna | none | none | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| LVS | clean | clean (11 of 11) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| DRC | clean | 0 markers (3 of 3) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Electrical limits | Liberty and macro limits | 74 capacitance pins over at slow, 73 of them `A_DOUT` (worst bank 3 `A_DOUT[29]`, 303.6 fF against 64); 9 slew pins (worst `u_correlator.term_im[29]_reg/D`, 2.941 ns against 2.507, and bank inputs up to 0.721 ns against 0.595); fanout 16 on 3 clock buffers | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | open (pending `ulfe:electrical`) |
| Power on the bench workload | reported | 34.80 mW (one lane) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | reported |
| Cells | 64,000 ceiling | 63,898 in the sign-off netlist of 9035865; 62,996 synthesized on facc9d2 | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865); bench-3, facc9d2 | met |
| Early sign-off on the placed database, and CI | constrained, sdc, exceptions pass | pass (SIGNOFF PARTIAL, 3 checks); `make ci` passes in 15 min 17 s (function checks PARTIAL with the mutants row open, bench at two lanes, placement, floorplan check 43 of 43) | `make ci` on a clean clone of 817e050 (RTL facc9d2) | met |
| Complete sign-off run | SIGNOFF PASS | SIGNOFF FAIL: clocks (port skew), goals (stale pending row); open: slack, electrical; 25 groups pass | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | open: not signed off |
| `make signoff` from a clean checkout | SIGNOFF PASS | completed, SIGNOFF FAIL; 3 h 16 min at 12 threads on the 15-core machine (sign-off command 50.5 min, own checks 16 min) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | open: ran to the end, not signed off |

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

Release 1.0 is **not signed off**. The release candidate is commit 864b909,
built and judged by `make signoff THREADS=12` from a clean clone (run
release-1, [runs/release-1.rst](runs/release-1.rst)). The sign-off command's
verdict was SIGNOFF FAIL: the clocks group (port skew of `clk_core`, 0.530 ns
against 0.5) and the goals group (its only failure was the pending row for
the die area, which the frozen die now meets; the row has since been taken
out) failed, and slack (setup -0.195 ns) and electrical (74 capacitance, 9
slew and 3 fanout pins) were open. The own checks `check_layout`
(utilization at the floorplan) and `check_clocks` (skew, insertion and tree
slew) failed. Each miss stands in `signoff/pending` with its best figure and
cause, so `signoff run signoff/ulfe.toml --release` was not run. The
scheduler fix of facc9d2 is on main but was not in the release candidate.

## Open items

- Setup misses by 0.195 ns on the packet input port's path to the packet
  interface's word counter (13 endpoints), and the port skew of `clk_core`
  by 0.030 ns. The capturing registers in the north band are clocked about
  0.65 ns before the mean register arrival from which the port budgets
  count (release-1).
- R1 is not met: 41 (bank 0) and 28 (bank 3) of 64 read data nets are routed
  on TopMetal1, and the rest go round the banks and load `A_DOUT` with up to
  303.6 fF against 64 fF. Nine other pins miss the slow slew limit, the worst
  on the correlator's `term_im` path.
- The clock tree misses its own budget (global skew 0.861 ns at slow,
  insertion up to 4.047 ns, 30 tree pins over 230 ps at slow and 28 over
  150 ps at typical), mostly at leaf buffers whose branch buffers the tree
  builder left at the macros' blockage edges, up to 1.1 mm away (route-7).
  The sign-off command's own clock slew check, on register pins, passes.
- Utilization at the floorplan is 53.22% in the frozen die, which was sized
  for the RTL of e3fb466; `check_layout` holds it to 53.0% within 0.1.
- The scheduler fix of facc9d2 is laid out only through placement (`make
  ci` on 817e050: setup -0.069 ns with ideal clocks, utilization 53.09% at
  the floorplan; bench-3, section 6). It relies on the track unit
  holding its command registers until a waiting command falls due, which
  four assertions check in simulation only, and the bench does not reach an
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
- The flow's own antenna check reads 5 nets after the antenna round, which
  the sign-off command's antenna check passes.
