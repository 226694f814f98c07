# Gilthead-VDSP tile

The Gilthead-VDSP tile is an 8-lane complex vector DSP for channel estimation
and equalization, one of 24 identical tiles in the baseband array of a
massive-MIMO base-station chip. Each lane does one complex multiply-accumulate
on 16-bit I/Q a cycle into four 40-bit accumulators, so the tile sustains one
8x8 complex matrix-vector product every 8 cycles. The sequencer feeds it
decoded 128-bit bundles, samples and results move on 256-bit streams, and a
32-bit AHB-Lite slave on its own clock holds the descriptors and mode
registers. The tile is closed as one flat level on ASAP7, with its eight
banks built from 32 `fakeram_256x64` macros of the new memory release, in the
same outline and pins at 1.05 GHz (releases 1.0 and 1.1) and at 1.15 GHz
(G115, the spare-cell base and its first metal-only ECO, and release 1.4).

![Release 1.4 after routing](doc/layout_g115r.png)

**Release 1.4: the array's tile with the register-file rows kept across a
core reset.** `vdsp_tile_g115r` carries ECO 2's function (SAT bit 8) and ECO
3's change, which takes the core reset out of the rows' clock-gate enables,
both in the RTL, laid out again from synthesis at 869 ps by the spare-cell
base's flow in release 1.3's outline, pins, grid and spare clusters. It
replaces ECO 2 for the array. Its layout is built by `make g115r` from commit
`f2ee2f7` (later commits change make targets, records and documents); the
figures below are from g115r-whole2 (its whole sign-off run, with `--record`)
and the project's checks named with it. The record is
[runs/g115r.rst](runs/g115r.rst), the release notes
[doc/release.rst](doc/release.rst), the integration notes
[doc/integration.rst](doc/integration.rst) (section Release 1.4), and the runs
[runs/](runs/README.rst).

What is closed of release 1.4: the RTL change (`eco/eco3/rtl.patch`) and ECO
3's bench case, which fails on ECO 2's RTL and passes on release 1.4's at 8
and 4 lanes; the layout's whole sign-off, SIGNOFF PASS with the base's locked
limits (g115r-whole2: 28 passed, record written), with setup +13.8 ps at SS
and hold +5.1 ps at FF; the folded proof of the final netlist against the
RTL; the flow check; the spare check (1,488 spare cells, all free, worst reach
24.35 um) and its two bad layouts; scan shift through all 16 chains; skew
37.0 and 27.7 ps; SLVT 8.9%; standard-cell power 45.79 mW at full load and 6.06 mW at idle (13.2%; ECO 2: 46.80 and 6.25 mW) in g115r-power1; and `make g115r-handoff`, every view
of ECO 2's hand-off with its arc and read checks passing, the abstract equal
to release 1.2's (798 pins, 876 shapes) and the spare map. The first layout's
sign-off had found two pins over the slew limit at SS (351 ps), which a slew
round added to the ECO stage (`g115r/eco.patch`) cleared.

What is open of release 1.4: nothing that the targets ask. The array must
balance its clock tree against release 1.4's views, whose core-clock
insertion is 19 to 26 ps earlier than ECO 2's on the mean, and its hold on
`res_data` at FF, whose earliest output comes 17.1 ps sooner (integration
notes, Release 1.4). The weaker points are listed below the targets.

