Release 1.4 run (release14a)
============================

release14a is the release run of release 1.4: one uninterrupted ``make
release`` on a clean clone of ``eedf0e1`` with an empty home folder and 8
threads, which ended with exit 0 after 1 h 32 min (wall clock). The clone sat
apart from the locked limits' copy, so ``lock`` was not applicable there; the
working tree's runs pass it (``signoff lock``: LOCK PASS).

* It rebuilt the G115 grade's layout and release 1.4's byte for byte (DEF
  sha256 ``63903050df725bb2`` and ``d1488326e518e6a3``).
* The whole sign-off of ``vdsp_tile_g115r`` with ``--release``:

  .. code-block:: text

     PASS  record       24 of 24 items passed, 0 s
     SIGNOFF PASS vdsp_tile_g115r: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* Both lanes of project checks passed with the recorded figures: skew 37.0
  and 27.7 ps, SLVT 8.9%, scan shift through all 16 chains, the spare check
  and its two bad layouts, the flow check, the folded proof (EQUIVALENT, exit
  0) and its bad netlist, ``idle-power: cell power 6.063 mW idle, 45.792 mW
  at full load, ratio 13.2%``, ECO 3's bench at 8 and 4 lanes and its failing
  run on ECO 2's RTL.
* The grade's hand-off and release 1.4's passed every step; release 1.4's
  abstract has 798 pins with 876 shapes equal to release 1.2's, and its spare
  map equals the committed one.

Release 1.3 runs (release13a to release13e)
===========================================

release13e is the release run of release 1.3: one uninterrupted
``make release`` on a clean clone of ``2f660bb``, which ended with exit 0
(its entry is the last below). Four earlier runs on fresh clones found two
faults in the Makefile, each fixed in its own commit; a third was cut short
by a machine restart, and a fourth was stopped, unfinished, at the time set
for landing the work, after which the project checks were put in three
lanes side by side. They are listed here as they ran. Every clone sat
beside the locked limits, with an empty home folder and 8 threads.

release13a: ``make release`` on a fresh clone of ``8c81262`` (3 h 33 min,
exit 2). It rebuilt the five layouts; their DEF files are byte for byte those
of the working tree's recorded runs (sha256 prefixes: release 1.0
``b7ca2d91d52f3d26``, ECO 1 ``bc1727a986c93884``, G115 ``63903050df725bb2``,
base ``fec340dda4f10e83``, ECO 2 ``333f66ab21ae3af8``). The whole sign-off
with ``--release`` gave:

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_g115: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_g115s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vdsp_tile_eco2 (not signed off): 1 passed; failed: design, bench, ... record
           error run: design: there is no file build/eco2/design.json
           error run: files.synth: there is no file build/eco2/0_synth.v

``make signoff-layouts`` built ECO 2's layout but not its patched sources and
their synthesis, which ECO 2's sign-off reads; the working tree had them from
earlier targets. Fixed in ``c6c79fc`` (``signoff-layouts`` makes
``eco2-synth``). Every project check of ``signoff/run_all.sh`` then passed on
the five layouts except ECO 2's idle ratio, whose power runs stopped on the
same missing design file. The base's:

.. code-block:: text

   floorplan check: passed on build/g115s/flow/3_place.def (utilization 66.7%, centre 62.6%, 18632 flops in 16 chains)
   skew func SS: 18582 sinks, spread of the late arrivals 58.0 ps, of the early ones 51.6 ps, skew 58.0 ps (limit 60.0)
   skew func FF: 18582 sinks, spread of the late arrivals 32.0 ps, of the early ones 29.3 ps, skew 32.0 ps (limit 60.0)
   slvt: 14052 of 117076 instances are SLVT (12.0%, limit 35.0%), 135237 fill, decap and tap cells left out
   SCAN PASS
   spares: reach: worst 24.35 um at (274.97, 189.81), limit 25 um, 4682 rows, 115447 um of row, 490988 points every 0.486 um, 0.0 um under macros and halo left out
   spares: count: 1488 spare cells in 93 clusters, 1.27% of 117076 netlist instances, 0.59% of 252313 components, at least 1% of the netlist asked
   spares: PASS on build/g115s/flow/8_eco.def
   idle-power: cell power 6.250 mW idle, 46.796 mW at full load, ratio 13.4% (limit 15%): PASS
   period: PASS, every stage at 0.869 ns
   flow check func on 8_eco: 0 failures
   flow check shift on 8_eco: 0 failures
   prove-pairs: PASS 3 pairs of enable nets equal for every register state and input
   equiv: build/g115s/equiv/8_eco.folded.v exit 0
   g115s-declone-bad: PASS the folding refused a clone on another entry's enable

