Speed grade G115: release 1.1 at 869 ps
=======================================

The grade is the function of release 1.1 implemented from synthesis at a core
clock of 869 ps, in the outline and with the pins and macro placement of
release 1.1. ``make g115`` copies the project to ``build/g115/tree``, applies
ECO 1's patches and the grade's result-buffer patch (``g115/rtl.patch``), and
puts the grade's constraints and settings where the unchanged stage scripts
read them. Every stage then runs in that tree, with one database a stage
under ``build/g115/flow``, and a last scripted ECO stage (``g115/eco.tcl``)
pads the hold misses of the routed database.

Figures of the recorded sign-off run come from g115-whole2 (``signoff run
signoff/vdsp_tile_g115.toml --record`` on the layout of commit ``998f5c0``,
record in ``403b925``). The stages of g115-1 ran at commit ``0f41d03`` and
the ECO stage again at ``998f5c0``.
Path classes come from ``g115/endpoints.tcl`` and ``g115/path_classes.py``
(``make g115-paths``), setup at SS in ``func``.

Constraints and settings
------------------------

The grade's files are those of release 1.0 with these differences, and keep
their arrangement:

.. code-block:: text

   g115/constraints/func.sdc
   < create_clock -name core_clk -period 952 [get_ports clk]
   > create_clock -name core_clk -period 869 [get_ports clk]
   < set_max_delay 952 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
   > set_max_delay 869 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
   < set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
   > set_max_delay 869 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]

   g115/constraints/shift.sdc: no difference

   g115/settings.tcl
   > # CONSTRAINTS RECORD
   > # Each read of the constraints prints the core clock's period as the timer holds it, so
   > # that the grade's flow check can find the grade's period in every stage log.
   > proc report_core_period {args} { ... }
   > trace add execution read_sdc leave report_core_period

No margin, density or cell choice differs from release 1.0. The port budgets
keep their absolute values (430 ps on both streams, 380 ps on the bundle
port, 1.25 ns on AHB-Lite).

First placed run
----------------

g115-base ran release 1.1's RTL (ECO 1's patches, no grade patch) through the
grade's tree to global routing. Synthesis aimed at 869 ps gave 78,421 cells.
Its worst paths by class, against the plan's projection for the routed tile:

