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

<img src="runs/place-2.png" alt="placed ulfe, run place-2" width="180">

The block is **not signed off**. It has been synthesized and placed at full
size on its floorplan. Clock tree, routing, GDS and a complete sign-off run are
still open.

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
| Mutants caught, all and control | 85%, 70% | 26 of 30, 20 of 20 | function-1, 18d65b2 |
| Setup at the slow corner, placed, func | within 5% of the period (-0.43 ns) | -0.154 ns, TNS -18.6 ns (ideal clocks) | place-2, 18d65b2 |
| Bank read path, placed | met | +0.744 ns worst bank | place-2, 18d65b2 |
| Core clock | 115 MHz | not timed after routing (no tree, no routing) | open, no run |
| Hold, slow and fast corners | 50 ps margin | -0.440 ns before the tree, no hold repair | place-2, 18d65b2; open |
| Utilization at the floorplan | 53% | 52.92% (core 1,158.2 x 3,477.6 um) | place-2, 18d65b2 |
| Outline | 3:1 | 3.00:1 (core) | place-2, 18d65b2 |
| Withdrawn 2048x64 macro | none | none (removed from the run-time views) | place-2, 18d65b2 |
| Layers | Metal1 to TopMetal1 | placement only; routing not run | open, no run |
| Static IR drop | 2% per rail | not run | open, no run |
| DRC, LVS | clean | not run | open, no run |
| Cells | 64,000 ceiling | 72,797 synthesized, over the ceiling | place-2, 18d65b2 |
| Early sign-off on the placed database | constrained, sdc, exceptions pass | pass (SIGNOFF PARTIAL) | `make signoff-early` on place-1's database, 5e07732 |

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

- Clock tree, routing, GDS, and a complete sign-off run in both modes.
- Placed setup slack meets the 5% target (-0.154 ns, run place-2) but is not
  yet zero. The worst paths run from the estimate stores into the `est_`
  FIFO; two SRAM address pins exceed the macro's slew limit.
- The synthesized netlist has 72,797 cells against the 64,000 ceiling and the
  planned 32,000 (runs/synth-1.rst).
- `LANES` = 1 is described in the specification but not built, so only the
  two-lane cell count exists.
- Scan chains are stitched by location in placement (8 chains), but no scan
  shift simulation has run yet; `scan_out` is tied low in the RTL.
- Four mutants survive within the bars (runs/function-1.rst).
- No gate-level, scan shift or four-state simulation has run.