and ECO 2's (``eco2-compare``, ``eco2-compare-bad``, ``eco2-equiv``):

.. code-block:: text

   nets: 52 changed, wiring on V4 and above compared for each of them and equal as text for the other 123381
   compare: PASS
   eco2-compare-bad: PASS the comparison rejects a moved M5 wire of _000391_
   eco2-compare-bad: PASS the comparison rejects a moved M5 wire of _000048_
   equiv: build/eco2/layout/equiv/8_eco2.folded.v exit 0

Release 1.0's, ECO 1's and G115's checks gave the figures of release12 again
(idle ratios 11.1%, 11.0% and 11.4%; equivalence and the grade's buffer proof
passed). Since ``run_all.sh`` failed, ``make release`` stopped before the
hand-off views.

Hand-off, in the same clone at ``77f2e67``: the steps of ``make release``
after the sign-off runs, run as they stand in the Makefile's recipe. At
``8c81262`` they stopped at G115's hand-off: the grade's generated tree copies
the Makefile without ``g115s/``, and the Makefile now included the base's
rules from there. Fixed in ``77f2e67`` (those rules are read only where
``g115s/`` is); the steps then ran in 23 minutes, exit 0:

.. code-block:: text

   release 1.1 (build/handoff):
   handoff: PASS, 16 views, 796 ports, every one a pin of the abstract, 11 timer sessions read without a warning
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff_1.0/vdsp_tile.lef and build/handoff/vdsp_tile.lef
   G115 (build/handoff_g115):
   handoff: PASS, 16 views, 796 ports, every one a pin of the abstract, 11 timer sessions read without a warning
   period: PASS, every stage at 0.869 ns
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff/vdsp_tile.lef and build/handoff_g115/vdsp_tile.lef
   result port: clock to output at SS, worst 626.1 ps (res_data[176]), mean 569.8 ps over 256 bits
   ECO 2 (build/handoff_eco2):
   handoff-arcs: PASS, scan_en arcs exactly as listed (hold_rising from clk, setup_rising from clk, hold_rising from hclk, setup_rising from hclk), every other arc within one clock and none from port to port
   handoff: vdsp_tile.v has 117076 of the 252313 instances of the layout; 135237 fill, decap and tap cells are left out
   handoff: PASS, 16 views, 796 ports, every one a pin of the abstract, 11 timer sessions read without a warning
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff_g115/vdsp_tile.lef and build/handoff_eco2/vdsp_tile.lef
   base (build/handoff_g115s):
   spare map: 1581 cells of 93 clusters from build/g115s/flow/8_eco.def in build/handoff_g115s/work/spare_map.csv
   gds-cells: PASS; the top-level merge must supply: fakeram_256x64
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff_g115/vdsp_tile.lef and build/handoff_g115s/vdsp_tile.lef

The spare map written from the base's layout equals the committed
``g115s/spare_map.csv``. ``make eco2-checks`` in the same clone, now with
ECO 2's design file, gave:

.. code-block:: text

   skew func SS: 18582 sinks, spread of the late arrivals 58.0 ps, of the early ones 51.6 ps, skew 58.0 ps (limit 60.0)
   skew func FF: 18582 sinks, spread of the late arrivals 32.0 ps, of the early ones 29.3 ps, skew 32.0 ps (limit 60.0)
   slvt: 14052 of 117076 instances are SLVT (12.0%, limit 35.0%), 135237 fill, decap and tap cells left out
   SCAN PASS
   scan-sim: PASS
   idle-power: cell power 6.251 mW idle, 46.802 mW at full load, ratio 13.4% (limit 15%): PASS

