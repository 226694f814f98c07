# Gilthead-VDSP tile

The Gilthead-VDSP tile is an 8-lane complex vector DSP for channel estimation
and equalization, one of 24 identical tiles in the baseband array of a
massive-MIMO base-station chip. Each lane does one complex multiply-accumulate
on 16-bit I/Q a cycle into four 40-bit accumulators, so the tile sustains one
8x8 complex matrix-vector product every 8 cycles. The sequencer feeds it
decoded 128-bit bundles, samples and results move on 256-bit streams, and a
32-bit AHB-Lite slave on its own clock holds the descriptors and mode
registers. The tile is closed as one flat level on ASAP7, with its eight
banks built from 32 `fakeram_256x64` macros of the new memory release, in two
speed grades of the same outline and pins: 1.05 GHz (release 1.1) and 1.15 GHz
(G115).

![Placed tile: vector banks west, matrix banks east, lanes in the centre](doc/layout.png)

**Release 1.2: release 1.1 and the speed grade G115.** G115 is the function
of release 1.1 implemented from synthesis at a core clock of 869 ps. Its
layout (`vdsp_tile_g115`) gave SIGNOFF PASS with 28 checks passed in the
recorded whole run g115-whole2 (layout of commit `998f5c0`, record in
`403b925`), and the layouts of releases 1.0 and 1.1 are unchanged.
`make release` on a clean clone of `d62b56e`, with an empty home folder and 8 threads (release12), gave SIGNOFF PASS for `vdsp_tile` (29 passed), `vdsp_tile_eco1` (30 passed) and `vdsp_tile_g115` (29 passed, record included) with the release bars, passed every project check on the three layouts, both equivalence proofs and the result-buffer proof, built the hand-off views of both grades with their checks passing, and found G115's 798 pins equal, shape for shape, to release 1.1's. The figures below are from whole2, g115-whole2 and release12. CI (`make ci`, 27 steps: a free-space check and its failing twin, then
the grade through detailed routing beside release 1.0 and ECO 1) passed on
a clean clone of `791f417` (ci14), whose scripts are those of the release
apart from the free-space steps, in about 20 minutes.
The grade's changes are a result-buffer patch and its own constraints,
settings and stage steps in [g115](g115), run in a generated tree; its record
is [runs/g115.rst](runs/g115.rst). There is no `signoff/pending` file, since
nothing is open. The release notes are in [doc/release.rst](doc/release.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), and the
runs in [runs/](runs/README.rst).

![G115 layout after routing](doc/layout_g115.png)

## Targets

The grade's targets are those of the tile at its own period; the port budgets
keep their absolute values.

| Target | Required | Release 1.1 (whole2) | G115 (g115-whole2) |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C | 952 ps (1.1), 869 ps (G115), 30 ps uncertainty, 5% OCV | +25.2 ps slack | +32.3 ps slack |
| Hold, every mode and corner | 0 ps or more | +5.5 ps worst (FF) | +5.6 ps worst (FF) |
| Port budgets | 430 ps streams, 380 ps bundles, 1.25 ns AHB-Lite | met | met, same absolute budgets |
| `res_data` clock to output at SS | about 650 ps in G115 (694.6 ps planned, 735.4 ps on this tree) | n/a | 626.1 ps worst bit (`make g115-result-port`) |
| Throughput, `mvp_cycles * lanes / 64` | 1.0 at most | 1.0 | 1.0 |
| Vector load latency | 4 cycles at most | 4 | 4 |
| Reference cycle counts | equal to the model | equal in all 15, at 8 and 4 lanes | equal in all 15, at 8 and 4 lanes |
| Core-clock skew | 60 ps at most | 27.9 ps SS, 21.4 ps FF | 29.4 ps SS, 22.0 ps FF (`make g115-checks`) |
| SLVT share of instances | 35% at most | 11.9% | 15.7% |
| Idle over full-load cell power | 15% at most | 11.0% (4.718 over 42.740 mW) | 11.4% (5.475 over 48.137 mW) |
| Static IR drop, each rail | 3% at most (2.5 mW a macro in 1.1, 2.74 mW in G115) | 0.93% (estimate) | 0.98% (estimate) |
| Starting utilization | 63% of the fixed core | 63.3% | 63.8% |
| Outline | die at most 59,262 um2, the same outline | 277.128 x 213.840 um, 59,261 um2 | the same |
| Abstract | pins equal to release 1.1's | equal to release 1.0's | equal to release 1.1's, 798 pins |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 |
| Cells | about 80,000 planned, 120,000 at most | 77,139 after synthesis | 80,004 after synthesis |
| Coverage, lines and branches | 90% | 100% and 97.9% | 100% and 97.9% |
| Mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Minimum `rst_n` length | derived | 16 core cycles | 16 core cycles (13.9 ns) |

Release 1.0's figures are in the run record *Release 1.0* and are unchanged.
Figures that touch the macros (SRAM paths, power, IR drop) rest on the
macro's typical-only view and are estimates.

What is open or weaker than it looks:

* The macro has a typical-only view. SRAM paths are timed on it with a 10%
  derate, and its power is the plan's 2.5 mW a macro (2.74 mW in G115), so
  timing through the macros, power and IR drop are estimates.
