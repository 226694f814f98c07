ECO 2: SAT.again, metal only
============================

ECO 2 adds SAT bit 8 (``again``) to the spare-cell base in metal and via layers up
to M4. The function is in the interface note (*Saturation status*) and the RTL
change in ``eco/eco2/rtl.patch``; ``eco/eco2/README.rst`` gives the equations and
the nets that the change taps. Figures below are from eco2-1, ``make eco2-layout``
on base-1 (commit ``a30bf2a``), and from the runs named with them.

Function and bench
------------------

* The bench patch ``eco/eco2/tb.patch`` goes on top of the locked bench and ECO 1's
  patch. It adds the cases of bit 8 (an element clipped twice before a clear sets
  it; a clear between the two clips leaves it low), which the ``saturation`` run
  starts after its own, since the bench may have twelve runs at most. It takes the
  expected SAT values of ``saturation`` from the bench model with bit 8. A first
  version added a thirteenth run, which sign-off's design check refused.
  ``eco/eco2/bench_changes.rst`` lists the eight checks of ``saturation`` that
  change, not one as the plan expected.
* On the base's RTL the patched ``saturation`` run fails (SAT 0x020 read where
  the model gives 0x120), and the bit 8 cases alone (``+test=again`` in a scratch
  copy) fail at their first check (0x104 expected, 0x004 seen). On ECO 2's RTL all
  12 runs pass at 8 lanes in both simulators and at 4 lanes (``make eco2-bench``;
  Verilator 1.56 s in all).
* Bit 8 is written on the ungated core clock with its hold in its next state. The
  assertion ``again_gated`` checks in every run that it changes only while the
  control gate's enable is high; ``make eco2-assertion-mutant`` makes bit 8 toggle
  every cycle and passes only when the run fails on the assertion.
* The patched RTL's synthesis (80,207 cells) is the reference. It is proved
  equivalent to the patched RTL (``make eco2-equiv-synth``).

Netlist change
--------------

``eco/eco2/netlist_change.tcl`` finds every net from the flops' pins, takes for
each new cell a free spare of its master by the wire and the longest path through
it (tapped signals weighted by their setup slack), and puts a spare BUFx4 on a tap
that would hang a long wire on a weak driver. The hold buffer was not needed.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
   * - ``pair_0`` to ``pair_3`` (OAI22 of clip and SAT bits)
     - ``spare_c084_07``, ``spare_c075_07``, ``spare_c083_07``, ``spare_c082_07``
   * - ``low``, ``high`` (OR2)
     - ``spare_c084_05``, ``spare_c083_05``
   * - ``readout`` (INV), ``set_n`` (AOI22)
     - ``spare_c074_10``, ``spare_c074_06``
   * - ``clear`` (NOR2), ``hold_n`` (OR2), ``next`` (NAND2), D of ``again`` (AND2)
     - ``spare_c083_02``, ``spare_c074_05``, ``spare_c074_00``, ``spare_c074_04``
   * - ``again`` (SDFHx1, D rewired only)
     - ``spare_c074_14``
   * - ``read_n`` (OR2), ``read`` (NOR2), D of ``cfg_rdata[8]`` (OR2)
     - ``spare_c082_05``, ``spare_c073_03``, ``spare_c073_05``
   * - buffers on clip 1 and 3, SAT 2 and 3, reset
     - ``spare_c078_12``, ``spare_c062_12``, ``spare_c082_12``, ``spare_c073_12``,
       ``spare_c083_12``

21 spares of eight clusters (062, 073, 074, 075, 078, 082, 083 and 084), seven in
the north strip and one at the top of the centre. 45 tie pins were released, all of
used spares; every other tie connection stays.

The mapping trial (design review M1-3) ran this script on the first routed trial
of the base, before its clusters were fixed, and found the same: 16 cells and
five buffers from eight clusters of the north strip. The mix
needs four OAI22 and five OR2 for one such change, so it draws on several
clusters, which the pitch provides.

Timing of the new paths on the extracted wires (eco2-1):

.. code-block:: text

   final: to again D                   setup at SS    245.5 ps, hold at FF     50.5 ps
   final: to read data bit 8 D         setup at SS    212.7 ps, hold at FF     39.7 ps
   final: again to read data bit 8     setup at SS    608.3 ps, hold at FF     39.7 ps

Routing with every other net held
---------------------------------

The changed nets are routed in a scratch session from the patched DEF in which
every other net is special wiring. New nets and nets that lost a pin are routed
whole on M2 to M4. A tapped net is routed as a branch from its new loads to one of
its existing pins that already has the net's via, and the splice keeps all of the
net's own wiring. A round whose check finds a violation that the base lacks runs
again with the anchors of those nets avoided; eco2-1 needed one round.

``make eco2-compare`` reads both DEFs:

.. code-block:: text

   components: 252313 in the base (124260 fill, 10977 taps), 0 changed, 0 added or removed
   nets: 52 changed, wiring on V4 and above compared for each of them and equal as text for the other 123381
   layers changed: M1 M2 M3 M4 V1 V2 V3
   tie pins released: 45, all of used spares; every other tie connection stays

Of the 52 nets, 20 are new, 24 are tapped and keep all their wiring, and 8 lost a
pin (the old D net of ``cfg_rdata[8]`` and the tie nets of the used clusters).
None has wiring above M4 that changed, and no net needed a layer above M4. The
comparison fails on a copy with one M5 wire moved (``make eco2-compare-bad``).
The router's check of the ECO layout finds no violation and the wiring check no
fault (``make eco2-check``).