release13b: ``make release`` on a fresh clone of ``c6c79fc``, started while
release13a's checks ran. Its whole sign-off runs:

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_g115: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_g115s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All five layouts are again the DEF files above, byte for byte, and the
``record`` check passed on each. The base and ECO 2 gave their recorded
figures: setup +24.6 and +24.5 ps, hold +3.0 and +0.9 ps.

The project checks followed; release 1.0's scan shift and four-state checks
had passed when the run was stopped by hand at 08:50, in release 1.0's idle
power runs, to leave the machine to CI: at ``c6c79fc`` it would have stopped
at G115's hand-off all the same (fixed in ``77f2e67``), and release13a's
clone had run every check.

release13c: ``make release`` on a fresh clone of ``96b586f``. It rebuilt the
five layouts byte for byte (the DEF prefixes above), and its whole sign-off
with ``--release`` gave SIGNOFF PASS for release 1.0 (29 passed), ECO 1 (30),
G115 (29) and the base (29). The machine was restarted during ECO 2's
sign-off, which ended the run; its log went with the machine's cache, so
only these four lines are recorded.

release13d: ``make release`` on a fresh clone of ``96b586f``, started at
12:54. It rebuilt the five layouts in about 16 minutes, again byte for byte
(the DEF prefixes above), and its whole sign-off runs with ``--release``,
one at a time from about 13:10 to 15:47, gave:

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_g115: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_g115s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the recorded slack of every layout (setup and hold, ps: release 1.0
+25.9 and +5.1, ECO 1 +25.2 and +5.5, G115 +32.3 and +5.6, base +24.6 and
+3.0, ECO 2 +24.5 and +0.9). The project checks of ``signoff/run_all.sh``
followed, one after the other as the script then ran them, and gave the
figures of release12 and of release13a again: idle ratios 11.1% (release
1.0), 11.0% (ECO 1), 11.4% (G115) and 13.4% (base), skew 58.0 ps at SS and
32.0 ps at FF on the base, 1,488 spare cells with a worst reach of
24.35 um, the grade's buffer proof, and every equivalence proof, scan,
four-state, period and flow check of release 1.0, ECO 1, G115 and the base.
ECO 2's checks passed too (skew 58.0 ps at SS and 32.0 ps at FF, SLVT
12.0%, scan shift, idle ratio 13.4%, the comparison above M4 with its two
bad inputs rejected, and the equivalence proof), after about 2 h 35 min of
project checks one after the other. The hand-off steps followed; they had
passed for release 1.1 and were running for the later releases when the run
was stopped, unfinished, at the time set for landing the work.

About 12 minutes of each layout's project checks went to its two power
windows, run one after the other at 4 threads while most cores stood idle. Since ``00057d3`` the script runs the project checks in
three lanes side by side (release 1.0 and ECO 1; G115 and the base; ECO 2),
each target writing only in its own layout's folders, and the stand-alone
idle checks of release 1.0, the base and ECO 2 run their two windows side
by side. On release 1.0's final layout the two windows run side by side (in
release13d's clone, beside its own checks) wrote reports equal to the serial
ones but for their run times (cell power 4.711 mW idle, 42.622 mW at full
load, ratio 11.1%). No ``make release`` has yet run with the lanes.

release13e: ``make release`` on a fresh clone of ``2f660bb`` (the two
Makefile fixes and the lanes), started at 19:14 with an empty home folder
and 8 threads; it ended with exit 0 after 3 h 58 min (wall clock; peak
resident memory 18.6 GB). It rebuilt the five layouts in about 18 minutes,
byte for byte those of the earlier runs (DEF sha256 prefixes: release 1.0
``b7ca2d91d52f3d26``, ECO 1 ``bc1727a986c93884``, G115
``63903050df725bb2``, base ``fec340dda4f10e83``, ECO 2
``333f66ab21ae3af8``). The whole sign-off runs with ``--release``, one at a
time from 19:33 to 22:00, gave:

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_g115: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_g115s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the recorded slack of every layout (worst setup and hold endpoints of
each run's path report, ps: release 1.0 +25.9 and +5.1, ECO 1 +25.2 and
+5.5, G115 +32.3 and +5.6, base +24.6 and +3.0, ECO 2 +24.5 and +0.9). The
project checks then ran in their three lanes from 22:00: ECO 2's lane ended
at 22:23, release 1.0's and ECO 1's at 22:41, G115's and the base's at
22:47, so 47 minutes in all where release13d's serial checks took about
2 h 35 min. Every figure is the recorded one:

