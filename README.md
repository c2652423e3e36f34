<!-- ======================================================================== -->
<!-- README.md  Spinebill-ULFE block: what it is and where it stands        -->
<!-- ======================================================================== -->

# Spinebill-ULFE

Spinebill-ULFE (`ulfe`) is the per-aircraft Doppler-tracking uplink front end of
one sector carrier of an air-to-ground base station, on IHP SG13G2 at 115 MHz.
It buffers two antennas of 16-bit I/Q at 7.68 Msps in four 512x64 SRAM banks,
cuts each tracked aircraft's 512-sample window at its timing offset, removes the
aircraft's phase, frequency and frequency rate in two derotator lanes, and sends
the window to the FFT. Returning pilot bins give least-squares channel
estimates for the equalizer and the correlations that drive a frequency loop
and a timing loop for each aircraft. The block is one flat level with seven
SRAM macros and about 73,000 cells.

<img src="runs/route-1.png" alt="routed ulfe, run route-1" width="180">

The block is **not signed off**. It has been synthesized, placed, given its
clock tree and routed at full size on its floorplan, and a GDS has been
streamed (runs place-2, cts-1 and route-1), but the routed pass is dirty:
3,175 router violations, 123 antenna nets and no repair after the tree. The
first complete sign-off run (run signoff-1) passes the function, logic,
power and IR checks and lists the timing, routing, antenna, DRC and LVS
misses in `signoff/pending`. The RTL is
frozen at 18d65b2 ([runs/](runs/README.rst), section 2): die 1,178.40 x
3,500.28 um.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it. Runs are described in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol throughput (`bench_symbol_cycles`) | at most 6,150 cycles | 6,144 | function-1 (bench workload, `make signoff-function`), 18d65b2 |
| Track update (`bench_track_latency_cycles`) | at most 26 cycles | 19 | function-1, 18d65b2 |
| Bench against the reference model | 12 runs pass | 12 of 12 pass | function-1, 18d65b2 |
| Coverage, lines and branches | 90% | 99.57%, 99.26% | function-1, 18d65b2 |
| Mutants caught, all and control | 85%, 70% | 26 of 30, 20 of 20 (signoff-1 passes them again) | function-1, 18d65b2 |
| Setup at the slow corner, placed, func | within 5% of the period (-0.43 ns) | -0.154 ns, TNS -18.6 ns (ideal clocks) | place-2, 18d65b2 |
| Bank read path, placed | met | +0.744 ns worst bank | place-2, 18d65b2 |
| Core clock | 115 MHz, setup met at every corner | setup -5.477 ns (func, slow), 2,093 endpoints | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Hold, slow and fast corners | met | -3.284 ns (slow) to -1.839 ns (fast) | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Gate-level bench, synthesized and final netlists | 12 runs from 4 starts each | 24 of 24 pass | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Equivalence to synthesis and to the RTL | proved | pass (187 of 27,963 points on random cycles) | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Crossings, structure | listed schemes | pass | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Clock tree | clk_core trunk in the east column, fanout 8 | built; 3.94 to 4.53 ns insertion, gates up to 2 ns early | cts-1, 880cf25 |
| Scan shift through every chain | all bits | 8 chains, 8,579 flops, 0 mismatches on the placed netlist and on route-1's final netlist | own check `make scan-shift` of 80df023 |
| Four-state run after reset | no X on control outputs | none on the RTL, the placed netlist and route-1's final netlist | own checks `make four-state` and `four-state-netlist` of 80df023 |
| Utilization at the floorplan | 53% | 52.92% (core 1,158.2 x 3,477.6 um) | place-2, 18d65b2 |
| Outline | 3:1 | 3.00:1 (core) | place-2, 18d65b2 |
| Withdrawn 2048x64 macro | none | none (removed from the run-time views) | place-2, 18d65b2 |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | signal wires Metal2 to TopMetal1, none on TopMetal2 (`make check_layout`, 32 checks pass) | route-1, scripts of a667e7a with the settings of 0f31277 |
| Routing | no overflow, clean | global overflow on 161 edges, 3,175 detailed router violations, 123 antenna nets | route-1, scripts of a667e7a with the settings of 0f31277 |
| Outer banks' read data on TopMetal1 (R1) | every bit | 48 of 64 (bank 0), 31 of 64 (bank 3) | route-1, scripts of a667e7a with the settings of 0f31277 |
| Static IR drop | 2% per rail | 0.05% (VDD), feed points at a 120 um chip strap pitch | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Antenna | none | 123 nets | signoff-1 (configuration and RTL of f687f40) on route-1 |
| LVS | clean | 4 shorts, one VDD to VSS | signoff-1 (configuration and RTL of f687f40) on route-1 |
| DRC | clean | 534 markers of 8 rules over banks 0 and 1 | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Power on the bench workload | reported | 41.96 mW | signoff-1 (configuration and RTL of f687f40) on route-1 |
| Cells | 64,000 ceiling | 72,797 synthesized, over the ceiling | place-2, 18d65b2 |
| Early sign-off on the placed database | constrained, sdc, exceptions pass | pass (SIGNOFF PARTIAL) | `signoff --early` on a placement of 80df023 |
| Complete sign-off run | SIGNOFF PASS | not signed off; misses in `signoff/pending` | signoff-1 (configuration and RTL of f687f40) on route-1 |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only its SIGNOFF PASS signs the block off), Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, and `jq`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, mutants, the flow through global placement, the early sign-off run on the placed database and the floorplan check |
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make place` | setup, synthesis, floorplan, power grid and placement, each stage saving a database under `build/flow` |
| `make check_floorplan` | holds the placed database to the floorplan and scan targets |
| `make route finish gds views` | clock tree, global and detailed route, final database, GDS and hand-off views |
| `make check_layout` | holds the final database to the floorplan and routing targets |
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

- The complete sign-off run (run signoff-1) fails slack, clocks,
  electrical, routing, antenna, DRC and LVS; each stands in
  `signoff/pending` with its figure.
- The clock tree clocks the gates up to 2 ns ahead of their registers and
  waits 1.35 ns in delay buffers for deep gated subtrees (runs/cts-1.rst);
  setup misses by 1.3 ns after the tree. Gate splitting with buffered enables
  and placement that keeps a gate's registers together are the next steps.
- Routing is dirty (run route-1): global overflow at the macro column's east
  edge, 3,175 detailed router violations after five iterations, 123 antenna
  nets, and no timing repair after the tree. The outer banks' read data
  partly avoid TopMetal1 (R1 not met).
- The synthesized netlist has 72,797 cells against the 64,000 ceiling and the
  planned 32,000 (runs/synth-1.rst).
- `LANES` = 1 is described in the specification but not built, so only the
  two-lane cell count exists.
- Four mutants survive within the bars; the argument for each is in
  runs/function-1.rst, none is proved.
- The clock slew script is not needed: the constraints set no clock-path
  slew limit.
- Not run yet: `make signoff` from a clean checkout, and a placement by
  `make` with the committed `place.tcl` (a placement of the same scripts in
  its own folder passed the floorplan check, scan shift and the early
  sign-off run). route-1 was made by direct OpenROAD calls in the make
  stages' order, with the scan output gates added by `flow/eco_scan_out.tcl`.
  The hand-off views were written but their contents not checked.
