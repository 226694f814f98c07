Spare-cell base G115S
=====================

The base is the G115 grade (release 1.2's RTL and synthesis, 869 ps) implemented
again with spare-cell clusters in its base layers and with ``scan_en`` timed in the
shift mode. ``make g115s`` copies the project to ``build/g115s/tree`` with the
grade's patches, puts the base's settings and constraints in place, and runs the
stages under ``build/g115s/flow``, starting from the grade's scan database (same
netlist, floorplan, pins, grid and scan flops). Scripts of the base are in
``g115s/``; the stage scripts of release 1.0 run unchanged where the base needs
nothing of its own (scan stitching, detailed routing, the final stage).

Stages and their databases:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it adds
   * - ``3s_global``
     - ``g115s/global_place.tcl``
     - the sample port region in the west strip, then the first global placement
   * - ``3s_spares``
     - ``g115s/spares.tcl``
     - 93 spare clusters, fixed; each sample entry gate cloned for every 32 of its
       registers
   * - ``3_place``
     - ``g115s/place.tcl``
     - scan stitching (spare flops included), timing-driven placement, repair
   * - ``4_cts``
     - ``g115s/cts.tcl``
     - the grade's tree, with the sample entry gates kept out of the root block
   * - ``5_global_route``
     - ``g115s/global_route.tcl``
     - global route and repair
   * - ``6_route``, ``7_final``
     - ``flow/detailed_route.tcl``, ``flow/final.tcl``
     - as in release 1.0
   * - ``8_eco``
     - ``g115s/eco.tcl``
     - slew repair, an input buffer where repair removed one, setup and hold repair
       on the extracted wires, and only the touched nets routed again

Figures below name their run. base-1 is the layout of commit ``a30bf2a`` (the
later commits change comments, make targets and documents only), and base-whole3
is ``signoff run signoff/vdsp_tile_g115s.toml`` on it.

Spare cells
-----------

Each cluster holds NAND2 x2, NOR2 x2, AND2, OR2, AOI22, OAI22, AO21, OA21, INV x2,
BUFx4, HB1xp67 and SDFHx1 x2, all LVT, and a TIELO that holds every input. The
plan (*Spare cells of the base*) derives the mix and the pitch. The clusters lie
on a grid of each standard-cell area: one column every 30 um in each of the six
vertical strips (west and east edges, four pin channels), four columns about 20 um
apart in the centre, and two staggered rows 26 um apart in the north strip. The
spare stage measures the reach on every fourth row and adds a cluster where a row
point lies beyond 25 um; it added one at the north-west corner.

.. code-block:: text

   spares: 6 vertical strips, 36 clusters
   spares: centre 99.306 to 177.822 um, 36 clusters
   spares: north strip, 20 clusters
   spares: worst reach 31.67 um at 2.16 210.60
   spares: worst reach 23.25 um at 274.16 190.08
   spares: 93 clusters, 1488 spare cells, 1.61% of 92594 instances now

On base-1, ``make g115s-spare-check`` (every row, every 0.5 um) reads a worst reach
of 24.35 um and 1,488 spare cells, 1.27% of the final netlist's 117,074 instances.
Every gate input is on its cluster's tie net and every output open; each spare
flop has D on the tie, CLK on an ungated core-clock net and its SI and QN in chains
0 to 14. The check fails on a copy with one west-strip cluster deleted (29.59 um)
and on one with a gate input moved to the next cluster's tie
(``make g115s-spare-check-bad``).

Cost of the spares
------------------

Setup at SS in ``func`` and the router's estimate (placement and global route)
or extraction (routed):

.. list-table::
   :header-rows: 1

   * - Stage
     - G115 (g115-1)
     - Base (base-1)
   * - Placement: instances, cell area, utilization, worst setup
     - 105,747; 15,389 um2; 66.2%; -41.1 ps
     - 107,338; 15,653 um2; 66.7%; -56.7 ps
   * - Global route: instances, cell area, utilization, worst setup
     - 127,984; 17,218 um2; 69.4%; +13.3 ps
     - 128,050; 17,304 um2; 69.6%; +8.3 ps
   * - Routed and ECO stage: worst setup, worst hold
     - +33.6 ps, +7.0 ps
     - +12.2 ps, +6.4 ps
   * - Detailed route
     - 83 s to 0 violations
     - 279 s to 0 violations

