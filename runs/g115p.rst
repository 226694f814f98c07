Power-recovered respin G115P
============================

The respin is ECO 2's function (the G115 grade's RTL with ECO 2's RTL patch)
synthesized from RTL at 869 ps and implemented in release 1.3's outline, pins,
grid and spare clusters, with the power levers of the plan (*Gilthead-VDSP
tile plan*, Power-recovered respin). ``make g115p`` builds it in
``build/g115p``: a generated tree takes the grade's, ECO 2's and the respin's
own RTL patch (``g115p/rtl.patch``), and the stages run there with the
respin's settings.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it adds
   * - ``0_synth`` to ``2_scan``
     - the grade's synthesis, floorplan, result port regions and scan swap
     - the respin's netlist in release 1.3's floorplan
   * - ``3s_global``
     - ``g115p/global_place.tcl``
     - the base's sample port region, now also holding the entries' read
       multiplexer and read pointer
   * - ``3s_spares``
     - ``g115p/spares.tcl``
     - the base's 93 clusters, spare flops on the control root gate's clock
   * - ``3_place``
     - ``g115s/place.tcl``
     - as in the base
   * - ``4_cts``
     - ``g115p/cts.tcl``
     - the base's tree, built for the clock alone to a 70 ps edge, the new leaf
       gates kept out of the root block, the root buffer beside the clock port
   * - ``5_global_route``
     - ``g115p/global_route.tcl``
     - global route, repair and the router's routability forecast
   * - ``6_route``, ``7_final``, ``8_eco``
     - release 1.0's detailed route and final stage, ``g115p/eco.tcl``
     - as in the base, with 8 ps of hold margin, and a clock buffer after a
       leaf gate whose registers come well ahead of the others

Figures below name their run. eco2-power1 is the two power windows of ECO 2's
layout, rebuilt byte for byte from release 1.3 (DEF sha256
``333f66ab21ae3af8``), read by ``g115p/power_breakdown.py``
(``make eco2-power-breakdown``). The respin's attempts were run on the
respin's placement from the scripts of the commits named with them.

Where ECO 2's power is
----------------------

ECO 2's standard-cell power in eco2-power1 is 46.80 mW at full load and 6.25
mW at idle (13.4%). The sign-off's leakage figure (4.51 and 4.60 mW) holds the
macros' 4.13 mW; the cells leak 0.39 mW at full load and 0.47 mW at idle.
G115's record said otherwise and is corrected (G115's cells leak 0.41 and 0.54
mW in the two windows, read the same way on its layout, rebuilt from release
1.2's files with the DEF of release13e).

.. code-block:: text

   By cell class (mW)                    cells    full load     idle
   clock buffers and inverters            1972        9.641    3.311
   clock gates                             247        0.442    0.111
   flops                                 18446       14.258    2.283
   spare flops                             186        0.268    0.268
   hold buffers                          17673        0.457    0.008
   repair and port buffers               17008        3.949    0.127
   arithmetic (lanes and reduction)      37395       15.233    0.100
   other logic                           22722        2.551    0.040

   By unit (mW)                          full load     idle
   lanes (lane datapath)                    25.913    0.154
   clock tree                                9.641    3.311
   memory                                    4.315    1.395
   register file                             2.207    0.016
   result buffer                             1.834    0.830
   readout                                   1.448    0.068
   scalar                                    0.373    0.005

At full load 5,926 flops are clocked in a mean cycle and 1,691 change. At
idle every gate is closed and 1,520 flops are still clocked in each cycle:
911 in the memory unit, 544 in the result buffer, the 186 spare flops and the
synchronizers and enable flops. The ungated trunk above them takes 3.19 mW at
idle. Shared out by what each of its 207 buffers feeds, 1.91 mW serves
registers, 0.66 mW the spare flops, 0.43 mW the gates and 0.19 mW the 32
sample entry gates, so the spare flops cost 0.93 mW at idle with their tree.
The groups clocked without need, with the flops' own power and their share of
the buffers above them:

.. code-block:: text

   group                                    flops  clocked  changing  at idle  full load  idle (mW)
   u_scalar.scalar                            256    255.7       0.0       0      0.571     0.002
   address generators (base to position)      356    355.5       6.3     356      0.808     0.798
   issue and pending addresses                 88     87.8       2.1      88      0.208     0.201
   bank rows                                  256    255.7       8.4     256      0.741     0.725
   result head words word_stay, word_move     512    511.4      31.8     512      1.291     1.286

Routing over the inner bank columns
-----------------------------------

Over a macro only M5 to M7 are free and M6 is the one horizontal layer, so
every net between the centre and the pin channel of the inner column pairs,
or the strips beyond, crosses the inner bank column on M6. The router's
forecast of the first detailed routing pass (``check_routability``, now at the
end of the global route stage) told placements apart at placement already:

