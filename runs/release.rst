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