Worst setup by path class at global route (``make g115s-paths``), base-1:

.. code-block:: text

   lane arithmetic              6.6        0     10136  u_lanes.g_lane[5].u_lane.u_product.q[21]$_DFF_P_/D
   result stream port          11.0        0      7246  u_result_buffer.word_move[27]$_DFF_P_/D
   reduction                   17.1        0      4048  u_lanes.u_readout.g_pair[2].u_wide1.q[39]$_DFF_P_/D
   control and buffers         21.2        0      7641  u_clock_control.bank_enable[5]$_SDFF_PP1_/D
   result stream out           37.1        0       256  res_data[26]

The sample port
---------------

In G115 the worst path ran from ``smp_valid`` into the sample buffer's four entry
clock gates (+32.3 ps). The clock tree stage puts every gate on the core clock's
port at the core centre, so each entry gate sat at the root (105.7 ps of insertion
against a mean of 326.4 ps) and drove a subtree over the 256 registers of its
entry, which placement spread over half the core. The enable then had 150 ps less
than the 430 ps budget.

The base closes it at the gates:

* the entries' registers, gates and port registers (count, write pointer,
  ``smp_ready``) are held in a region of the west strip beside the stream's pins;
* each entry gate is cloned for every 32 of its registers after the first
  placement, and each clone sits at its group's centre, so the tree clocks the
  clones at its leaves (about 245 ps) instead of the root;
* the root block leaves the entry gates out;
* placement, the tree and global routing aim 60 ps past the 430 ps budget on
  ``smp_valid`` (``aim_sample_port``); reports and sign-off use the budget.

The entry gates' enables at global route, base scripts on two placements:

.. list-table::
   :header-rows: 1

   * - Placement
     - Entry gate enable, worst
     - ``smp_ready``
     - Worst of all classes
   * - G115, g115-1
     - +28.6 ps
     - +44.0 ps
     - +13.3 ps
   * - base-1, density 0.70
     - +53.5 ps
     - +56.7 ps
     - +8.3 ps
   * - base scripts at density 0.69 (p2)
     - +34.6 ps
     - +14.8 ps
     - -31.4 ps (lanes)

On base-whole3 the path is no longer among the worst setup endpoints. Variants
that were tried and not taken, all at global route, show why the gates are cloned
and held together:

.. list-table::
   :header-rows: 1

   * - Variant
     - Entry gate enable
     - Detailed route
   * - clones, no region
     - +49.7 ps
     - not run
   * - region, one gate an entry at its registers' centre
     - +41.2 ps
     - 4,432 violations left over banks 3 and 4
   * - region, one gate an entry where placement left it
     - -14.6 ps
     - not run
   * - region with the pop register, one gate an entry
     - +74.0 ps
     - 3,704 violations left over bank 3
   * - no region, one gate an entry
     - +35.3 ps
     - 2,369 violations left over bank 4
   * - no region, one gate an entry, six-row clusters
     - -1.3 ps
     - 2,005 violations left over bank 4
   * - no region, gates at the west edge
     - +2.2 ps
     - not run

The router stops where the count of violations falls too slowly, and every
variant without clones but one left it over the inner bank columns. Only base-1
routed to zero, so it is taken.

Equivalence with cloned gates
-----------------------------

The equivalence checker found no relation between registers behind a cloned clock
gate (undecided after 90 s on base-1, and after 748 s on the grade's netlist with
four gates cloned by hand). ``make g115s-equiv`` therefore folds each clone into
its original (``g115s/declone.py``) and proves the folded netlist. A clone is
folded only with its original's master and with its clock and test enable coming
from the original's nets through buffers and inverter pairs. Repair rebuilt three
clones' enables from other gates, so those three pairs are proved equal in one
step with every register's state and every input free
(``g115s/prove_pairs.sh``). The folded netlist is then equivalent to the grade's
RTL. ``make g115s-declone-bad`` moves one clone to another entry's enable, and the
pair proof fails.

