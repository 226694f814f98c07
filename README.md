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
(G115, and the tape-out base with spare cells and its first metal-only ECO).

![Spare-cell base after routing](doc/layout_g115s.png)

**Release 1.3: the spare-cell base and ECO 2.** `vdsp_tile_g115s` is the G115
grade implemented again with 93 spare-cell clusters in its base layers, the
sample port's entry clock gates cloned and clocked at the tree's leaves, and
`scan_en` timed in the shift mode. `vdsp_tile_eco2` adds SAT bit 8 (`again`)
to it with 21 spare cells and M1 to M4 alone: no cell added, removed, resized
or moved, and every mask from V4 up equal to the base's. The array takes ECO
2. The base's layout is that of commit `a30bf2a` (later commits change
comments, make targets, the ECO 2 bench and documents); ECO 2's layout is
built from it by `make eco2-layout`. Figures below are from base-whole3 (the
base's whole sign-off run) and eco2-whole2 (ECO 2's, with `--record`), and
the project's checks named with them. The records are
[runs/g115s.rst](runs/g115s.rst) and [runs/eco2.rst](runs/eco2.rst), the
release notes [doc/release.rst](doc/release.rst), the integration notes
[doc/integration.rst](doc/integration.rst) (section Release 1.3), and the
runs [runs/](runs/README.rst). Releases 1.0, 1.1 and 1.2 are unchanged: release12
(`make release` on a clean clone of `d62b56e`) released them, and release13e
rebuilt their layouts identical to release12's and signed them off with the
same figures.

What is closed: ECO 2 gave SIGNOFF PASS (eco2-whole2, 29 passed, record
written), with its frozen check holding placement, base layers, clock tree, pins
and V4 to V8 and M5 to M9 of the base, 0 cells added, removed, resized or moved,
and its folded netlist proved equal to the patched RTL. The base passed every
check of its whole run (base-whole3: 28 passed) but `record`, which had no row
yet; base-whole4, the same layout with `--record`, gave SIGNOFF PASS (28 passed) and wrote it. Both meet every target below, the spare check passes
(1,488 spare cells, 1.27% of the instances, worst reach 24.35 um), `scan_en`
is timed in `shift` at SS and FF against both clocks, and the `smp_valid` path
has +73.3 ps where G115 had +32.3 ps. `make eco2-handoff` built every view of ECO 2 under `build/handoff_eco2` with its arc and read checks passing (the shift models carry exactly the four `scan_en` arcs), and `make g115s-handoff` the base's GDS, LEF, netlist and spare map; both abstracts equal release 1.2's, 798 pins and 876 shapes.
`make ci` passed 44 of 44 steps on a clean clone of `8b0016a` (ci21, about 25 minutes), as on `70b03a8` (ci20) and `a11b3a2` (ci19); the CI of the landing of `2f660bb` passed in about 28 minutes.

The release run of release 1.3 is release13e: one uninterrupted `make release`
on a clean clone of `2f660bb` with an empty home folder and 8 threads, exit 0
in 3 h 58 min. It rebuilt all five layouts byte for byte, gave SIGNOFF PASS
with `--release` for all five (29, 30, 29, 29 and 30 passed, `record`
included), passed every project check on the five layouts in three lanes
side by side (47 minutes) with the figures below, and passed every hand-off
step of releases 1.1, 1.2 and 1.3. The four runs before it, recorded in
[runs/release.rst](runs/release.rst), found two faults in the Makefile, each
fixed (`c6c79fc`, `77f2e67`), and led to the lanes (`00057d3`).

What is open: nothing of release 1.3; the weaker points are listed below the
targets.