Equivalence
-----------

As on the base, the cloned sample entry gates are folded first and the three
rebuilt enables proved equal. The spare flop that became bit 8 takes the name of
the register it implements in the proof copy, since the checker pairs registers by
name. The folded ECO netlist is equivalent to the patched RTL (``make
eco2-equiv``). Without the name, the checker stayed undecided.

Sign-off
--------

eco2-whole2, ``signoff run signoff/vdsp_tile_eco2.toml --record`` on eco2-1
(commit ``5c29717``):

.. code-block:: text

   SIGNOFF PASS vdsp_tile_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: synth_cells=80175 die_area_um2=59261 cell_area_um2=16984 power_mw=153.01 period_ns=0.869
            setup_slack_ns=0.024527 hold_slack_ns=0.000862
   frozen   ports, placement, base_layers, clock_tree, pins, pin_order: 0 changes; V4 to V8 and M5 to M9 held
   ir       drop/VDD 0.956 %, drop/VSS 0.997 % (at most 3)
   mutants  all 30 of 30, control 20 of 20
   coverage lines 100 %, branches 98.0 %

``record`` was not applicable because the run wrote the configuration's first
rows. A first whole run (eco2-whole1) stopped in ``design``: the bench patch then
had a thirteenth run.

The worst hold is the base's path, ``scan_in[5]`` into the first flop of chain 5
at FF, at +0.9 ps (base: +3.0 ps). The ECO adds no cell on that path. The
2.1 ps are the port budget's reference, not the path: the shift mode's input
budgets count from one register's clock pin, which the sign-off command's SDC
procedure at_mean_arrival picks near the mean arrival, and it picked
``u_result_buffer.g_entry[2].word[140]`` (187.0 ps at FF) in the base and
``u_lanes.g_lane[2].u_lane.g_accumulator[0].u_accumulator.q[49]`` (184.9 ps)
in ECO 2. ``make eco2-port-hold-trace`` (eco/eco2/port_hold_trace.tcl and
.py), run on the folders of base-whole4 and eco2-whole2, timed both layouts
again with each run's Liberty files and FF parasitics:

.. code-block:: text

   port-hold-trace: 18582 register clock pins; arrivals moved by at most 0.22 ps early and 0.23 ps late
   port-hold-trace: sign-off base: budget counts from u_result_buffer.g_entry[2].word[140]$_DFF_P_/CLK (187.00 ps in the report), trace arrival 187.02 ps in the base and 187.02 ps in ECO 2; slack 3.00 ps
   port-hold-trace: sign-off eco: budget counts from u_lanes.g_lane[2].u_lane.g_accumulator[0].u_accumulator.q[49]$_DFF_P_/CLK (184.90 ps in the report), trace arrival 184.85 ps in the base and 184.85 ps in ECO 2; slack 0.90 ps
   port-hold-trace: sign-off: slack moved by -2.10 ps; the register that the budget counts from moved by -2.10 ps
   port-hold-trace: trace base: budget counts from u_result_buffer.g_entry[4].word[12]$_DFF_P_/CLK (186.01 ps in the report), trace arrival 186.01 ps in the base and 186.01 ps in ECO 2; slack 2.02 ps
   port-hold-trace: trace eco: budget counts from u_sample_buffer.g_entry[1].word[205]$_DFF_P_/CLK (186.52 ps in the report), trace arrival 186.52 ps in the base and 186.52 ps in ECO 2; slack 2.53 ps

Every register's clock arrival, the launch and capture trees and the data
path are the base's within 0.23 ps; each of the two reference registers has
the same arrival in both layouts. The mean arrival moved by 0.005 ps, enough
for that procedure to pick another register among those with nearly the same
distance to it. The trace's own timer picks two further registers (186.0 and
186.5 ps at FF) and reads this path at +2.0 ps in the base and +2.5 ps in
ECO 2. The hold margin of an input at FF thus carries about 2 ps from the
choice of the reference register; the figure of record is sign-off's +0.9 ps.
The trace judges nothing; it stops with FAIL on a missing report and on a cut
arrival table, as seen once on each.
The new paths
keep at least 39.7 ps of hold at FF. ``res_data`` clock to output is 644.6 ps at
the worst bit, as in the base. The project's checks on eco2-1 (``make
eco2-checks``): skew 58.0 ps at SS and 32.0 ps at FF, SLVT 12.0%, scan shift
through all 16 chains, and the idle ratio below.

.. code-block:: text

   idle-power: cell power 6.251 mW idle, 46.802 mW at full load, ratio 13.4% (limit 15%): PASS

What failed or is open
----------------------

* ECO 1's layout script routes a tapped net again whole; here that would have
  changed the nets' M5 to M7 wires (design review M1-1), so ECO 2 has its own
  routing stage.
* Hold at FF is +0.9 ps on ``scan_in[5]``, 2.1 ps less than the base's on the
  same path. The trace above finds the path unchanged and the 2.1 ps in the
  register that the input budget counts from; the margin for the flat hold
  check at the top is thin all the same.
* A routing round on an earlier trial base added three end-of-line violations
  between ``_045357_`` and ``net14077`` on M2; the second round, with those anchors
  avoided, added none.