.. list-table::
   :header-rows: 1

   * - Placement
     - Forecast violations
     - Detailed route
   * - base-1 (the base's released placement)
     - 7,529
     - 0 (the base's record)
   * - base netlist, spare flops on the control gate's clock
     - 33,133
     - not run
   * - respin, three placements with the base's scripts
     - 35,195 to 48,271
     - 9,127, 7,178 and 7,029 left, the router stopping over column D
   * - respin, read multiplexer in the west strip (c4, then full5)
     - 5,103
     - 1,569 left over the bottom of column E (full5); 0 with the lean tree

The congestion maps of the respin's placements put the crowding over the
west inner column (x 82 to 98 um) on M6 and V5/V6, against the base. Of the
nets crossing that column on M6, 223 ran from buffers in the west strip to
cells in the centre (33 on base-1): the sample entries' read multiplexer had
been placed in the centre, so the 1,024 entry bits, not the 256 selected ones,
crossed all four west bank columns. Placed freely, the multiplexer goes to
either side with small changes of the netlist, which is why one placement of
the base in seven routed. The respin's first placement stage therefore holds
the multiplexer (770 cells, three gate levels back from the pop register's D
pins) and the read pointer in the sample port's region of the west strip. The
forecast fell to 5,103 on the same netlist, and every later respin placement
routed to zero.

Tried and not taken, all judged by the forecast at placement or global route:
a 15 or 30% cut of M6 capacity over the macros in global routing (overflow of
13,852 to 19,008 after repair, setup -88 to -135 ps), routability-driven
placement (35,195, no change) and a lower density of 0.66 (35,688).

Power attempts
--------------

Each attempt is the respin's flow as committed at the time, measured by the
sign-off command's power check in both windows on the routed layout and read
by the breakdown. Full load and idle are standard-cell power (``power_mw -
macro_power_mw``).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Clock buffers
     - Full load (mW)
     - Idle (mW)
     - Idle ratio
     - Routed
   * - eco2-power1
     - ECO 2, the reference
     - 1,972
     - 46.80
     - 6.25
     - 13.4%
     - 0
   * - r1 (attempt 1)
     - scalar, generators, issue and pending addresses behind gated
       registers; spare flops on the control root gate's clock
     - 2,186
     - 47.74
     - 5.03
     - 10.5%
     - 8,381 left
   * - r5 (attempt 1, read multiplexer held)
     - the new leaf gates out of the root block, the sample read
       multiplexer in the west strip
     - 2,035
     - 47.19
     - 4.58
     - 9.7%
     - 903 left
   * - a2 (attempt 2)
     - the tree built for the clock alone to a 70 ps edge, on r5's placement
     - 1,085
     - 44.13
     - 4.31
     - 9.8%
     - 0
   * - r8 (attempt 3)
     - ``word_stay`` behind a gate a select copy, power recovery on the
       global routes, root buffer at the port, 8 ps of ECO hold margin
     - 1,555
     - 45.11
     - 3.70
     - 8.2%
     - 0
   * - g115p-power1 (released)
     - attempt 2 with the root buffer at the port, 8 ps of ECO hold margin
       and three early leaf gates buffered, placement density 0.68 (the
       power windows of ``make g115p-checks``)
     - 1,069
     - 44.34
     - 4.34
     - 9.8%
     - 0

The first attempt took 0.76 mW off the flops at full load and 1.67 mW off
the idle power, as planned, but the tree grew by 214 buffers: timed against
the data paths, the tree builder gave branches buffers of their own for
skew on purpose, and the lanes' arithmetic moved with the placement (15.23 to
15.96 mW). The second attempt built the tree for the clock alone to a 70 ps
edge at the registers: 1,085 buffers in place of 2,035 on the same placement,
-2.78 mW of clock buffers at full load and -0.23 mW at idle. The third
attempt added ``word_stay`` behind a gate (idle -0.6 mW) and power recovery,
but on its own placement the tree came 25 to 32 ps late against ECO 2's
arrivals and had 1,555 buffers, and on the second attempt's placement the
power recovery left the detailed route at 1,131 violations. Neither is kept.

The released respin draws 44.34 mW at full load, 5.3% below ECO 2 and 2.22
mW above the locked goal, and 4.34 mW at idle, 30.6% below ECO 2 and under
its 5.62 mW target. Of the full-load power the lanes' datapath takes 26.06
mW (15.09 mW of arithmetic, and about 7.7 mW in the product, sum, accumulator and
operand registers on a2's breakdown), the clock tree
7.60 mW, the memory unit 3.84 mW and the register file 2.30 mW. The lanes'
registers change in 40% of their bits each cycle that they are clocked, and
their arithmetic switches with the data, so no lever of the plan reaches
them. The goal stays open in ``signoff/pending`` with this figure.

.. code-block:: text

   By cell class (mW)              ECO 2 load   idle    respin load   idle
   clock buffers and inverters         9.641    3.311        7.603    2.266
   clock gates                         0.442    0.111        0.574    0.167
   flops                              14.258    2.283       13.544    1.648
   spare flops                         0.268    0.268        0.269    0.001
   hold buffers                        0.457    0.008        0.550    0.009
   repair and port buffers             3.949    0.127        4.132    0.130
   arithmetic                         15.233    0.100       15.093    0.082
   other logic                         2.551    0.040        2.573    0.038
   total                              46.802    6.251       44.338    4.342

Clock tree and arrivals
-----------------------

The array balances its tree against ECO 2's clock insertion, so the
respin's arrivals must lie within 10 ps of ECO 2's hand-off figures. ``make
g115p-handoff`` writes the released layout's views as ECO 2's are written and
compares them with ``g115p/compare_handoff.py`` (g115p-handoff1):

.. code-block:: text

   core_clk SS min / mean / max / budget ref   ECO 2 260.3 284.6 325.6 296.6   respin 253.1 291.9 321.7 303.9
   core_clk TT                                 ECO 2 206.1 225.0 253.2 233.3   respin 204.9 233.0 260.6 241.4
   core_clk FF                                 ECO 2 177.6 194.0 215.1 200.1   respin 177.7 202.4 229.3 208.5
   fab_clk SS budget reference                 ECO 2  68.9                     respin  61.3
   res_data SS latest / mean clock to output   ECO 2 618.2 572.1               respin 612.4 578.0
   res_data FF earliest / mean                 ECO 2 262.0 291.6               respin 277.1 301.0
   compare-handoff: FAIL 2 of 28 figures differ from ECO 2's by more than 10 ps
   compare-pins: PASS 798 pins with 876 shapes equal in build/handoff_eco2/vdsp_tile.lef and build/handoff_g115p/vdsp_tile.lef

The means and the budgets' references lie 7 to 8 ps late at every corner,
within the tolerance. Two figures miss it: the latest arrival at FF (+14.2
ps, a result buffer entry's registers behind a root gate) and the earliest
``res_data`` clock to output at FF (+15.0 ps, later, so a top loses no hold
by it). Before the ECO stage buffered the three early leaf gates, the
earliest arrival at SS missed too (-13.2 ps). The tree builder put the root
buffer 26 um from the port on a2, and the port's driving cell then added 9
ps to the budgets' reference; the respin's tree stage puts it beside the
port, as on ECO 2 (reference 12.0 ps after the mean there, 12.0 ps on the
respin).

The leaner tree's arrivals depend on the placement: the second placement
(density 0.66) came 17 to 30 ps early at SS, and r8's placement 24 to 32 ps
late. An early tree can be padded at the root; a late one cannot. A root
pad sized on the routed layout's extracted arrivals, on a placement whose
tree comes early, is the next step for the two missed figures; it was not
built in this run.


The function and its proofs
---------------------------

``g115p/rtl.patch`` moves four register groups of ECO 2's RTL behind the
gated-register wrapper, each for its line in the breakdown: the address
generators' base, stride, count and position (four gates a generator), the
memory unit's issue address and each generator's pending address, and the
eight scalar registers. Each gate opens for the reset and for exactly the
writes that ECO 2's hold multiplexer took. The equivalence checker gave no
answer on the whole tile against ECO 2's RTL (no relation found between the
registers behind the new gates, after 1,349 s with both resets named); this
failed proof is kept in ``tools/equiv_gates.sh`` and the proof is done module
by module (``make g115p-equiv-eco2``): the memory unit (with the generators)
and the scalar unit are each proved equal to ECO 2's with every library clock
gate read as the enable of its registers and ``scan_en`` low, after
``g115p/rtl_changes.py`` has checked that every other RTL file is ECO 2's and
that the top only gives the scalar unit its scan enable. A mutant whose
position gate misses the step of an issuing bundle is found not equivalent,
and the file check fails on a changed lane (``make
g115p-rtl-changes-bad``). The respin's synthesis is proved equal to its RTL,
the final netlist (clones folded as in the base) equal to the RTL, and the
locked bench passes at 869 ps in both simulators and at 4 lanes with cycle
counts equal to the model.

Two placements
--------------

The released placement has density 0.68 (``place_density`` in the respin's
settings); at 0.70 the detailed router stopped with 1,208 violations over
the bottom of the east inner bank column. The second placement
(``make g115p-second``, density 0.66, the one changed setting) also routed to
zero:

.. list-table::
   :header-rows: 1

   * - Placement
     - Forecast
     - Setup, global route / ECO stage (flow)
     - Hold, ECO stage (flow)
     - Clock buffers
     - Detailed route
   * - density 0.68, released
     - 5,950
     - -8.4 / +4.1 ps
     - +6.1 ps
     - 1,062
     - 0
   * - density 0.66, second
     - 6,772
     - +3.8 / +10.3 ps
     - +8.2 ps
     - 1,448
     - 0

The sample port path keeps the base's cure (the entries' gates cloned at
their registers, the region in the west strip, the aim past the port budget):
from ``smp_valid`` the worst endpoint at global route, on the stage's own
estimate (``make g115p-sample-port``, with ``G115P_SAMPLE_RUN`` for the
second placement), is an entry gate's enable at +65.6 ps on the released placement and
+58.8 ps on the second (the base: +53.5 and +34.6 ps).

Sign-off
--------

g115p-whole1 is ``signoff run signoff/vdsp_tile_g115p.toml --record`` on the
released layout (DEF sha256 ``6fe88db5b47ea3e7``, built by ``make g115p``
from commit ``b82d743``). It wrote the respin's row of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL vdsp_tile_g115p (not signed off): 26 passed; failed: electrical; open: goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=78540 die_area_um2=59261 cell_area_um2=16893 power_mw=150.46 period_ns=0.869
            setup_slack_ns=0.002296 hold_slack_ns=0.004709 timed_endpoints=98911 cell_power_mw=44.34
   electrical  slew/func/SS: 3 pins over; worst load_slew48998/A 0.4659 ns (at most 0.32)
   ir          drop/VDD 0.946 %, drop/VSS 0.974 % (at most 3)
   mutants     all 30 of 30, control 20 of 20
   coverage    lines 100 %, branches 97.9 %
   routing     0 violations, 0 opens, 0 shorts

The three slew pins sit on one net from the centre to a buffer in the east
inner pin channel, which the ECO stage's route took 85 um round the crowded
bottom of the east inner bank column; the flow's own repair had run before
that route. A second repair round after the ECO route (tried on the same
database) did not route its 13 nets to zero and is not kept. The slew pins
are listed in ``signoff/pending`` with the power goal. g115p-whole2, the
same layout's whole run with the list, ends open:

.. code-block:: text

   SIGNOFF OPEN vdsp_tile_g115p (not signed off): 27 passed; open: electrical, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults

The worst hold is +4.7 ps at FF, between two result buffer entry registers
along scan chain 5, against the +6 ps that the plan asks between registers
(the flow's extraction read +6.1 ps after 8 ps of margin). The worst setup is
+2.3 ps at SS.

Project checks (``make g115p-checks``, ``make g115p-flow-check``, ``make
g115p-equiv``, ``make g115p-equiv-eco2``, ``make g115p-handoff``) on the same
layout: starting utilization 63.6%; floorplan check passed (66.5% placed,
18,633 flops in 16 chains); core-clock skew 55.7 ps at SS and 46.7 ps at FF
(61.4 ps at SS before the ECO stage buffered three early leaf gates); SLVT
11,246 of 117,230 instances (9.6%); scan shift through all 16 chains; the
spare check (1,488 spare cells, 1.27%, worst reach 24.35 um, every spare flop
behind the control gate) and its bad copy; idle over full-load cell power
4.342 over 44.338 mW, 9.8%; the flow check in both modes; the folded netlist
proved equal to the respin's RTL; the module proofs; the abstract equal to
ECO 2's, 798 pins and 876 shapes; 26 of the 28 hand-off figures within 10
ps of ECO 2's.

What failed or is open
----------------------

* Standard-cell power at full load: 44.34 mW against the locked 42.12 mW,
  after three attempts (Power attempts). Open in ``signoff/pending``.
* Three slew pins at SS on the ECO route's detour (above). Open in
  ``signoff/pending``.
* Two hand-off figures outside 10 ps of ECO 2's: the latest clock arrival at
  FF (+14.2 ps) and the earliest ``res_data`` clock to output at FF (+15.0
  ps). ``make g115p-handoff`` fails on them; a root pad on an earlier tree is
  the next step.
* Hold between registers at FF is +4.7 ps, not +6 ps.
* The ``smp_valid`` path was measured at global route on both placements
  (+65.6 and +58.8 ps), not on the sign-off run's parasitics.
* The respin is not released: no release run, hand-off within ``make
  release`` or release notes were made, and its RTL keeps the register-file
  rows' fault that release 1.4 mends (*Release 1.4 layout G115R*).
* The equivalence checker gives no answer on the whole tile against ECO 2's
  RTL; the module proofs and the file check stand in for it.
