Runs
====

One row a run that decided something. Slack is at the slow corner in
``func`` (setup) and the worst over every mode and corner (hold). Flow rows
give the flow's own timing; sign-off rows give the sign-off command's
figures on extracted parasitics. Overflow is global-routing overflow, DRC the
router's violation count, and area the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, 8 and 4 lanes
     - ``ae92e0a``
     - synthesis
     - 10 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 34,294 cells and macros
     - ``trial_synthesis.rst``
   * - flow 1, placed without repair
     - ``ae92e0a``
     - GDS
     - -381.9 placed, +17.9 routed
     - -64,777 placed, 0 routed
     - +4.7 (SS only)
     - 0
     - 0
     - 59,261
     - ``flow1_full1.rst``
   * - sign-off full1
     - ``ae92e0a``
     - whole sign-off
     - +24.4
     - 0
     - -24.0 (FF)
     - 0
     - 0
     - 59,261
     - ``flow1_full1.rst``
   * - flow 2, repair at placement and both corners
     - ``c4f7d67``
     - GDS
     - -11.3 placed, +23.7 routed
     - -287 placed, 0 routed
     - +7.8 (FF)
     - 0
     - 0
     - 59,261
     - ``flow2_full2.rst``
   * - sign-off full2
     - ``c4f7d67``
     - whole sign-off
     - +25.9
     - 0
     - +5.1
     - 0
     - 0
     - 59,261
     - ``flow2_full2.rst``

   * - sign-off full3
     - ``75e16a0`` (RTL, layout), ``d9ee6e2`` (configuration)
     - whole sign-off, SIGNOFF PASS
     - +25.9
     - 0
     - +5.1
     - 0
     - 0
     - 59,261
     - ``full3.rst``

   * - ``make signoff``, clean checkout
     - ``ecdef7c``
     - every stage, whole sign-off and own checks, SIGNOFF PASS
     - +25.9
     - 0
     - +5.1
     - 0
     - 0
     - 59,261
     - ``make_signoff.rst``

   * - closure1: ``make signoff``, clean checkout, fixed outline
     - ``d2f63e4``
     - every stage, whole sign-off and own checks, SIGNOFF PASS
     - +25.9
     - 0
     - +5.1
     - 0
     - 0
     - 59,261
     - ``closure.rst``

   * - tb_power: design, bench, coverage, mutants and gate-level checks
       with the power rule in the testbench
     - ``36c068f`` (testbench)
     - sign-off function checks, 30 of 30 and 20 of 20 mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants.rst``

   * - hand-off rework on the closure1 layout
     - ``9e68807``
     - hand-off views and their checks, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,261
     - ``handoff.rst``

   * - release1: ``make release``, clean checkout, release bars
     - ``e79cf84``
     - every stage, whole sign-off with ``--release``, own checks and
       hand-off, SIGNOFF PASS
     - +25.9
     - 0
     - +5.1
     - 0
     - 0
     - 59,261
     - ``release.rst``

   * - eco1 whole1: ECO 1 layout, first whole sign-off
     - ``19a9270`` (working copy)
     - whole sign-off of ``vdsp_tile_eco1``, SIGNOFF PASS; floorplan check
       failed (macros no longer FIXED), skew 38.8 ps at SS
     - +25.9
     - 0
     - +5.5
     - 0
     - 0
     - 59,261
     - ``eco1.rst``

   * - eco1 whole2: ECO 1 layout, recorded
     - ``7f141e6``
     - whole sign-off of ``vdsp_tile_eco1`` with ``--record``, SIGNOFF PASS
     - +25.2
     - 0
     - +5.5
     - 0
     - 0
     - 59,261
     - ``eco1.rst``

   * - CI, clean checkout
     - ``5610db0``
     - ``make ci``, 17 of 17 steps, ECO 1 through detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 59,261
     - ``eco1.rst``

   * - g115-base: release 1.1 RTL at 869 ps, grade's tree
     - ``0f41d03`` (working copy)
     - global route; ``res_ready`` ends held the repair back
     - -90.6 placed, -37.7 global route
     - -24,520 placed, -3,681 global route
     - +10.0 (FF)
     - n/a
     - n/a
     - 59,261
     - ``g115.rst``

   * - g115-1: grade's result-buffer patch
     - ``0f41d03``
     - GDS and ECO stage
     - -41.1 placed, +13.3 global route, +33.6 routed
     - -1,955 placed, 0 routed
     - +7.0 (FF, after the ECO stage)
     - 0
     - 0
     - 59,261
     - ``g115.rst``

   * - g115-2: separate select for the hold paths
     - working copy
     - GDS; congestion at the east bank group, dropped
     - -245.4 global route, -189.5 routed
     - -559 routed
     - +1.2 (FF)
     - 1,236 (incremental)
     - 0
     - 59,261
     - ``g115.rst``

   * - g115-whole1: first whole sign-off of the grade
     - ``0f41d03``
     - whole sign-off, placement failed (cells in shared region rows)
     - +32.3
     - 0
     - +5.6
     - 0
     - 0
     - 59,261
     - ``g115.rst``

   * - g115-3: regions that meet halfway
     - working copy
     - GDS; missed on ``smp_valid``, not taken
     - -37.8 routed
     - -155 routed
     - +6.3 (FF, after the ECO stage)
     - 1,219 (incremental)
     - 0
     - 59,261
     - ``g115.rst``

   * - g115-whole2: grade's layout, recorded
     - ``998f5c0``
     - whole sign-off of ``vdsp_tile_g115`` with ``--record``, SIGNOFF PASS
     - +32.3
     - 0
     - +5.6
     - 0
     - 0
     - 59,261
     - ``g115.rst``

   * - CI, clean checkout, grade beside release 1.0
     - ``998f5c0``
     - ``make ci``, 25 of 25 steps, the grade through routing, flow
       check, function, early run, equivalence and buffer proof
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 59,261
     - ``g115.rst``

   * - CI, clean checkout, final code of release 1.2
     - ``7c9fbe1``
     - ``make ci``, 25 of 25 steps in about 22 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 59,261
     - ``g115.rst``

   * - CI, clean checkout, free-space steps added (ci14)
     - ``791f417``
     - ``make ci``, 27 of 27 steps in about 20 minutes; a run before it
       stopped in the 1.0 placement on a full disk, which the free-space
       step now names first
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 59,261
     - ``g115.rst``

   * - release12: ``make release``, clean checkout, three configurations
     - ``d62b56e``
     - every stage, whole sign-off of ``vdsp_tile``, ``vdsp_tile_eco1`` and
       ``vdsp_tile_g115`` with ``--release``, own checks and hand-off of
       both grades, SIGNOFF PASS
     - +32.3 (G115)
     - 0
     - +5.6 (G115)
     - 0
     - 0
     - 59,261
     - ``release.rst``

   * - base variants, seven placements of the base's netlist
     - ``6845317`` to ``bbcfe39``
     - global route; four through detailed routing
     - -33.6 to +8.7 (global route)
     - n/a
     - n/a
     - 0
     - 2,005 to 4,432 left
     - 59,261
     - ``g115s.rst``

   * - base-1: spare-cell base, clones and region
     - ``a30bf2a``
     - GDS and ECO stage
     - +8.3 global route, +12.2 routed
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 59,261
     - ``g115s.rst``

   * - base-whole3: sign-off of base-1
     - ``a30bf2a``
     - whole sign-off; every check passed but ``record`` (no row yet)
     - +24.6
     - 0
     - +3.0
     - 0
     - 0
     - 59,261
     - ``g115s.rst``

   * - base-whole4: sign-off of base-1, ``--record``
     - ``0ed7a08``
     - whole sign-off, SIGNOFF PASS, 28 passed (record N/A, first rows)
     - +24.6
     - 0
     - +3.0
     - 0
     - 0
     - 59,261
     - ``g115s.rst``

   * - eco2-1: ECO 2 on base-1
     - ``dac028d``
     - metal-only stage, GDS
     - +12.1 routed
     - 0
     - +6.4 (FF)
     - n/a
     - 0
     - 59,261
     - ``eco2.rst``

   * - eco2-whole2: sign-off of eco2-1, ``--record``
     - ``5c29717``
     - whole sign-off, SIGNOFF PASS, 29 passed (record N/A, first row)
     - +24.5
     - 0
     - +0.9
     - 0
     - 0
     - 59,261
     - ``eco2.rst``

   * - CI, clean checkout, base and ECO 2 added (ci19)
     - ``a11b3a2``
     - ``make ci``, 44 of 44 steps in about 33 minutes with an empty home
       folder; two runs before it found the base's flow check missing the
       grade's logs and ECO 2's proof missing its synthesis hints
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 59,261
     - ``eco2.rst``

   * - CI, clean checkout, free-space bounds for five layouts (ci20)
     - ``70b03a8``
     - ``make ci``, 44 of 44 steps in about 26 minutes with an empty home
       folder
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 59,261
     - ``eco2.rst``

   * - release13a: ``make release``, clean checkout, five configurations
     - ``8c81262``, hand-off steps at ``77f2e67``
     - every stage; whole sign-off with ``--release`` PASS for four, ECO 2's
       stopped on a design file that ``make signoff-layouts`` did not build;
       project checks on five layouts PASS (ECO 2's idle ratio after the
       fix); hand-off steps stopped at G115's, then passed after the second
       fix
     - +24.6 (base), +24.5 (ECO 2)
     - 0
     - +3.0 (base), +0.9 (ECO 2)
     - 0
     - 0
     - 59,261
     - ``release.rst``

   * - release13b: ``make release``, clean checkout, five configurations
     - ``c6c79fc``
     - every stage; whole sign-off with ``--release``, SIGNOFF PASS for all
       five; stopped by hand in the project checks
     - +24.6 (base), +24.5 (ECO 2)
     - 0
     - +3.0 (base), +0.9 (ECO 2)
     - 0
     - 0
     - 59,261
     - ``release.rst``

   * - CI, clean checkout, after the two Makefile fixes (ci21)
     - ``8b0016a``
     - ``make ci``, 44 of 44 steps in about 25 minutes with an empty home
       folder
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 59,261
     - ``release.rst``

   * - release13c: ``make release``, clean checkout, five configurations
     - ``96b586f``
     - every stage; whole sign-off with ``--release``, SIGNOFF PASS for
       release 1.0, ECO 1, G115 and the base; ended by a machine restart
       during ECO 2's sign-off
     - +24.6 (base)
     - 0
     - +3.0 (base)
     - 0
     - 0
     - 59,261
     - ``release.rst``

   * - release13d: ``make release``, clean checkout, five configurations
     - ``96b586f``
     - every stage; whole sign-off with ``--release``, SIGNOFF PASS for all
       five; project checks one after the other, passed on all five; stopped
       in the hand-off steps, unfinished, at the time set for landing the
       work
     - +24.6 (base), +24.5 (ECO 2)
     - 0
     - +3.0 (base), +0.9 (ECO 2)
     - 0
     - 0
     - 59,261
     - ``release.rst``

   * - release13e: ``make release``, clean checkout, five configurations
       (the release run of release 1.3)
     - ``2f660bb``
     - every stage, exit 0 in 3 h 58 min; whole sign-off with ``--release``,
       SIGNOFF PASS for all five; project checks in three lanes, passed on
       all five in 47 minutes; every hand-off step passed
     - +24.6 (base), +24.5 (ECO 2)
     - 0
     - +3.0 (base), +0.9 (ECO 2)
     - 0
     - 0
     - 59,261
     - ``release.rst``

   * - respin r1: register groups gated, spare flops on the control gate,
       the base's scripts
     - ``b103560``
     - ECO stage; power windows
     - +7.8 (flow)
     - 0
     - +5.1 (flow)
     - forecast 35,195 to 48,271 (three placements)
     - 8,381
     - 59,261
     - ``g115p.rst``

   * - respin full5: read multiplexer held in the west strip
     - ``548f46c``
     - ECO stage; power windows
     - +12.5 (flow)
     - 0
     - +6.0 (flow)
     - forecast 6,238
     - 903
     - 59,261
     - ``g115p.rst``

   * - respin a2: tree built for the clock alone (second attempt)
     - ``f3165f1`` scripts on full5's placement
     - ECO stage; power windows; hand-off views
     - +4.9 (flow)
     - 0
     - +5.1 (flow)
     - forecast 6,520
     - 0
     - 59,261
     - ``g115p.rst``

   * - respin r8: ``word_stay`` gated, power recovery (third attempt)
     - ``f3165f1``
     - ECO stage; power windows; hand-off views
     - +5.1 (flow)
     - 0
     - +8.0 (flow)
     - forecast 6,966
     - 0
     - 59,261
     - ``g115p.rst``

   * - respin, density 0.70 and 0.68 and 0.66, released scripts
     - ``b82d743``
     - detailed routing at 0.70; ECO stage at 0.68 and 0.66
     - +3.7 (0.68), +10.3 (0.66) (flow)
     - 0
     - +6.4, +8.2 (flow)
     - forecast 5,858, 5,950, 6,772
     - 1,208 at 0.70 after detailed routing; 0 and 0
     - 59,261
     - ``g115p.rst``

   * - g115p-whole1: whole sign-off of the respin with ``--record``
     - ``b82d743``
     - whole sign-off; SIGNOFF FAIL (26 passed; ``electrical`` failed on
       three slew pins, the power goal open)
     - +2.3
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 59,261
     - ``g115p.rst``

   * - g115p-whole2: whole sign-off of the respin with its pending list
     - ``b82d743``
     - whole sign-off; SIGNOFF OPEN (27 passed, ``record`` included; open:
       ``electrical``, ``goals``)
     - +2.3
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 59,261
     - ``g115p.rst``

   * - ECO 3 metal-only attempt on ECO 2's layout, four passes
     - ``961fbed``
     - scratch routing of the moved pins; no way into several pins, then 18
       to 28 new router violations (M2 to M6)
     - +76.4 or more at the row gates (placement estimate)
     - n/a
     - n/a
     - n/a
     - 18 to 28 new
     - 59,261
     - ``g115r.rst``

   * - release 1.4 layout, first (the base's flow on ECO 3's RTL)
     - ``68b4af5``
     - ECO stage
     - +6.9 (flow)
     - 0
     - +5.7 (flow)
     - 0
     - 0
     - 59,261
     - ``g115r.rst``

   * - g115r-whole1: whole sign-off of the first layout, stopped after ``rtl``
     - ``68b4af5``
     - sign-off; ``electrical`` failed on two slew pins at SS (351 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,261
     - ``g115r.rst``

   * - release 1.4 layout with the slew round
     - ``f2ee2f7``
     - ECO stage
     - +6.9 (flow)
     - 0
     - +5.7 (flow)
     - 0
     - 0
     - 59,261
     - ``g115r.rst``

   * - g115r-whole2: whole sign-off of release 1.4 with ``--record``
     - ``f2ee2f7``
     - whole sign-off; SIGNOFF PASS (28 passed, record written)
     - +13.8
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 59,261
     - ``g115r.rst``

   * - release14a: ``make release`` of release 1.4 on a clean clone
     - ``eedf0e1``
     - release run, exit 0; SIGNOFF PASS with ``--release`` (28 passed)
     - +13.8
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 59,261
     - ``release.rst``

``signoff.csv`` holds the main figures of the last whole run of each
configuration, written by the sign-off command with ``--record``.
