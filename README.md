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

**Status: signed off.** `make signoff` on a clean checkout of commit
`ecdef7c` rebuilt the layout and gave SIGNOFF PASS (29 checks passed, the
rest not applicable, the figures within 2% of `runs/signoff.csv`), and every
one of the project's own checks passed: skew, SLVT share, scan shift, the
four-state start and the idle power ratio. The RTL is frozen at commit
`75e16a0`. The locked limits now plan 80,000 cells and bound the die at
59,262 um2; `signoff/pending` is gone, since no row is open. The runs are recorded in
[runs/](runs/README.rst).

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup | 952 ps at SS, 0.63 V, 100 C | +25.9 ps slack | full3 |
| Hold, every mode and corner | 0 ps or more | +5.1 ps worst (FF) | full3 |
| Throughput, `mvp_cycles * lanes / 64` | 1.0 at most | 1.0 (8 cycles a product, 8 lanes) | full3 |
| Vector load latency | 4 cycles at most | 4 | full3 |
| Reference cycle counts | equal to the model | equal in all 15 kernel cases | full3 bench |
| Core-clock skew | 60 ps at most | 24.9 ps SS, 21.2 ps FF (`make skew`); 22.8 ps by sign-off | flow 2, full3 |
| SLVT share of instances | 35% at most | 12.0% (`make slvt`) | flow 2 |
| Static IR drop, each rail | 3% at most | 0.93% (6.5 mV) | full3 |
| Idle over full-load cell power | 15% at most | 11.1% (4.71 mW over 42.62 mW, `make idle-power`) | full3 and power_idle |
| Starting utilization | 63% | 63% at the floorplan, 68.2% placed after repair and the tree | full3 |
| Outline | about 1.3:1, wider than tall | 277.128 x 213.840 um die (1.30:1) | full3 |
| Router and DRC violations | 0 | 0 and 0 (stock markers of the kit's deck not judged) | full3 |
| Cells | about 80,000 planned, 120,000 at most | 76,677 after synthesis, 108,789 placed | full3 |
| Coverage, lines and branches | 90% | 100% and 97.9% | full3 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | full3 |

Figures from the flow and its own checks (`make skew`, `make slvt`, scan
shift, four-state start) are from the layout of commit `c4f7d67`, which is
the layout that full3 read.

What is open or weaker than it looks:

* The SRAM timing and power rest on the macro's typical-only view with a 10%
  derate, so every figure that touches the macros is an estimate.
* Skew is measured as the spread of the arrivals at one corner. The window
  from the earliest early to the latest late arrival, which adds the 5%
  derates of the whole insertion delay, is 64.6 ps at SS.
* The clock tree uses SLVT buffers and clock gates, against the plan's rule
  that only timing repair uses SLVT. The share stays at 12%.
* Four mutants survive that change only power (clock gates closed one cycle
  after reset, idle reads of one bank, a chip enable held high behind a
  gated clock). No port or register shows them.
* The 4-lane build saves 12% of the cells, not the 40% estimated, because it
  keeps all eight logical lanes' state.
* The timing models of `make handoff` leave out the clock exceptions of the
  crossing (the timer warns LPN-0006), and the three SPEF files are equal,
  because the kit has one set of extraction rules.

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
| `make handoff` | GDS, LEF abstract, Liberty for SS, TT and FF, SPEF, netlist and SDC under `build/handoff` |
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
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