.. code-block:: text

   idle-power: cell power 4.711 mW idle, 42.622 mW at full load, ratio 11.1% (limit 15%): PASS    (release 1.0)
   idle-power: cell power 4.718 mW idle, 42.740 mW at full load, ratio 11.0% (limit 15%): PASS    (ECO 1)
   idle-power: cell power 5.475 mW idle, 48.137 mW at full load, ratio 11.4% (limit 15%): PASS    (G115)
   idle-power: cell power 6.250 mW idle, 46.796 mW at full load, ratio 13.4% (limit 15%): PASS    (base)
   idle-power: cell power 6.251 mW idle, 46.802 mW at full load, ratio 13.4% (limit 15%): PASS    (ECO 2)
   skew func SS: 18582 sinks, ... skew 58.0 ps (limit 60.0)    (base and ECO 2)
   skew func FF: 18582 sinks, ... skew 32.0 ps (limit 60.0)    (base and ECO 2)
   slvt: 14052 of 117076 instances are SLVT (12.0%, limit 35.0%), 135237 fill, decap and tap cells left out
   spares: count: 1488 spare cells in 93 clusters, 1.27% of 117076 netlist instances, ...
   spares: PASS on build/g115s/flow/8_eco.def
   spare check: fails on both bad layouts
   buffer proof: PASS (grade equivalent, mutant rejected)
   compare: PASS
   eco2-compare-bad: PASS the comparison rejects a moved M5 wire of _000391_
   eco2-compare-bad: PASS the comparison rejects a moved M5 wire of _000048_
   equiv: build/eco1/8_eco1.v exit 0
   equiv: build/g115/flow/8_eco.v exit 0
   equiv: build/g115s/equiv/8_eco.folded.v exit 0
   equiv: build/eco2/layout/equiv/8_eco2.folded.v exit 0

SCAN PASS, xcheck PASS, the period checks and the flow checks passed on
every layout that has them. The hand-off steps followed from 22:47 to 23:18
and passed:

.. code-block:: text

   release 1.1 (build/handoff):
   handoff: PASS, 16 views, 796 ports, every one a pin of the abstract, 11 timer sessions read without a warning
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff_1.0/vdsp_tile.lef and build/handoff/vdsp_tile.lef
   G115 (build/handoff_g115):
   handoff: PASS, 16 views, 796 ports, every one a pin of the abstract, 11 timer sessions read without a warning
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff/vdsp_tile.lef and build/handoff_g115/vdsp_tile.lef
   result port: 528 registers and 734 gates in 16 regions of the east strip
   ECO 2 (build/handoff_eco2):
   handoff-arcs: PASS, scan_en arcs exactly as listed (hold_rising from clk, setup_rising from clk, hold_rising from hclk, setup_rising from hclk), every other arc within one clock and none from port to port
   handoff: PASS, 16 views, 796 ports, every one a pin of the abstract, 11 timer sessions read without a warning
   gds-cells: PASS; the top-level merge must supply: fakeram_256x64
   pin-access: PASS
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff_g115/vdsp_tile.lef and build/handoff_eco2/vdsp_tile.lef
   base (build/handoff_g115s):
   spare map: 1581 cells of 93 clusters from build/g115s/flow/8_eco.def in build/handoff_g115s/work/spare_map.csv
   gds-cells: PASS; the top-level merge must supply: fakeram_256x64
   pin-access: PASS
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff_g115/vdsp_tile.lef and build/handoff_g115s/vdsp_tile.lef

The spare map generated from the base's database equals the committed
``g115s/spare_map.csv`` (1,581 cells: 1,488 spare cells and 93 tie cells).

What stays open of release 1.3: nothing.

Release 1.2 (release12)
=======================