.. list-table::
   :header-rows: 1

   * - Class
     - Plan at 869 ps
     - Placed
     - Tree
     - Global route
   * - result stream port (``res_ready`` to ``head_word``)
     - -57
     - -90.6
     - -68.5
     - -40.5
   * - lane arithmetic (operand to product)
     - -28
     - -73.6
     - -53.3
     - -24.9
   * - reduction (to the readout's wide registers)
     - -14
     - -67.0
     - -48.8
     - +7.6
   * - control and buffers
     - +14
     - -22.0
     - -45.5
     - -38.4
   * - result stream out (``res_data``)
     - +66
     - -15.6
     - -14.3
     - +10.8
   * - macro input
     - +51
     - +27.3
     - +9.1
     - +88.6
   * - SRAM read
     - +84
     - +62.8
     - +44.3
     - +93.6
   * - crossbar
     - +40
     - +104.8
     - +107.7
     - +93.3

Placement slacks are with ideal clocks and no SLVT; SLVT is free from the
tree on. The repair after the tree reported that the target was out of reach
and took fewer steps (RSZ-9960), and set the far ends apart (RSZ-9934). The
``res_ready`` ends held the repair back from every other class. The control
class at global routing is the sample stream's ``smp_valid`` into the entry
clock gates of ``u_sample_buffer``, whose gates are clocked near the root
(127 ps against a mean arrival of 355 ps), so the 430 ps input budget leaves
about 150 ps of logic. Lanes 6 and 7 had spilled from the centre into the east
strip and the north strip, and their product registers were the worst lane
ends (-24.9 and -23.4 ps).

Fixes
-----

1. Result-buffer patch (``g115/rtl.patch``). ``res_ready`` now reaches the
   count, pointer, reservation, valid and select flops only (17 select flops
   in all, none of them 256 bits wide). ``word_stay`` and ``word_move`` hold
   the head word of the next cycle for a cycle without and with a departure,
   and 16 copies of the select choose between them at the port. The
   floorplan step ``g115/result_port.tcl`` puts the fan-in of every
   ``res_data`` bit (528 registers and 734 gates) into 16 regions of the east
   strip, each a row beyond its 16 pins. Cells: 80,036 after synthesis
   (78,421 without the patch), starting utilization 63.8% in the fixed core.
2. Nothing else changed in the RTL, the constraints or the settings. With
   the ``res_ready`` ends gone, the repair after the tree and at global
   routing closed the lanes, the reduction and the sample stream's clock
   gates on its own: no lane regions and no useful skew were needed.
3. ECO stage on the routed database (``g115/eco.tcl``). The routed layout read
   -2.7 ps of hold at FF in sign-off (three macro inputs of bank 7, slice 3,
   from ``from_store3``, in ``func`` and ``shift``), and -4.7 ps on the
   flow's extraction. The stage repairs only the ends that miss the hold
   margin, with every other cell kept where it is, and routes the touched
   nets again.

Before and after, worst setup slack in ps at global routing, and on the
routed and repaired layout:

.. list-table::
   :header-rows: 1

   * - Class
     - g115-base, global route
     - g115-1, placed
     - g115-1, global route
     - g115-1, routed and ECO
   * - result stream port
     - -40.5
     - +3.0
     - +57.8
     - +67.5
   * - lane arithmetic
     - -24.9
     - -41.1
     - +20.8
     - +39.8
   * - reduction
     - +7.6
     - -20.5
     - +54.0
     - +55.4
   * - control and buffers
     - -38.4
     - -33.9
     - +15.6
     - +33.6
   * - result stream out
     - +10.8
     - +45.5
     - +28.0
     - +68.6
   * - SRAM read
     - +93.6
     - +75.1
     - +80.2
     - +76.6
   * - macro input
     - +88.6
     - +75.6
     - +88.3
     - +108.2
   * - crossbar
     - +93.3
     - +91.8
     - +74.3
     - +104.9

The stage reports of g115-1 (flow extraction after routing):

.. code-block:: text

   stage 5_global_route   setup_wns_ps 13.3   hold_wns_ps 10.0   utilization_pct 69.4
   stage 6_route          setup_wns_ps 33.6   hold_wns_ps -4.7   utilization_pct 69.4
   eco: 8 nets to route again
   stage 8_eco            setup_wns_ps 33.6   hold_wns_ps 7.0    utilization_pct 69.4

Clock to output of ``res_data``
-------------------------------

Latest ``res_data`` arrival at SS, from the clock port's edge, against 694.6
ps required at 869 ps (a 430 ps budget after the mean clock arrival):

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst bit
     - Clock to output (ps)
   * - g115-base, global route (``head_word`` in the centre)
     - ``res_data[133]``
     - 718.7
   * - g115-1, placed (ideal clock, data path only)
     - ``res_data[96]``
     - 363.5
   * - g115-1, tree
     - ``res_data[84]``
     - 672.8
   * - g115-1, global route
     - ``res_data[176]``
     - 698.5
   * - g115-1, routed and ECO, flow extraction
     - ``res_data[176]``
     - 632.6

The estimates at the tree and at global routing lay above the 650 ps aimed
at; the routed figure lies below it.

SLVT share and idle power
-------------------------

SLVT is free only from the tree on, as in release 1.0, and the repair placed
it where the paths needed it: 18,422 of 117,011 instances (15.7%) on the
routed layout, against 11.9% in release 1.1. The two power windows of the
locked bench on the same layout (the steps of ``make g115-checks``) give
5.475 mW of standard-cell power at idle over 48.137 mW at full load, 11.4%,
against 11.0% in release 1.1. The sign-off leakage figure, 4.66 mW at idle
(4.59 mW in 1.1), holds the 32 macros' Liberty leakage of 4.12 mW, which is
not part of the standard-cell power. Read per instance from the idle window's
report (``power/instances.tsv``, run again on the same layout for the
respin's record), the cells themselves leak 0.54 mW at idle and 0.41 mW at
full load, so the idle cell power is almost all internal and switching
power. The 3.8 points more SLVT cost 0.07 mW of leakage against release 1.1,
since the macros' share is the same in both. Most of the rise at idle is the internal power of registers and
clock buffers, which follows the 9.6% faster clock and the 309 more
registers (sequential 2.29 against 1.74 mW, clock 2.84 against 2.71 mW). The
ratio stays well under the 15% limit, so SLVT was not held back further.

What failed
-----------

* g115-2, a variant of the patch with a separate select flop for the hold
  paths (so that the port's copies drive only the port's selects). Synthesis
  made both word registers enable flops, and at global routing the east bank
  group's west edge overflowed (1,236 after the incremental step, up to 144%
  near x = 182 um). A ``word_move`` input net detoured with a slew of 552 ps,
  and the repair then stalled on scan-enable ends that the flow times while
  scan_en is free: -245.4 ps at global routing and -189.5 ps routed. The
  variant was dropped for the patch above, in which each port select copy
  also drives the hold selects of its own 16 bits.
* The ECO stage as release 1.0's unused ``flow/eco.tcl`` writes it repaired
  hold everywhere under the margin: 4,083 hold buffers for 7 missing ends and
  12,833 nets routed again. With only the missing ends padded it added 4
  buffers, but still routed 4,763 nets again, because the firm clock-tree
  cells were not recorded as placed and counted as moved. Their wires were
  destroyed, the clock wires changed, and a new miss of -3.7 ps appeared at
  bank 7, slice 0. Recording every cell before the repair left 8 nets to
  route again.
* First sign-off slack check of the routed layout, before the ECO stage:
  hold -2.7 ps at FF (three ends), setup +35.5 ps at SS.

* g115-whole1, the first whole sign-off run (layout of ``0f41d03``): every
  check passed but ``placement``, whose legality check flagged 6 cells in
  the rows that neighbouring result-port regions share
  (``check_placement: region placement (6)``). The ECO stage now removes the
  regions once the hold repair is placed, which leaves the cells where they
  were, and ``--only placement`` passed on that layout. A floorplan step with
  regions that meet halfway between the groups' pins instead (g115-3)
  placed differently and missed by 37.8 ps on the router's extraction, on
  ``smp_valid`` into ``u_sample_buffer.g_entry[0]``'s clock gate, so it was
  not taken. The grade's margin on that path rests on this placement.

Sign-off
--------

g115-whole2, on the layout of ``998f5c0`` (the ECO stage without the
regions, otherwise the layout of g115-whole1):

.. code-block:: text

   SIGNOFF PASS vdsp_tile_g115: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: period_ns=0.869 setup_slack_ns=0.032286 hold_slack_ns=0.005588 synth_cells=80004
            die_area_um2=59261 cell_area_um2=16898 power_mw=154.2 bench_vload_latency=4 lane_mac_cycles_ratio=1
   ir     drop/VDD 0.94157 % (at most 3), drop/VSS 0.98243 % (at most 3)
   mutants  all 30 of 30 caught, control 20 of 20 caught
   coverage lines 100 %, branches 97.945 %

The worst setup endpoints at SS in ``func`` (``flow/signoff_paths.py``):

.. code-block:: text

   +32.3  smp_valid  to u_sample_buffer.g_entry[3].u_gate.u_cell/ENA        port path
   +43.7  smp_valid  to u_sample_buffer.smp_ready$_SDFF_PP0_/D              port path
   +48.8  u_memory.g_generator[1].u_generator.base[0]  to  ...position[10]  control and buffers
   +50.7  u_lanes.g_lane[3].u_lane.g_operand[0].u_a.q[22]  to  u_product.q[82]  lane arithmetic

The clock to output of ``res_data`` at SS, on the netlist and g115-whole2's
SS parasitics in the open timer (the script of ``make g115-result-port``), is
626.1 ps at the worst bit (``res_data[176]``, from ``port_select[11]``) and
569.8 ps on average. The required time there is 735.4 ps, since this tree's
mean arrival at SS is 326.4 ps; the plan's 694.6 ps counted release 1.0's
255.6 ps.

The project's own checks on the same layout (the steps of ``make
g115-checks`` but the idle ratio, and the grade's flow check): starting
utilization 63.8% of the fixed core, core-clock skew 29.4 ps at SS and 22.0
ps at FF (limit 60), SLVT 18,422 of 117,011 instances (15.7%), scan shift
through all 16 chains, four-state start on the grade's RTL and netlist, the
flow check in both modes, and every stage log at 0.869 ns. The idle ratio
comes from the release run (*Release 1.2*).
