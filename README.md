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

<img src="runs/release-2.png" alt="routed one-lane ulfe of run release-2, make signoff from a clean clone of 6a01e6c" width="180">

The block is **not signed off**, and release 1.0 is not released (section
Release). `make signoff` from a clean clone of 6a01e6c (run release-2) built
the one-lane block (`LANES` = 1, RTL of facc9d2) on the frozen die of
1,145.76 x 3,402.00 um in 3 h 48 min at 12 threads on a shared machine. The
clock tree now hangs the mux band on a tap of its own, balances leaves and
gates to the mean and clocks input registers up to 0.30 ns later: the port
skew of `clk_core` reads 0.204 ns (0.530 in release-1), the own clock check's
global skew 0.420 ns (0.861) and the packet input path no longer limits
setup. Its sign-off run ended SIGNOFF FAIL: the detailed router left one
net (write data bit 21 of the four banks) shorted on Metal4 over bank 2
(routing and LVS fail), setup misses by 0.144 ns on the enables of the
scheduler's lane-state clock gates (23 endpoints, TNS -1.43 ns), one
register's clock pin sees 262 ps of slew at typical, 60 pins miss the
capacitance limit (the outer banks' `A_DOUT` bits 32 to 63, which the
global router takes round the banks, R1) and 17 the slew limit. The own
clock check misses its gate lead and tree slew; `check_layout` passes. Every
miss other than the router's short stands in `signoff/pending`.
Release-3 (`make signoff` of bf75bdc, fast-forwarded to b6ef858 before its
routed repair) adds a buffer in the channel for each outer bank's read data
pin and a slew step to the routed repair; its record follows it in
[runs/](runs/README.rst).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it, and whether the target is met
or open; an open target names its row in `signoff/pending`. Runs are
described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Symbol throughput (`bench_symbol_cycles`) | at most 6,150 cycles | 6,143 (one lane, six aircraft) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Track update (`bench_track_latency_cycles`) | at most 26 cycles | 19 | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Bench against the reference model | 12 runs pass | 16 of 16 sign-off bench items at one lane; 12 of 12 runs at two lanes (`scripts/bench_lanes.sh 2`, 27.5 s of processor time). The `pending_command` stage (bench-2) fails on 9035865, the RTL that release-1 laid out, and passes on facc9d2 | bench-3 and bench-4, facc9d2; release-1 ran the bench of 864b909, before the stage | met on facc9d2; the laid-out 9035865 fails the later `pending_command` stage |
| Coverage, lines and branches | 90% | pass (3 of 3) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Mutants caught, all and control | 85%, 70% | 25 of 30 (83.3%), 20 of 20 on facc9d2, whose five survivors are argued equivalent (pending row); 26 of 30 on 9035865 (release-1) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2); bench-4 | open (pending `ulfe:mutants:all`) |
| Setup at the slow corner, placed, func | within 5% of the period (-0.43 ns) | -0.069 ns, TNS -0.36 ns (ideal clocks) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Core clock | 115 MHz, setup met at every corner | -0.144 ns (func, slow), 23 endpoints, TNS -1.43 ns, on the enables of the scheduler's lane-state clock gates (`cfg_aircraft[0]_reg` to `u_scheduler.g_state[5].u_phase_gate`); met at typical and fast | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | open (pending `ulfe:slack`) |
| Core clock, flow figures | (not a sign-off figure) | -0.136 ns at global route after repair; -0.144 ns, TNS -1.42 ns, extracted after two repair rounds | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | information |
| Hold, slow and fast corners | met | met at every corner and mode (worst +0.018 ns) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Gate-level bench, synthesized and final netlists | 12 runs from 4 starts each | 24 of 24 pass | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Equivalence to synthesis and to the RTL | proved | pass (6 of 6 and 7 of 7, both inside the complete run) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Crossings, structure | listed schemes | pass (8 of 8, 6 of 6) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Clock tree, sign-off | clock slew 150 ps at typical, port skew 0.5 ns | port skew of `clk_core` 0.204 ns (met); clock slew at typical 262 ps at one pin, `u_symbol_buffer.pending_addr[7]_reg/CLK`, in func and shift | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | open (pending `ulfe:clocks`) |
| Clock tree, own budget | specification 8.2 | at slow `clk_core` insertion 3.448 to 3.869 ns (4.000), global skew 0.420 ns (0.450), 148 input registers 0.006 to 0.217 ns after the mean, bank leads 1.104 to 1.424 ns: met; gate lead 1.026 ns (1.000) and 21 tree pins over 0.230 ns: missed; 22 pins over 0.150 ns at typical, 1 at fast; `clk_sample` 2 pins at 0.235 ns | own check `scripts/check_clocks.tcl` in release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | open (pending `check_clocks`) |
| Scan shift through every chain | all bits | 8 chains, 8,010 flip-flops, every bit matched (SCAN PASS) | own check `make scan-shift` in release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Four-state run after reset | no X on control outputs | none on the final netlist (FOUR-STATE PASS) | own check `make four-state-netlist` in release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Hand-off views against the layout | every Liberty arc and abstract pin matches | 29 of 29 pass at three corners, clock to output up to +58.6 ps (slow) | own check `make check_views` in release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Utilization at the floorplan | 53% | within the limit of `check_layout` (32 of 32 pass) with the RTL of facc9d2 | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Outline | 3:1, frozen die 1,145.76 x 3,402.00 um | 1,145.76 x 3,402.00 um, die area 3,897,876 um2 (goal met) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Withdrawn 2048x64 macro | none | none (removed from the run-time views) | release-1 (`make signoff`, clean clone of 864b909, RTL 9035865) | met |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | Metal2 to TopMetal1; `scripts/check_layout.tcl` 32 of 32 pass | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Routing | no overflow, clean | no global overflow; the detailed router ended with 25 violations and the routed repair with 20, all shorts of one net on Metal4 over bank 2; routing check 4 of 7 (FAIL) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | open: not met (design review row "Router short across bank 2") |
| Outer banks' read data on TopMetal1 (R1) | every bit | 45 (bank 0) and 43 (bank 3) of 64 routed on TopMetal1; the global router takes bits 32 to 63 round the banks (route-13) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | open (part of `ulfe:electrical`) |
| Static IR drop | 2% per rail (0.5% the block's share) | 0.126% (1.51 mV) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Antenna | none | none | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| LVS | clean | FAIL (10 of 11): the router's short of one net to VDD and VSS | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | open: not met |
| DRC | clean | 0 markers | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Electrical limits | Liberty and macro limits | 60 capacitance pins over at slow (worst bank 0 `A_DOUT[31]`, 274.6 fF against 64); 17 slew pins (worst `u_correlator.term_im[24]_reg/D`, 3.619 ns against 2.507, and bank address and write data pins up to 0.81 ns against 0.60); fanout 16 on 1 clock buffer | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | open (pending `ulfe:electrical`) |
| Power on the bench workload | reported | 32.94 mW (one lane) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | reported |
| Cells | 64,000 ceiling | 62,897 logic cells in the sign-off netlist of facc9d2 | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | met |
| Early sign-off on the placed database, and CI | constrained, sdc, exceptions pass | pass (SIGNOFF PARTIAL, 3 checks); `make ci` passes in 15 min 17 s (function checks PARTIAL with the mutants row open, bench at two lanes, placement, floorplan check 43 of 43) | `make ci` on a clean clone of 817e050 (RTL facc9d2) | met |
| Complete sign-off run | SIGNOFF PASS | SIGNOFF FAIL: routing and LVS (one short); open: slack, clocks, electrical, mutants; 23 groups pass | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | open: not signed off |
| `make signoff` from a clean checkout | SIGNOFF PASS | completed, SIGNOFF FAIL; 3 h 48 min at 12 threads on the 15-core machine shared with release-3 (sign-off command 69.8 min) | release-2 (`make signoff`, clean clone of 6a01e6c, RTL facc9d2) | open: not signed off |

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

Release 1.0 is **not signed off**. The latest complete candidate is commit
6a01e6c, built and judged by `make signoff THREADS=12` from a clean clone
(run release-2, [runs/release-2.rst](runs/release-2.rst)). The sign-off
command's verdict was SIGNOFF FAIL: routing and LVS failed on one shorted net,
and slack (setup -0.144 ns), clocks (one clock pin at 262 ps of slew at
typical), electrical (60 capacitance, 17 slew and 1 fanout pins) and mutants
(25 of 30 on facc9d2) were open. The own check `check_clocks` failed (gate
lead and tree slew). The open misses stand in `signoff/pending` with their
best figure and cause, and the short is a design review row, so
`signoff run signoff/ulfe.toml --release` was not run. Release-1 (864b909)
is recorded in [runs/release-1.rst](runs/release-1.rst).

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
  launch them (release-2).
- R1 is not met in release-2: the global router takes read data bits 32 to
  63 of banks 0 and 3 round the banks, whatever the Metal5 closure and the
  strap keep-outs (route-13), and those pins drive up to 274.6 fF against
  64 fF. bf75bdc drives each such pin into a buffer fixed in the channel's
  row (release-3). Bank address and write data pins and two correlator nets
  miss the slow slew limit; b6ef858 buffers their weak drivers in the routed
  repair (release-3).
- The clock tree misses its own gate lead (1.026 ns against 1.0) and tree
  slew (21 pins over 230 ps at slow), and one register south of bank 3 hangs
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