``make release`` ran on a fresh clone of commit ``d62b56e`` beside the
locked limits, with an empty home folder and 8 threads. It rebuilt release
1.0, ECO 1 and the G115 grade from the checkout, ran the whole sign-off of
the three configurations with ``--release``, the project's checks on the
three layouts, the equivalence proofs of ECO 1 and of the grade, the grade's
result-buffer proof and flow check, the hand-off views of release 1.1 and of
G115, and the pin comparisons. Every step passed, and the run ended with exit 0.

The three layouts are the same, byte for byte, as those of release1, of
eco1 whole2 and of g115-whole2, and the record check passed on all three.

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_g115: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks of the grade (release 1.0's and 1.1's gave the figures of
release1 and release11 again):

.. code-block:: text

   outline check: starting utilization 63.8% (cells 13993 um2 with scan twins, macros 22472 um2, core 57158.7 um2)
   floorplan check: passed on build/g115/flow/3_place.def (utilization 66.2%, centre 61.6%, 18446 flops in 16 chains)
   skew func SS: 18396 sinks, ... skew 29.4 ps (limit 60.0), derated window 71.5 ps
   skew func FF: 18396 sinks, ... skew 22.0 ps (limit 60.0), derated window 47.9 ps
   slvt: 18422 of 117011 instances are SLVT (15.7%, limit 35.0%), 131819 fill, decap and tap cells left out
   SCAN PASS
   xcheck: PASS
   idle-power: cell power 5.475 mW idle, 48.137 mW at full load, ratio 11.4% (limit 15%): PASS
   period: PASS, every stage at 0.869 ns
   flow check func on 8_eco: 0 failures
   flow check shift on 8_eco: 0 failures
   equiv: build/g115/flow/8_eco.v exit 0
   buffer proof: grade against release 1.1, exit 0, 39 s
   buffer proof: mutant against release 1.1, exit 1, 8 s
   buffer proof: PASS (grade equivalent, mutant rejected)

Hand-off:

.. code-block:: text

   release 1.1 (build/handoff):
   handoff: PASS, 16 views, 796 ports, every one a pin of the abstract, 11 timer sessions read without a warning
   gds-cells: PASS; the top-level merge must supply: fakeram_256x64
   pin-access: PASS
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff_1.0/vdsp_tile.lef and build/handoff/vdsp_tile.lef
   G115 (build/handoff_g115):
   handoff: vdsp_tile.v has 117011 of the 248830 instances of the layout; 131819 fill, decap and tap cells are left out
   handoff: PASS, 16 views, 796 ports, every one a pin of the abstract, 11 timer sessions read without a warning
   gds-cells: PASS; the top-level merge must supply: fakeram_256x64
   pin-access: PASS
   period: hand-off func_SS.sdc, func_TT.sdc, func_FF.sdc core_clk and crossing bounds 0.869 ns
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff/vdsp_tile.lef and build/handoff_g115/vdsp_tile.lef
   result port: clock to output at SS, worst 626.1 ps (res_data[176]), mean 569.8 ps over 256 bits

The clock insertion and power tables of the integration notes now come
from these views and runs, for both grades.

Release 1.0
===========

``make release`` ran on a fresh clone of commit ``e79cf84``, placed beside
the project's locked limits so that the ``lock`` check had files to compare,
with an empty home folder and 8 threads. It built the kit views,
synthesized, laid out the tile to GDS, ran the whole sign-off with
``--release``, the project's own checks, and then ``make handoff``.

The layout is the same, byte for byte, as the one of closure1, and every
figure of the record check equals ``runs/signoff.csv``, so the file was not
renewed. The mutant figures rose to 30 of 30 and 20 of 20 with the power
rule in the testbench.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
         100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  gatesim      22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives ``release: true`` and an empty list of checks not run.

Project checks
--------------