Scan enable in the shift mode
-----------------------------

``g115s/constraints/shift.sdc`` leaves ``scan_en`` free and gives it the shift
budget (4 ns of 10 ns) against ``core_clk`` and, added, against ``fab_clk``. Each
SE pin and clock-gate test enable is timed for setup and hold against its own
clock; the launch against the other clock falls under the crossing bounds of one
shift period. The shift mode's crossings are listed in the configuration as the
functional mode's (3 synchronized, 5,648 qualified). On the grade's layout the
scan_en hold at FF read +54.6 ps into the core and +72.9 ps into chain 15.

Sign-off
--------

base-whole3, on base-1. Every check passed; ``record`` failed only because
``runs/signoff.csv`` had no row for the base yet, which base-whole4 (the same
layout, with ``--record``) writes.

.. code-block:: text

   SIGNOFF FAIL vdsp_tile_g115s (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=80004 die_area_um2=59261 cell_area_um2=16984 power_mw=153 period_ns=0.869
            setup_slack_ns=0.024571 hold_slack_ns=0.003031 timed_endpoints=98819 exceptions=9
   ir       drop/VDD 0.956 %, drop/VSS 0.997 % (at most 3)
   mutants  all 30 of 30, control 20 of 20
   coverage lines 100 %, branches 97.9 %

base-whole4 (``--record``, the same layout and commit ``0ed7a08``):

.. code-block:: text

   SIGNOFF PASS vdsp_tile_g115s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.024571 hold_slack_ns=0.003031

The worst setup endpoints at SS in ``func`` are lane products (+24.6 ps on lane
6's ``u_product.q[82]``). From ``smp_valid`` the worst is an entry gate clone's
enable at +73.3 ps (``make g115s-sample-port``), against +32.3 ps in G115. The
clock to output of ``res_data`` is 644.6 ps at the worst bit and 597.5 ps on
average (``make g115s-result-port``; G115: 626.1 and 569.8 ps), since the tree's
mean arrival rose with the spare flops. The worst hold is ``scan_in[5]`` into the
first flop of chain 5 at FF (+3.0 ps).

The project's checks on base-1 (``make g115s-checks``): starting utilization
63.8% of the fixed core; floorplan check passed (66.7% placed, 18,632 flops in 16
chains); core-clock skew 58.0 ps at SS and 32.0 ps at FF (limit 60; the latest
arrivals are registers of the cloned entry gates); SLVT 14,052 of 117,076
instances (12.0%); scan shift through all 16 chains; the spare check; idle over
full-load cell power 6.250 over 46.796 mW, 13.4% (G115: 11.4%), because the 186
spare flops sit on ungated leaves. The flow check passed in both modes
(``make g115s-flow-check``), and every stage log reads 0.869 ns.

What failed or is open
----------------------

* The base's first sign-off timing run failed five slow-corner slew limits
  (0.36 ns against 0.32 ns) that the router's extraction did not show. The ECO
  stage now repairs slew and setup on the extracted wires before the hold padding.
* Repair had folded ``smp_valid``'s input buffer into the logic behind it on one
  variant; the ECO stage gives such an input a buffer again. On base-1 no input
  needed one.
* The base's placement is as fragile as the grade's in one respect: seven variants
  of the same netlist were tried, and only one routed to zero. The sample port
  path kept its margin on both placements of the base's scripts.
* The release floorplan check stopped on chain 1 of the base after 799 flops,
  where repair had put a clock inverter (CKINVDCx16) on the chain; the base's own
  copy of the check follows it, and the shift simulation passes every chain.
* The equivalence checker relates no registers behind a cloned clock gate; the
  proof folds the clones first, as described above. The sign-off command's own
  ``equiv`` and ``rtl`` checks pass on the clones as they are.
* Skew at SS (58.0 ps) is 2 ps under its limit, and the idle ratio (13.4%) 1.6
  points under its own.
