# Gilthead-VDSP tile

The Gilthead-VDSP tile is an 8-lane complex vector DSP for channel estimation
and equalization, one of 24 identical tiles in the baseband array of a
massive-MIMO base-station chip. Each lane does one complex multiply-accumulate
on 16-bit I/Q a cycle into four 40-bit accumulators, so the tile sustains one
8x8 complex matrix-vector product every 8 cycles. The sequencer feeds it
decoded 128-bit bundles, samples and results move on 256-bit streams, and a
32-bit AHB-Lite slave on its own clock holds the descriptors and mode
registers. The tile is closed as one flat level on ASAP7 at 1.05 GHz, with
its eight banks built from 32 `fakeram_256x64` macros of the new memory
release.

![Placed tile: vector banks west, matrix banks east, lanes in the centre](doc/layout.png)

**Status: not signed off.** The RTL and its testbench are complete at full
size, and the tile is routed to GDS with no router violation. The last whole
sign-off run is recorded in [runs/](runs/README.rst), and every check that it
failed stands in [signoff/pending](signoff/pending).

## Targets

Figures from the whole sign-off run `full2` and the project's own checks, at
commit `c4f7d67` unless the row says otherwise.

| Target | Required | Measured |
|---|---|---|
| Core clock | 952 ps at SS, 0.63 V, 100 C | +25.9 ps setup slack at SS (met) |
| Hold, every mode and corner | 0 ps or more | +5.1 ps worst, over func and shift at SS, TT and FF |
| Throughput, `mvp_cycles * lanes / 64` | 1.0 at most | 1.0 (8 cycles a product, 8 lanes) |
| Vector load latency | 4 cycles at most | 4 |
| Reference cycle counts | equal to the model | equal in all 15 kernel cases |
| Core-clock skew (own script) | 60 ps at most | 24.9 ps SS, 21.2 ps FF (`make skew`) |
| SLVT share of instances (own script) | 35% at most | 12.0% (`make slvt`) |
| Static IR drop, each rail | 3% at most | 0.89% (6.2 mV at TT) |
| Idle over full-load cell power (own script) | 15% at most | not measured yet |
| Starting utilization | 63% | 63% at the floorplan, 67% placed after repair (sign-off) |
| Outline | about 1.3:1, wider than tall | 277.1 x 213.8 um die (1.30:1) |
| Router violations | 0 | 0 |
| Cells (synthesis) | about 80,000; 160,000 planned in the limits | 76,677 |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the model's unit tests and the case check, the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow at full
size through detailed routing to GDS, the floorplan and flow checks, the
early sign-off run on the placed layout, the equivalence proof of the final
netlist against the RTL, and the skew, SLVT, scan-shift and four-state
checks. It ends with a line `N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make final` | release set-up, synthesis, floorplan, scan, placement, clock tree, routing and GDS under `build/flow` |
| `make eco` | the scripted ECO stage on the routed database |
| `make signoff` | every stage from a clean checkout, then the whole sign-off run and the project's own checks |
| `make idle-power` | the two power windows and the idle ratio |
| `tests/run_bench.sh` | every bench run in the simulator and in Verilator |
| `make bench-lanes4` | the bench at `LANES = 4` |

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS signs off), OpenROAD, Verilator, KLayout, Python 3 and the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and `flow/release/setup_kit.sh` builds the
run-time views, without the withdrawn 256x256 memory, under `build/kit`.

## Where things are

| Folder | Content |
|---|---|
| `doc/` | the plan, the interface specification, the design review table |
| `rtl/` | the tile RTL, one module per file |
| `model/` | the reference model, which writes `tests/cases/` |
| `tests/` | testbench, cases, cell models, scan-shift, four-state and power checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one script per flow stage, and the flow's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