.. code-block:: text

   outline check: starting utilization 63.1% (cells 13601 um2 with scan twins, macros 22472 um2, core 57158.7 um2)
   floorplan check: passed on build/flow/3_place.def (utilization 65.4%, centre 60.8%, 18137 flops in 16 chains)
   skew func SS: 18087 sinks, spread of the late arrivals 24.9 ps, of the early ones 20.9 ps, skew 24.9 ps (limit 60.0)
   skew func FF: 18087 sinks, spread of the late arrivals 21.2 ps, of the early ones 19.2 ps, skew 21.2 ps (limit 60.0)
   slvt: 13013 of 108821 instances are SLVT (12.0%, limit 35.0%), 131080 fill, decap and tap cells left out
   SCAN PASS
   xcheck: PASS
   idle-power: cell power 4.711 mW idle, 42.622 mW at full load, ratio 11.1% (limit 15%): PASS

Hand-off
--------

.. code-block:: text

   handoff-arcs: PASS, no arc joins pins of two clocks and no arc runs from port to port   (SS, TT, FF)
   handoff: vdsp_tile.v has 108821 of the 239901 instances of the layout; 131080 fill, decap and tap cells are left out
   handoff: PASS, 14 views, 796 ports, every one a pin of the abstract, 9 timer sessions read without a warning
   gds-cells: PASS; the top-level merge must supply: fakeram_256x64
   build/handoff/vdsp_tile.lef: 277.128 x 213.84 um, 796 signal pins, 796 reachable, whole tile obstructed on M1 M2 M3 M4 M5 M6 M7 M8 M9
   pin-access: PASS
   handoff: doc/pins.rst equals the table of the abstract

The clock insertion delays and the mean arrivals of the stand-alone
constraints equal those of the hand-off record (*Hand-off views:
constraints, timing models and parasitics*) and of the integration notes.

Paths
-----

The worst endpoints are those of closure1 (*Closure follow-up*, Sign-off
paths): 25.9 ps of setup at SS on ``res_ready`` into the result buffer's
head word, and 5.1 ps of hold at FF on a scan chain.

Not checked in full
-------------------

* The DRC deck ran on 124 of the die's 616 windows, as the sign-off command
  draws them. 183,556 markers in 14 rules that stock blocks also break were
  not judged.
* ASAP7 has no LVS deck. The sign-off command traced the GDS's metal and
  vias to the cells' pins and extracted no devices.
* Power activity comes from a simulation without cell delays, so glitch
  power is left out, and the macros' power is the 2.5 mW a macro of the
  plan. Power and IR drop are estimates.
* Paths through the macros are timed on the typical-only view with a 10%
  derate and are estimates.

Release 1.1 (release11)
=======================

``make release`` ran on a fresh clone of commit ``5610db0`` beside the
locked limits, with an empty home folder and 8 threads. It rebuilt release
1.0 and ECO 1 from the checkout, ran the whole sign-off of both
configurations with ``--release``, the project's checks on both layouts,
the ECO's equivalence proof, ``make handoff`` on the ECO layout and the pin
comparison with release 1.0's abstract. Every step passed.

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdsp_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   outline check: starting utilization 63.3% (cells 13684 um2 with scan twins, macros 22472 um2, core 57158.7 um2)
   floorplan check: passed on build/eco1/8_eco1.unfilled.def (utilization 68.5%, centre 68.2%, 18174 flops in 16 chains)
   skew func SS: 18124 sinks, spread of the late arrivals 27.9 ps, of the early ones 21.0 ps, skew 27.9 ps (limit 60.0)
   skew func FF: 18124 sinks, spread of the late arrivals 21.4 ps, of the early ones 19.6 ps, skew 21.4 ps (limit 60.0)
   slvt: 13173 of 110460 instances are SLVT (11.9%, limit 35.0%), 130025 fill, decap and tap cells left out
   scan-sim: PASS
   xcheck: PASS
   idle-power: cell power 4.718 mW idle, 42.740 mW at full load, ratio 11.0% (limit 15%): PASS
   equiv: build/eco1/8_eco1.v exit 0
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff_1.0/vdsp_tile.lef and build/handoff/vdsp_tile.lef

The release 1.0 checks gave the release1 figures again. The ECO layout's DEF
is the same, byte for byte, as that of whole2, whose figures are in the ECO
record. The integration notes' clock insertion and power tables still give
the release 1.0 views; they were not renewed from the 1.1 hand-off.