**Release 1.4, in preparation: the power-recovered respin.**
`vdsp_tile_g115p` is ECO 2's function synthesized from RTL at 869 ps, in
release 1.3's outline, pins, grid and spare clusters, for the array's next
base. The address generators', issue and pending addresses' and scalar
registers sit behind gated registers (proved module by module against ECO
2's RTL), the spare flops take the control root gate's clock, and the clock
tree is built for the clock alone with its root buffer beside the port. The
sample entries' read multiplexer is held in the west strip, which took the
routing forecast from 35,000 to 48,000 violations down to about 6,000; the
respin routes to zero on its released placement (density 0.68) and on a
second one (0.66). Its layout is built by `make g115p` from commit `b82d743`
(later commits change CI, check targets, records and documents); figures below are from
g115p-whole1 and g115p-whole2 (its whole sign-off runs) and g115p-power1, and the record is
[runs/g115p.rst](runs/g115p.rst).

![Power-recovered respin after routing](doc/layout_g115p.png)

What is closed of the respin: the lock (the respin's limits and ECO 2's bench
and model patches); ECO 2's power breakdown and the plan of levers; the RTL
change, its module proofs and the locked bench at 8 and 4 lanes; idle power
4.34 mW (target 5.62, ECO 2 6.25) and the idle ratio 9.8%; routing to zero
on two placements; the spare check and map; skew 55.7 and 46.7 ps; the
abstract equal to release 1.3's; every sign-off check but `electrical` and
the power goal (g115p-whole2: SIGNOFF OPEN, 27 passed, `record` included).

What is open of the respin, and so of release 1.4:

* Standard-cell power at full load is 44.34 mW against the locked goal of
  42.12 mW (ECO 2: 46.80 mW), after three attempts; the goal is a row of
  `signoff/pending` (open in g115p-whole1), so the respin is not signed
  off. The lanes' datapath draws 26.1 mW of it.
* Two of 28 hand-off figures lie more than 10 ps from ECO 2's: the latest
  clock arrival at FF (+14.2 ps) and the earliest `res_data` clock to output
  at FF (+15.0 ps). The means and the budgets' references are within 8.4 ps.
* Three pins at SS exceed the 320 ps slew limit (worst 466 ps) on one net
  that the ECO stage's route took round the bottom of the east inner bank
  column; listed in `signoff/pending` after g115p-whole1, which failed on
  `electrical`. g115p-whole2, the same layout's whole run with the list,
  ends SIGNOFF OPEN (27 passed; open: `electrical`, `goals`).
* Hold between registers at FF is +4.7 ps, under the +6 ps asked.
* `make signoff` over the six layouts was not run end to end (its respin
  parts were run one by one on the released layout), and the release run,
  the respin's hand-off within `make release` and the release notes of 1.4
  are not done; the integration notes have a first section on the respin
  (The power-recovered respin).

## Targets

Release 1.0 and 1.1 run at 952 ps, the others at 869 ps; the port budgets
keep their absolute values. Release 1.0's and 1.1's figures are from their
recorded runs (full3 and whole2), G115's from g115-whole2, the respin's from
g115p-whole1, g115p-power1 and its project checks (power of the base and ECO 2
from base-whole3 and eco2-power1, G115's from its power windows).

| Target | Required | 1.0 | 1.1 | G115 (1.2) | Base (1.3) | ECO 2 (1.3) | Respin (1.4, open) |
|---|---|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 0 or more | +25.9 ps | +25.2 ps | +32.3 ps | +24.6 ps | +24.5 ps | +2.3 ps |
| Hold, every mode and corner | 0 or more | +5.1 ps | +5.5 ps | +5.6 ps | +3.0 ps | +0.9 ps (`scan_in[5]` into chain 5 at FF) | +4.7 ps (registers at FF; +6 asked: missed) |
| `scan_en` in `shift`, SS and FF | timed and met (base, ECO 2) | held, untimed | held, untimed | held, untimed | timed, met | timed, met | timed, met |
| Port budgets | 430 ps streams, 380 ps bundles, 1.25 ns AHB-Lite | met | met | met | met | met | met |
| `res_data` clock to output at SS, worst bit | as G115 (about 650 ps) | n/a | n/a | 626.1 ps | 644.6 ps | 644.6 ps | 612.4 ps on the hand-off netlist (ECO 2's by the same: 618.2 ps) |
| `smp_valid` into the entry gates | margin on any placement | n/a | n/a | +32.3 ps | +73.3 ps; +34.6 ps at global route on a second placement | as the base | +65.6 and +58.8 ps at global route on two placements |
| Core-clock skew, SS and FF | 60 ps at most | 24.9, 21.2 ps | 27.9, 21.4 ps | 29.4, 22.0 ps | 58.0, 32.0 ps | 58.0, 32.0 ps | 55.7, 46.7 ps |
| SLVT share of instances | 35% at most | 12.0% | 11.9% | 15.7% | 12.0% | 12.0% | 9.6% |
| Idle over full-load cell power | 15% at most | 11.1% | 11.0% | 11.4% | 13.4% | 13.4% | 9.8% |
| Static IR drop, each rail | 3% at most | 0.93% | 0.93% | 0.98% | 1.00% | 1.00% | 0.97% |
| Die, outline | 59,262 um2 at most, same outline | 59,261 um2 | the same | the same | the same | the same | the same |
| Starting utilization | the outline check's window | 63.3% | 63.3% | 63.8% | 63.8% | n/a | 63.6% |
| Cycle counts, load latency, throughput | equal to the model; 4; 1.0 | equal; 4; 1.0 | equal; 4; 1.0 | equal; 4; 1.0 | equal; 4; 1.0 | equal; 4; 1.0; bit 8 cases pass | equal; 4; 1.0 |
| Spare cells | 1% of instances, 25 um reach | none | none | none | 1,488 (1.27%), 24.35 um | 21 used, listed | 1,488 (1.27%), 24.35 um, flops on the control gate |
| Cells added, removed, resized, moved | 0 (ECO 2) | n/a | n/a | n/a | n/a | 0, 0, 0, 0 | n/a |
| Masks changed | M1 to M4 and V1 to V3 (ECO 2) | n/a | n/a | n/a | n/a | M1 to M4, V1 to V3 | n/a |
| Abstract | pins equal to release 1.2's (base, ECO 2) | equal to 1.0's | equal to 1.0's | equal to 1.1's, 798 pins | equal to 1.2's, 798 pins, 876 shapes | equal to 1.2's, 798 pins, 876 shapes | equal to 1.3's, 798 pins, 876 shapes |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Coverage, lines and branches | 90% | 100%, 97.9% | 100%, 97.9% | 100%, 97.9% | 100%, 97.9% | 100%, 98.0% | 100%, 97.9% |
| Mutants caught, all and control | 85%, 70% | 93%, 90% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Standard-cell power, full load and idle | at most 42.12 and 5.62 mW (respin) | n/a | n/a | 48.14, 5.48 mW | 46.80, 6.25 mW | 46.80, 6.25 mW | 44.34, 4.34 mW (full load missed) |
| Clock arrivals, budgets' reference, `res_data` | within 10 ps of ECO 2's hand-off (respin) | n/a | n/a | n/a | n/a | reference | 26 of 28 figures; FF latest +14.2, `res_data` FF earliest +15.0 ps |

Figures that touch the macros (SRAM paths, power, IR drop) rest on the
macro's typical-only view and are estimates.

What is open or weaker than it looks:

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
about 20 GB; `make signoff` and `make release` ask for 48 GB) and sees that
check fail on a bound of 100,000 GB, then builds the kit views and runs four
makes side by side. The first runs the model's unit tests and the case check,
the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, release 1.0's synthesis and four-state check, and ECO 1's patched
model tests, `lock`, `design` and `bench` checks. The second builds the G115
grade through detailed routing and its ECO stage, runs its flow check and
that check's failing twin, its `lock`, `design` and `bench` checks, early
run, equivalence proof and result-buffer proof. Once the grade's scan
database exists, the third builds the spare-cell base through detailed
routing and its ECO stage, runs the spare check and its two bad layouts, the
flow check, the early run, the equivalence proof and the folding's failing
twin, then ECO 2's patched model tests, its `lock`, `design` and `bench`
checks, the assertion mutant, the metal-only stage, the routing check, the
layout comparison with the base and its bad input, the early run and the
proof of the ECO netlist. The fourth builds the respin from synthesis through
detailed routing and its ECO stage, and runs the proof of its synthesis, the
module proofs against ECO 2's RTL with their mutant, the file check and its
bad copy, the bench at 8 and 4 lanes, its `lock`, `design` and `bench`
checks, the spare check and its bad copy, the early run and the proof of the
final netlist. Release 1.0's and ECO 1's layouts are no longer built by CI,
so that the respin's lane fits; `make signoff` and `make release` build and
sign them off. Coverage, mutants, gate-level runs and the rest of the
sign-off of ECO 1, G115, the base, ECO 2 and the respin, their project checks
and the hand-offs are left to `make signoff` and `make release`. CI (45
steps) took about 36 minutes on a clean clone of `3943bb4` with an empty home
folder, with a whole sign-off run and the respin's project checks running
beside it (ci23: 45 passed, 0 failed); the later commits change records and
documents only. It ends with
a line `N passed, N failed`.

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
| `make g115p` | the power-recovered respin: generated tree, synthesis, floorplan, scan, placement with the sample read multiplexer held, spares, clock tree, routing, GDS and the ECO stage under `build/g115p` |
| `make g115p-checks`, `make g115p-flow-check`, `make g115p-equiv`, `make g115p-equiv-eco2`, `make g115p-spare-check` | the project's checks (with the power windows), the flow check, the folded proof of the final netlist, the module proofs against ECO 2's RTL, and the spare check on the respin |
| `make eco2-power-breakdown`, `make g115p-power-breakdown` | ECO 2's and the respin's standard-cell power by sign-off group, cell class and unit in both windows |
| `make g115p-handoff`, `make g115p-second`, `make g115p-spare-map` | the respin's hand-off views compared with ECO 2's, the second placement (density 0.66), and the spare map |
| `make signoff` | every stage of 1.0, ECO 1, G115, the base, ECO 2 and the respin from a clean checkout, the whole sign-off of the six configurations and the project's own checks on the six layouts |
| `make release` | `make signoff` with the release bars, then the hand-off views of both grades and of ECO 2, the base's views, and the comparison of each abstract's pins with the release before it |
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
| `eco/` | ECO 1's and ECO 2's patches, edit steps, layout scripts and make rules |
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