Releases 1.0 to 1.3 keep the fault: in each cycle of a core reset they write
load path 0's word into every register-file row, against *Gilthead-VDSP tile
interface*, Resets. That holds for all five released layouts (`vdsp_tile`,
`vdsp_tile_eco1`, `vdsp_tile_g115`, `vdsp_tile_g115s` and `vdsp_tile_eco2`)
and for the respin below. ECO 3's bench case fails on ECO 2's RTL at 8 and 4
lanes (`make eco3-bench-before`) and passes on release 1.4's (`make
eco3-bench`).

The release run of release 1.4 is release14a: one uninterrupted `make release` on a clean clone of `eedf0e1` with an empty home folder and 8 threads, exit 0 in 1 h 32 min. It rebuilt the G115 grade's layout and release 1.4's byte for byte, gave SIGNOFF PASS with `--release` (28 passed, `record` included), passed both lanes of project checks with the figures below, and passed every hand-off step ([runs/release.rst](runs/release.rst)).

**Releases 1.0 to 1.3.** Their files, configurations and targets stay in the
tree, outside `make signoff`, `make release` and CI, which build release 1.4
(and the G115 grade, whose abstract is the pins' reference). release13e (`make
release` on a clean clone of `2f660bb`) released them and rebuilt all five
layouts byte for byte; their figures below are from that release's runs.
Release 1.0's and ECO 1's layouts (`make final`, `make eco1`) run at
`2f660bb`. The base's and ECO 2's layouts (`make g115s`, `make
eco2-layout`, with ECO 2's metal-only scripts in `eco/eco2` and
`eco/eco2_layout.mk`) run at `7c70970`, where they were rebuilt byte for byte
(DEF sha256 `fec340dda4f10e83` and `333f66ab21ae3af8`); the G115 grade's
layout (`make g115`) is rebuilt byte for byte at `f2ee2f7` (`63903050df725bb2`).
ECO 3's metal-only attempt on ECO 2's layout, which did not route clean, is
at `961fbed` only.

**The power-recovered respin (not released).** `vdsp_tile_g115p` is ECO 2's
function synthesized from RTL with the plan's power levers (*Gilthead-VDSP
tile plan*, Power-recovered respin), in release 1.3's outline, pins, grid and
spare clusters, built by `make g115p` from commit `b82d743`; its record is
[runs/g115p.rst](runs/g115p.rst). It is not signed off and not released, and
its RTL keeps the rows' fault. Closed of it: the lock, ECO 2's power
breakdown and the plan of levers, the RTL change with its module proofs and
the locked bench at 8 and 4 lanes, idle power 4.34 mW (target 5.62 mW), the
idle ratio 9.8%, routing to zero on two placements, the spare check and map,
and every sign-off check but `electrical` and the power goal (g115p-whole2:
SIGNOFF OPEN, 27 passed). Open of it:

* Standard-cell power at full load is 44.34 mW against the locked goal of
  42.12 mW (ECO 2: 46.80 mW), after three attempts; the goal is a row of
  `signoff/pending`.
* Two of 28 hand-off figures lie more than 10 ps from ECO 2's: the latest
  clock arrival at FF (+14.2 ps) and the earliest `res_data` clock to output
  at FF (+15.0 ps).
* Three pins at SS exceed the 320 ps slew limit (worst 466 ps) on one net
  that its ECO stage's route took round the bottom of the east inner bank
  column; a row of `signoff/pending`.
* Hold between registers at FF is +4.7 ps, under the +6 ps asked.
* The respin is no longer part of `make signoff`; its own targets remain.

## Targets

Release 1.0 and 1.1 run at 952 ps, the others at 869 ps; the port budgets
keep their absolute values. Release 1.0's and 1.1's figures are from their
recorded runs (full3 and whole2), G115's from g115-whole2, release 1.4's from
g115r-whole2, g115r-power1 and `make g115r-checks`, the respin's from
g115p-whole1, g115p-power1 and its project checks (power of the base and ECO 2
from base-whole3 and eco2-power1, G115's from its power windows).

| Target | Required | 1.0 | 1.1 | G115 (1.2) | Base (1.3) | ECO 2 (1.3) | Release 1.4 | Respin (not released) |
|---|---|---|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 0 or more | +25.9 ps | +25.2 ps | +32.3 ps | +24.6 ps | +24.5 ps | +13.8 ps | +2.3 ps |
| Hold, every mode and corner | 0 or more | +5.1 ps | +5.5 ps | +5.6 ps | +3.0 ps | +0.9 ps (`scan_in[5]` into chain 5 at FF) | +5.1 ps (scan chain at FF; +6.0 ps between functional registers) | +4.7 ps (registers at FF; +6 asked: missed) |
| `scan_en` in `shift`, SS and FF | timed and met (base, ECO 2) | held, untimed | held, untimed | held, untimed | timed, met | timed, met | timed, met | timed, met |
| Port budgets | 430 ps streams, 380 ps bundles, 1.25 ns AHB-Lite | met | met | met | met | met | met | met |
| `res_data` clock to output at SS, worst bit | as G115 (about 650 ps) | n/a | n/a | 626.1 ps | 644.6 ps | 644.6 ps | 618.4 ps | 612.4 ps on the hand-off netlist (ECO 2's by the same: 618.2 ps) |
| `smp_valid` into the entry gates | margin on any placement | n/a | n/a | +32.3 ps | +73.3 ps; +34.6 ps at global route on a second placement | as the base | +90.1 ps (`smp_ready`), +91.5 ps at the entry gates | +65.6 and +58.8 ps at global route on two placements |
| Core-clock skew, SS and FF | 60 ps at most | 24.9, 21.2 ps | 27.9, 21.4 ps | 29.4, 22.0 ps | 58.0, 32.0 ps | 58.0, 32.0 ps | 37.0, 27.7 ps | 55.7, 46.7 ps |
| SLVT share of instances | 35% at most | 12.0% | 11.9% | 15.7% | 12.0% | 12.0% | 8.9% | 9.6% |
| Idle over full-load cell power | 15% at most | 11.1% | 11.0% | 11.4% | 13.4% | 13.4% | 13.2% | 9.8% |
| Static IR drop, each rail | 3% at most | 0.93% | 0.93% | 0.98% | 1.00% | 1.00% | 0.99% | 0.97% |
| Die, outline | 59,262 um2 at most, same outline | 59,261 um2 | the same | the same | the same | the same | the same | the same |
| Starting utilization | the outline check's window | 63.3% | 63.3% | 63.8% | 63.8% | n/a | 63.8% | 63.6% |
| Cycle counts, load latency, throughput | equal to the model; 4; 1.0 | equal; 4; 1.0 | equal; 4; 1.0 | equal; 4; 1.0 | equal; 4; 1.0 | equal; 4; 1.0; bit 8 cases pass | equal; 4; 1.0; bit 8 and row cases pass | equal; 4; 1.0 |
| Spare cells | 1% of instances, 25 um reach | none | none | none | 1,488 (1.27%), 24.35 um | 21 used, listed | 1,488 (1.33% of the netlist), 24.35 um, all free | 1,488 (1.27%), 24.35 um, flops on the control gate |
| Cells added, removed, resized, moved | 0 (ECO 2) | n/a | n/a | n/a | n/a | 0, 0, 0, 0 | n/a (new layout) | n/a |
| Masks changed | M1 to M4 and V1 to V3 (ECO 2) | n/a | n/a | n/a | n/a | M1 to M4, V1 to V3 | all (new layout) | n/a |
| Abstract | pins equal to release 1.2's (base, ECO 2) | equal to 1.0's | equal to 1.0's | equal to 1.1's, 798 pins | equal to 1.2's, 798 pins, 876 shapes | equal to 1.2's, 798 pins, 876 shapes | equal to 1.2's, 798 pins, 876 shapes | equal to 1.3's, 798 pins, 876 shapes |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines and branches | 90% | 100%, 97.9% | 100%, 97.9% | 100%, 97.9% | 100%, 97.9% | 100%, 98.0% | 100%, 98.0% | 100%, 97.9% |
| Mutants caught, all and control | 85%, 70% | 93%, 90% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 100%, 100% | 30 of 30, 20 of 20 |
| Standard-cell power, full load and idle | at most 42.12 and 5.62 mW (respin) | n/a | n/a | 48.14, 5.48 mW | 46.80, 6.25 mW | 46.80, 6.25 mW | 45.79, 6.06 mW | 44.34, 4.34 mW (full load missed) |
| Clock arrivals, budgets' reference, `res_data` | within 10 ps of ECO 2's hand-off (respin) | n/a | n/a | n/a | n/a | reference | 19 to 26 ps earlier than ECO 2's on the mean (no target) | 26 of 28 figures; FF latest +14.2, `res_data` FF earliest +15.0 ps |

Figures that touch the macros (SRAM paths, power, IR drop) rest on the
macro's typical-only view and are estimates.

What is open or weaker than it looks:

* Release 1.4's setup margin at SS is +13.8 ps, against +24.5 ps on ECO 2's
  layout; its worst paths run from the issue stage's scalar source fields
  into the scalar registers. Its worst hold is +5.1 ps at FF on a scan path
  and +6.0 ps between functional registers, so the margin left for a flat
  hold check at the top is thin, as on ECO 2.
* Release 1.4's layout needs a second slew round in its ECO stage, which the
  base's flow lacks (`g115r/eco.patch`); the round is generic, but it was
  seen to act on one layout only.
* A later metal-only change on release 1.4 that moves a pin off a net whose
  own wires cross the cell is shut in by them while every other net is held
  (ECO 3's attempt, run record *Release 1.4 layout G115R*); the stage of
  release 1.3 has no scripted cure for that.
* The equivalence checker relates no registers behind a cloned clock gate.
  The project's proofs of the base and ECO 2 therefore fold each clone into
  its original first; a clone is folded only with its original's master,
  clock and test enable and with an enable that is its original's or proved
  equal to it for every register state and input (three are). The sign-off
  command's own `equiv` and `rtl` checks take the clones as they are.
* Seven placements of the base's netlist were tried and only the released
  one routed to zero violations; the router's convergence over the inner
  bank columns is close. The sample port path kept its margin on a second
  placement of the released scripts (+34.6 ps at global route).
* ECO 2's worst hold is +0.9 ps at FF, on `scan_in[5]` into the first flop
  of chain 5 (the base's: +3.0 ps on the same path). The path and every
  register's clock arrival are the base's within 0.23 ps; the 2.1 ps are the
  register that the input budget counts from, which the sign-off command's
  procedure at_mean_arrival picks anew (`make eco2-port-hold-trace`, run record *ECO 2:
  SAT.again, metal only*). The margin left for a flat hold check at the top
  is thin all the same.
* The base's skew is 58.0 ps at SS against the 60 ps limit; the latest
  arrivals are the cloned sample entry gates' registers.
* The idle ratio rose from 11.4% to 13.4%: the spare flops sit on ungated
  leaves of the core clock.
* The macro has a typical-only view. SRAM paths are timed on it with a 10%
  derate, and its power is 2.5 mW a macro (2.74 mW in G115 and after), so
  timing through the macros, power and IR drop are estimates.
* The clock to output of `res_data` in G115 is taken in the open timer on the
  sign-off run's parasitics, not from the sign-off command, which times the
  port against its budget only.
* The release 1.1 bench reads `res_data` only at a transfer. In G115 and
  after, the buffer's assertions and the sequential proof against release
  1.1's buffer cover the hold of the port; release 1.1 has neither.
* With both resets, a fabric write that the bench queued before them can be
  issued in the first cycle after `hresetn`, when the core is already out of
  reset, and the bench then reports a wrong register. A sweep of seeds
  outside the locked runs showed it at both periods; the locked seeds do not
  hit it. The bench is locked, so this stays open (design review B-3).
* Skew is held to the spread of the arrivals at one corner. The window from
  the earliest early to the latest late arrival, which adds the 5% derates of
  the whole insertion delay, is 67.5 ps at SS in 1.1, 71.5 ps in G115 and
  98.1 ps in the base. The plan gives the reason (Clocks and resets).
* In releases 1.0 to 1.2 `scan_en` is held by case analysis in both modes,
  so its own paths are not timed there; the test program must change it only
  while the clocks are stopped. The base and ECO 2 time it in `shift`.
* The testbench checks the bank clock gates and chip enables at the macros,
  but cannot see the lane, register-file and control root gates, which only
  the idle power ratio measures, and never drives `scan_en` high.
* A SAT clear and a set never meet in one cycle at the ports, so the set's
  priority (bits 7:0 and bit 8) is proved by equivalence and covered by the
  model's unit test, but reached by no bench run.
* ECO 1's edit step proves reused nets and the registers of the three
  changed units; the other registers rest on random signatures, with the
  sign-off equivalence check and the proof against the patched RTL behind
  them.
* The hand-off timing models and constraints carry no on-chip variation
  derate, and the models were compared with the netlist in the open timer
  only.
* The models hold no path inside the tile, so its worst hold slack is the
  only cover of internal hold at the top. No top has timed the tile flat;
  the integration notes ask for one flat hold check at FF (Hand-off views).
* The 4-lane build saves 12% of the cells, not the 40% estimated, because it
  keeps all eight logical lanes' state.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It first checks that the disk under `build/` has 25 GB free (a run writes
about 20 GB; `make signoff` and `make release` ask for 24 GB) and sees that
check fail on a bound of 100,000 GB, then builds the kit views and runs four
makes side by side. The first runs the model's unit tests and the case check,
the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, release 1.0's synthesis and four-state check, and ECO 1's patched
model tests, `lock`, `design` and `bench` checks. The second builds the G115
grade through detailed routing and its ECO stage, runs its flow check and
that check's failing twin, its `lock`, `design` and `bench` checks, early
run, equivalence proof and result-buffer proof. The third is release 1.4:
ECO 2's patched model tests and assertion mutant, ECO 3's bench at 8 and 4
lanes and its failing run on ECO 2's RTL, the `lock`, `design` and `bench`
checks, the layout from synthesis in the project's copy, the spare check and
its two bad layouts, the flow check, the early run, the folded proof of the
final netlist and the folding's failing twin. The fourth builds the respin
from synthesis through detailed routing and its ECO stage, and runs the proof
of its synthesis, the module proofs against ECO 2's RTL with their mutant,
the file check and its bad copy, the bench at 8 and 4 lanes, its `lock`,
`design` and `bench` checks, the spare check and its bad copy, the early run
and the proof of the final netlist. Release 1.0's, ECO 1's, the base's and
ECO 2's layouts are not built by CI, nor by `make signoff` and `make
release`; their own targets build them (Releases 1.0 to 1.3 above). The rest
of release 1.4's sign-off, its project checks and its hand-off are left to
`make signoff` and `make release`. CI (41 steps) took about 20 minutes on a clean clone of `b266459` with an empty home folder (ci29: 41 passed, 0 failed), and its release 1.4 layout came out byte for byte as the recorded one (DEF sha256 `d1488326e518e6a3`); the later commits change records and documents only. It ends with a line `N passed, N
failed`.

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
| `make g115s` | the spare-cell base: generated tree, first placement, spare clusters and entry gate clones, placement, clock tree, routing, GDS and the ECO stage under `build/g115s` |
| `make g115s-checks`, `make g115s-flow-check`, `make g115s-equiv`, `make g115s-spare-check` | the project's checks, the flow check, the folded equivalence proof and the spare check on the base |
| `make g115s-spare-map`, `make g115s-sample-port`, `make g115s-result-port`, `make g115s-paths` | the spare map from the base's layout, the paths from `smp_valid` and the clock to output of `res_data` on a sign-off run's parasitics, and the worst path of each class at a stage |
| `make eco2-bench`, `make eco2-synth`, `make eco2-equiv-synth` | ECO 2's patched bench, the synthesis of the patched RTL as the reference, and its proof |
| `make eco2-layout` | ECO 2's metal-only stage on the base's routed layout under `build/eco2/layout` |
| `make eco2-check`, `make eco2-compare`, `make eco2-equiv`, `make eco2-checks` | the routing check, the comparison with the base (masks, cells, tapped nets), the folded proof against the patched RTL, and the project's checks on ECO 2 |
| `make eco2-port-hold-trace` | the trace of ECO 2's worst hold path against the base's, from the folders of both whole sign-off runs |
| `make eco2-handoff`, `make g115s-handoff` | ECO 2's hand-off views under `build/handoff_eco2`, and the base's GDS, LEF, netlist and spare map under `build/handoff_g115s`, each abstract compared with G115's |
| `make g115r` | release 1.4: the project's copy with the grade's, ECO 2's and ECO 3's patches, then the grade's synthesis, floorplan and scan and the base's stages there, under `build/g115r/tree/build` |
| `make g115r-checks`, `make g115r-flow-check`, `make g115r-equiv`, `make g115r-spare-check`, `make g115r-spare-check-bad`, `make g115r-declone-bad` | the base's checks on release 1.4 (outline, floorplan, skew, SLVT, scan shift, spares, then both power windows), its flow check, folded proof, spare check and the bad inputs of both |
| `make g115r-handoff`, `make g115r-spare-map`, `make g115r-sample-port`, `make g115r-result-port`, `make g115r-doc-picture` | release 1.4's hand-off views and spare map under `build/handoff_g115r`, the committed spare map, the `smp_valid` paths and the clock to output of `res_data` on its sign-off run's parasitics, and its picture |
| `make eco3-src`, `make eco3-bench`, `make eco3-bench-before` | ECO 3's patched sources, its bench at 8 lanes in both simulators and at 4 lanes, and its row case failing on ECO 2's RTL at 8 and 4 lanes |
| `make g115p` | the power-recovered respin: generated tree, synthesis, floorplan, scan, placement with the sample read multiplexer held, spares, clock tree, routing, GDS and the ECO stage under `build/g115p` |
| `make g115p-checks`, `make g115p-flow-check`, `make g115p-equiv`, `make g115p-equiv-eco2`, `make g115p-spare-check` | the project's checks (with the power windows), the flow check, the folded proof of the final netlist, the module proofs against ECO 2's RTL, and the spare check on the respin |
| `make eco2-power-breakdown`, `make g115p-power-breakdown` | ECO 2's and the respin's standard-cell power by sign-off group, cell class and unit in both windows |
| `make g115p-handoff`, `make g115p-second`, `make g115p-spare-map` | the respin's hand-off views compared with ECO 2's, the second placement (density 0.66), and the spare map |
| `make signoff` | the G115 grade's layout and release 1.4's from a clean checkout, release 1.4's whole sign-off and the project's checks on it |
| `make release` | `make signoff` with the release bars, then the grade's hand-off (the pins' reference) and release 1.4's |
| `make idle-power` | the two power windows and the idle ratio |
| `make handoff` | GDS, LEF abstract, Liberty for SS, TT and FF and for the shift mode at SS and FF, one SPEF, netlist, stand-alone SDC for each mode and corner, clock insertion delays and the set-up script under `build/handoff`, with their checks |
| `make doc-pins` | the pin table of the integration notes, from the hand-off abstract |
| `tests/run_bench.sh` | every bench run in the simulator and in Verilator, at the period of the design file it runs |
| `make bench-lanes4` | the bench at `LANES = 4` |

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS signs off), OpenROAD, OpenSTA, Verilator, KLayout, Yosys (for the
base's proof of rebuilt clone enables), Python 3 and the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and `flow/release/setup_kit.sh` builds the
run-time views, without the withdrawn 256x256 memory, under `build/kit`.

## Where things are

| Folder | Content |
|---|---|
| `doc/` | the plan, the interface specification, the design review table, the integration notes and the release notes |
| `eco/` | ECO 1's, ECO 2's and ECO 3's patches, benches' notes, edit steps, layout scripts and make rules |
| `g115r/` | release 1.4's make rules, the ECO stage's slew round and the spare map |
| `g115/` | the G115 grade's RTL patch, constraints, settings, own stage steps, proof and make rules |
| `g115s/` | the spare-cell base's constraints, settings, own stage steps, spare check, spare map, folding proof, hand-off scripts and make rules |
| `g115p/` | the respin's RTL patch, settings, own stage steps, power breakdown, proofs, spare check and map, hand-off comparison and make rules |
| `rtl/` | the tile RTL, one module per file |
| `model/` | the reference model, which writes `tests/cases/` |
| `tests/` | testbench, cases, cell models, scan-shift, four-state and power checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one script per flow stage, and the flow's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