* G115's worst setup path (+32.3 ps) runs from `smp_valid` into the sample
  buffer's entry clock gates, which the tree clocks near its root. A second
  placement of the same netlist, with regions one row smaller, missed it by
  37.8 ps, so the grade's margin there rests on this placement.
* The clock to output of `res_data` in G115 is taken in the open timer on the
  sign-off run's parasitics, not from the sign-off command, which times the
  port against its budget only.
* The release 1.1 bench reads `res_data` only at a transfer. In G115 the
  buffer's assertions and the sequential proof against release 1.1's buffer
  cover the hold of the port; release 1.1 has neither.
* With both resets, a fabric write that the bench queued before them can be
  issued in the first cycle after `hresetn`, when the core is already out of
  reset, and the bench then reports a wrong register. A sweep of seeds
  outside the locked runs showed it at both periods; the locked seeds do not
  hit it. The bench is locked, so this stays open (design review B-3).
* Skew is held to the spread of the arrivals at one corner (29.4 ps at SS in
  G115). The window from the earliest early to the latest late arrival,
  which adds the 5% derates of the whole insertion delay, is 67.5 ps at SS in
  1.1 and 71.5 ps in G115. The plan gives the reason (Clocks and resets).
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
  only.
* The models hold no path inside the tile, so its worst hold slack (+5.5 ps
  in 1.1, +5.6 ps in G115, at FF) is the only cover of internal hold at the
  top. No top has timed the tile flat; the integration notes ask for one
  flat hold check at FF (Hand-off views).
* The 4-lane build saves 12% of the cells, not the 40% estimated, because it
  keeps all eight logical lanes' state.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It first checks that the disk under `build/` has 15 GB free (a run writes
about 8.2 GB) and sees that check fail on a bound of 100,000 GB, then builds
the kit views and runs two makes side by side. The first
runs the model's unit tests and the case check, the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow at full
size through detailed routing to GDS, the floorplan and flow checks, the
early sign-off run on the placed layout, the equivalence proof of the final
netlist against the RTL, and the skew, SLVT, scan-shift and four-state
checks. For ECO 1 it builds the patched copy, its synthesis, edits and
layout through detailed routing and GDS, runs the patched model's tests, the
`lock`, `design` and `bench` checks of `vdsp_tile_eco1`, its early run and
the equivalence proof of the ECO netlist against the patched RTL. The second
builds the G115 grade through detailed routing and its ECO stage, runs the
grade's flow check (every stage log at 0.869 ns), sees that check fail on a
stage log at 0.952 ns, runs the `lock`, `design` and `bench` checks of
`vdsp_tile_g115`, its early run, the equivalence proof of its final netlist
against its RTL and the sequential proof of its result buffer. Coverage,
mutants, gate-level runs and the rest of the sign-off of ECO 1 and of the
grade, and their project checks, are left to `make signoff`. CI took about
20 minutes on a clean clone (ci14). It ends with a line `N passed, N failed`.

Other targets:

| Target | Does |
|---|---|
| `make final` | release set-up, synthesis, floorplan, scan, placement, clock tree, routing and GDS under `build/flow` |
| `make eco` | release 1.0's timing ECO stage on the routed database (not used by the releases) |
| `make eco1` | ECO 1: patched copy, synthesis, edits and the ECO layout under `build/eco1` |
| `make eco1-checks`, `make eco1-equiv`, `make eco1-bench` | the project's checks, the equivalence proof and the bench on ECO 1 |
| `make g115` | the G115 grade: generated tree, synthesis, floorplan with the result-port regions, scan, placement, clock tree, routing, GDS and the ECO stage under `build/g115` |
| `make g115-checks`, `make g115-flow-check`, `make g115-equiv`, `make g115-bench`, `make g115-buffer-proof` | the project's checks, the flow check, the equivalence proof, the bench at 0.869 ns and the result-buffer proof on the grade |
| `make g115-handoff`, `make g115-result-port`, `make g115-paths` | the grade's hand-off views under `build/handoff_g115`, the clock to output of `res_data`, and the worst path of each class at a stage |
| `make signoff` | every stage of 1.0, ECO 1 and G115 from a clean checkout, the whole sign-off of the three configurations and the project's own checks on the three layouts |
| `make release` | `make signoff` with the release bars, then the hand-off views of both grades, the comparison of 1.1's pins with 1.0's and of G115's with 1.1's, and the grade's flow check on its hand-off constraints |
| `make idle-power` | the two power windows and the idle ratio |
| `make handoff` | GDS, LEF abstract, Liberty for SS, TT and FF and for the shift mode at SS and FF, one SPEF, netlist, stand-alone SDC for each mode and corner, clock insertion delays and the set-up script under `build/handoff`, with their checks |
| `make doc-pins` | the pin table of the integration notes, from the hand-off abstract |
| `tests/run_bench.sh` | every bench run in the simulator and in Verilator, at the period of the design file it runs |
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
| `g115/` | the G115 grade's RTL patch, constraints, settings, own stage steps, proof and make rules |
| `rtl/` | the tile RTL, one module per file |
| `model/` | the reference model, which writes `tests/cases/` |
| `tests/` | testbench, cases, cell models, scan-shift, four-state and power checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one script per flow stage, and the flow's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
