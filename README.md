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

**Release 1.1: release 1.0 with the SAT register added by ECO 1.** The
ECO's layout (`vdsp_tile_eco1`) gave SIGNOFF PASS with 29 checks passed in the
recorded whole run whole2 (layout of commit `7f141e6`, record in `5610db0`),
and release 1.0's layout (`vdsp_tile`) is unchanged and signed off as before.
CI (`make ci`, 17 steps, the ECO through detailed routing) passed on a clean
clone of `5610db0`. `make release` on a clean clone of `5610db0`, with an empty home folder and 8 threads (release11), gave SIGNOFF PASS for `vdsp_tile` (29 passed) and for `vdsp_tile_eco1` (30 passed, record included) with the release bars, passed every project check on both layouts and the ECO's equivalence proof, built the hand-off views of the ECO layout with their checks passing, and found its 798 pins equal, shape for shape, to release 1.0's. The figures below are from whole2 and
release1. The RTL of release 1.0 is frozen at commit `75e16a0`; the ECO's
changes are patches in [eco/eco1](eco/eco1). There is no `signoff/pending`
file, since nothing is open. The release notes are in
[doc/release.rst](doc/release.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the runs in
[runs/](runs/README.rst), the ECO in [runs/eco1.rst](runs/eco1.rst).

## Targets

| Target | Required | Release 1.0 (release1) | Release 1.1 (whole2) |
|---|---|---|---|
| Core clock, setup | 952 ps at SS, 0.63 V, 100 C | +25.9 ps slack | +25.2 ps slack |
| Hold, every mode and corner | 0 ps or more | +5.1 ps worst (FF) | +5.5 ps worst (FF) |
| Throughput, `mvp_cycles * lanes / 64` | 1.0 at most | 1.0 | 1.0 |
| Vector load latency | 4 cycles at most | 4 | 4 |
| Reference cycle counts | equal to the model | equal in all 15 kernel cases | equal in all 15, at 8 and 4 lanes |
| Core-clock skew | 60 ps at most | 24.9 ps SS, 21.2 ps FF (`make skew`) | 27.9 ps SS, 21.4 ps FF (`make eco1-checks`); 22.8 ps by sign-off |
| SLVT share of instances | 35% at most | 12.0% | 11.9% |
| Static IR drop, each rail | 3% at most | 0.93% (estimate) | 0.93% (estimate) |
| Idle over full-load cell power | 15% at most | 11.1% | 11.0% (4.718 over 42.740 mW) |
| Starting utilization | 63% | 63.1% of the fixed core | 63.3% of the fixed core |
| Outline | about 1.3:1; die at most 59,262 um2 | 277.128 x 213.840 um, 59,261 um2 | unchanged (frozen) |
| Port budgets | 430 ps streams, 380 ps bundles, 1.25 ns AHB | met (`sdc`, `slack`) | met |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 |
| Cells | about 80,000 planned, 120,000 at most | 76,677 after synthesis | 77,139 after synthesis |
| Coverage, lines and branches | 90% | 100% and 97.9% | 100% and 97.9% |
| Mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| ECO cells added | at most 4,500 (estimate 4,096) | n/a | 1,740 |
| ECO nets routed again | at most 5,700 (estimate 5,113) | n/a | 4,150 |

Figures that touch the macros (SRAM paths, power, IR drop) rest on the
macro's typical-only view and are estimates.

What is open or weaker than it looks:

* The macro has a typical-only view. SRAM paths are timed on it with a 10%
  derate, and its power is the plan's 2.5 mW a macro, so timing through the
  macros, power and IR drop are estimates.
* Skew is held to the spread of the arrivals at one corner (27.9 ps at SS in
  1.1). The window from the earliest early to the latest late arrival, which
  adds the 5% derates of the whole insertion delay, is 67.5 ps at SS. The
  plan gives the reason (Clocks and resets).
* `scan_en` is held by case analysis in both modes, so its own paths to the
  scan flops and clock gates are not timed. The test program must change it
  only while the clocks are stopped.
* The testbench checks the bank clock gates and chip enables at the macros,
  but cannot see the lane, register-file and control root gates, which only
  the idle power ratio measures, and never drives `scan_en` high.
* A SAT clear and a set never meet in one cycle, so the set's priority is
  proved by equivalence but reached by no bench run.
* The ECO's edit step proves reused nets and the registers of the three
  changed units; the other registers rest on random signatures, with the
  sign-off equivalence check and the proof against the patched RTL behind
  them.
* The hand-off timing models and constraints carry no on-chip variation
  derate, and the models were compared with the netlist in the open timer
  only. Over whole buses they are up to 14 ps pessimistic and up to 4.2 ps
  optimistic on the hold of some `smp_data` bits (release 1.0 views).
* The 4-lane build saves 12% of the cells, not the 40% estimated, because it
  keeps all eight logical lanes' state.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the model's unit tests and the case check, the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow at full
size through detailed routing to GDS, the floorplan and flow checks, the
early sign-off run on the placed layout, the equivalence proof of the final
netlist against the RTL, and the skew, SLVT, scan-shift and four-state
checks. For ECO 1 it builds the patched copy, its synthesis, edits and
layout through detailed routing and GDS, runs the patched model's tests, the
`lock`, `design` and `bench` checks of `vdsp_tile_eco1`, its early run and
the equivalence proof of the ECO netlist against the patched RTL. The ECO's
coverage, mutants, gate-level runs and the rest of its sign-off, and its
project checks, are left to `make signoff`. It ends with a line
`N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make final` | release set-up, synthesis, floorplan, scan, placement, clock tree, routing and GDS under `build/flow` |
| `make eco` | release 1.0's timing ECO stage on the routed database (not used by the releases) |
| `make eco1` | ECO 1: patched copy, synthesis, edits and the ECO layout under `build/eco1` |
| `make eco1-checks`, `make eco1-equiv`, `make eco1-bench` | the project's checks, the equivalence proof and the bench on ECO 1 |
| `make signoff` | every stage of 1.0 and ECO 1 from a clean checkout, the whole sign-off of both configurations and the project's own checks on both layouts |
| `make release` | `make signoff` with the release bars, then `make handoff` of the ECO layout and the comparison of its pins with 1.0's |
| `make idle-power` | the two power windows and the idle ratio |
| `make handoff` | GDS, LEF abstract, Liberty for SS, TT and FF and for the shift mode at SS and FF, one SPEF, netlist, stand-alone SDC for each mode and corner, clock insertion delays and the set-up script under `build/handoff`, with their checks |
| `make doc-pins` | the pin table of the integration notes, from the hand-off abstract |
| `tests/run_bench.sh` | every bench run in the simulator and in Verilator |
| `make bench-lanes4` | the bench at `LANES = 4` |

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS signs off), OpenROAD, OpenSTA, Verilator, KLayout, Python 3 and the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and `flow/release/setup_kit.sh` builds the
run-time views, without the withdrawn 256x256 memory, under `build/kit`.

## Where things are

| Folder | Content |
|---|---|
| `doc/` | the plan, the interface specification, the design review table, the integration notes and the release notes |
| `eco/` | the ECO's patches, edit step, layout script and make rules |
| `rtl/` | the tile RTL, one module per file |
| `model/` | the reference model, which writes `tests/cases/` |
| `tests/` | testbench, cases, cell models, scan-shift, four-state and power checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one script per flow stage, and the flow's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
