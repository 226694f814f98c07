Gilthead-VDSP tile plan
=======================

The Gilthead-VDSP tile is an 8-lane complex vector DSP for channel estimation
and equalization. It is one of 24 identical tiles in the baseband array of a
massive-MIMO base-station chip, and the adjacent sequencer feeds it decoded
VLIW bundles. The tile is closed as one flat level, ``vdsp_tile``, on ASAP7 at
1.05 GHz with 32 ``fakeram_256x64`` macros of the new memory release.

Everything seen at the ports and registers is specified in the interface note
(*Gilthead-VDSP tile interface*). This note gives the structure, the clocks,
the memories, the floorplan and the budgets behind them.

Function
--------

* Eight lanes, each with a complex multiplier on 16-bit I/Q, four 40-bit
  complex accumulators, and rounding and saturation. Each lane does one
  complex MAC a cycle, so the tile sustains one 8x8 complex matrix-vector
  product every 8 cycles.
* A reduction tree sums the accumulators of lane pairs, quads or all eight.
* Four address generators with 2-D strides. Generators 0 and 1 load, 2 and 3
  store.
* A load/store crossbar between the four vector banks, the four matrix banks,
  the lanes and the register file. It stalls on bank conflicts.
* An operand register file of 8 x 256 bits with three read and two write
  ports, and a 32-bit scalar path for loop counts and addresses.
* Bundle decode and issue, with one global stall.
* Streams of 256 bits in and out, the 128-bit bundle port and a 32-bit
  AHB-Lite slave for descriptors and mode registers.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - top
     - ``vdsp_tile``
     - ports, reset copies, unit wiring
   * - lanes
     - ``vdsp_lanes``
     - lanes, reduction tree, rounding, readout word
   * - memory
     - ``vdsp_memory``
     - address generators, arbitration, eight banks, load and store paths,
       crossbar register
   * - issue
     - ``rtl/ctrl``
     - bundle buffer, decode, global stall, scalar path, register file,
       stream buffers, core configuration
   * - fabric
     - ``rtl/fabric``
     - AHB-Lite slave and the fabric half of the crossing
   * - clocks
     - ``rtl/clock``
     - clock-gate wrapper, synchronizer wrapper, root clock gates

Pipeline
--------

The tile is statically scheduled. A bundle is accepted into a small bundle
buffer, decoded in the D register and issued into the I registers. The stall
for a cycle is decided in the cycle before, from the D register and the
registered state of the generators and buffers, and every unit keeps its own
registered copy of it. So the stall never forms a long combinational path
across the die.

A vector load takes 4 slots from issue to the lane operand register:

.. list-table::
   :header-rows: 1

   * - Slot
     - Stage
     - Work
   * - 0
     - issue
     - issue registers hold the word address
   * - 1
     - address
     - arbitration and address mux drive the bank's four macros
   * - 2
     - SRAM read
     - 240 ps derated access, read wire and the 8:1 bank mux of the slice,
       into the read register of the load path
   * - 3
     - crossbar
     - element select, broadcast, route to lanes and register file, into
       the crossbar register
   * - 4
     - operand
     - lane operand register and register-file row written

Each load path slice buffers returning words in three registers: the read
register, which is the head and feeds the crossbar stage without a mux, a
skid register and a hold register. A returning word fills the first free
entry, and the entries shift toward the read register when the crossbar
register takes the head. Without contention a word goes straight into the
read register, so the buffer adds no slot to the table above. Three entries
are needed because the winning load of a bundle with two or three conflict
stalls returns while two older words of the same path still wait. The first
plan had two entries, which lose a word in that case (design review D-1).

A global stall can fall in any slot of a load. The bench run ``stalls``
inserts bundle gaps of 1 to 3 cycles before each of slots 1 to 9 of a load
stream, and ``perturbed`` repeats every kernel with random gaps. The
three-entry case is covered by the run ``conflicts`` and the kernel case
``conflict``.

The lane pipeline is L1 (radix-4 Booth partial products and carry-save
compression), L2 (carry-propagate adds and complex combine), L3 (accumulate)
and L4 (rounding and saturation). The accumulate reads its accumulator, adds
and writes back in one cycle, so back-to-back MACs into one accumulator need
no forwarding. The reduction tree registers after each adder level, and the
readout word is padded to reach the result buffer 8 slots after issue on both
paths.

Memories
--------

Each bank of 256 x 256 bits is four ``fakeram_256x64`` macros with a common
address, chip enable and write enable. Slice s holds bits 64s+63 to 64s, the
elements of lanes 2s and 2s+1. Each macro sits behind the wrapper
``vdsp_sram``.

* The macro is 16.72 x 42 um, with every signal pin on its west edge on M4.
* Its Liberty view is typical only, so the constraints derate it by 10%: 218 ps
  access becomes 240 ps, and 50 ps setup and hold become 55 ps.
* The chip enable is low in every cycle without an access.
* The kit's simulation model ORs a write into the old word, so the project
  has its own model: plain write, old data on a read during a write, and an
  undefined output after a cycle without access.
* The release set-up script builds the run-time kit views under ``build/kit``
  and removes the withdrawn ``fakeram7_256x256`` shape from them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - ``clk``
     - 0.952 ns (func), 10 ns (shift)
     - 30 ps / 8 ps
   * - ``fab_clk``
     - ``hclk``
     - 2.5 ns (func), 10 ns (shift)
     - 75 ps / 8 ps (30 ps / 8 ps in shift)

* The clocks are asynchronous. Every crossing goes through the request and
  acknowledge handshake with two-flop synchronizers, and the held data is
  bounded by a maximum delay of one core period.
* ``core_clk`` enters at the middle of the north edge, and its trunk runs to
  the core centre. The root clock gates sit there: one per lane, one per bank,
  one per register-file row group and one for the control. Each drives its own
  balanced subtree. The enable flops sit beside the gates, are clocked from an
  ungated branch padded to leaf depth, and reset to open.
* Every root gate, and every leaf gate of state that ``rst_n`` clears (the
  stream and bundle buffers), is forced open while its domain's reset is
  asserted. The gates of state that the reset keeps (accumulators, operand
  registers and register-file rows) open only for a write, so a core reset
  never writes them (release 1.4; releases 1.0 to 1.3 also open the rows'
  gates in reset). Every gate is open while ``scan_en`` is high.
* The core-clock skew limit of 60 ps covers every core-clock sink: each
  register and each SRAM clock pin, 18,087 in all. ``make skew`` measures
  skew in each mode at SS and FF as the spread of the arrivals at one
  corner, taken once on the late and once on the early arrivals, and judges
  the larger spread. It also prints the derated window, the latest late
  arrival less the earliest early one.
* The 60 ps target is held to the spread at one corner. The derated window
  adds the 5% early and late derates of the whole insertion delay (about
  300 ps at SS, so about 30 ps), and those derates are already charged to
  every setup and hold check. Holding the target to the window would count
  them twice and would grow with insertion delay even for a perfectly
  balanced tree. The last layout gave a spread of 24.9 ps and a window of
  64.6 ps at SS (run full3).
* The macro clock pins stay on the tree below their bank's root gate. Taken
  off and hung on the register tree, they left 915 ps slews and 20,700 hold
  buffers in a trial.
* The root gates are placed at the core centre, but the tree builder still
  buffers the trunk ahead of them, so they are not all at the end of one
  trunk as drawn here. The skew figures above include this.
* The clock tree is built from SLVT cells: ``BUFx8``, ``BUFx12f``,
  ``BUFx16f`` and ``BUFx24`` buffers (``BUFx24`` at the root), and the
  ``ICGx2`` clock gates of the ``vdsp_clock_gate`` wrapper, which the clock
  tree stage swaps from LVT to SLVT (219 gates). An all-LVT tree gave 89 ps
  between the latest late and the earliest early arrival at SS, against
  65 ps with SLVT, because the longer LVT insertion delay carries larger
  derates. The SLVT share of the final netlist is 12% of instances.
* Both resets are synchronous and active low, because ASAP7 has no scan flop
  with an asynchronous reset.

Clocking and power
------------------

Every core-clock flop and macro is reached through one root gate, and register
groups through a leaf gate below it. Each root gate has an enable flop on the
ungated branch, which is loaded at every edge with the demand of the next
cycle, so a gate passes an edge only if its unit was found busy one cycle
ahead. Only the flops on the ungated branch see every edge (the enable
flops, the reset copies, the stall decision and the control of the buffers
and the memory pipeline).

.. list-table::
   :header-rows: 1

   * - Root gate
     - Open at an edge when, in the cycle before
   * - lanes (one enable for all eight)
     - a slot starts (with 4 lanes, also the second cycle of the slot)
   * - bank b
     - bank b is accessed: a winner of the bundle that leaves the issue
       stage, or a pending loser in a conflict stall cycle
   * - register-file group g
     - the pipeline advances and a sample pop, load or readout writes a row
       of group g
   * - control
     - a slot starts, a configuration write is applied, or a conflict stall
       is served

The four macros of a bank share one chip enable flop value, loaded from the
same bank demand as the bank's root gate. In normal operation, then:

* A macro clock rises at exactly the edges at which its chip enable is high.
  A chip enable is never high behind a closed bank gate, and a bank gate
  never opens for macros whose chip enable is low.
* In an idle cycle, with no slot starting, no configuration write applied and
  no conflict stall left to serve, every root gate is closed and every chip
  enable is low. The idle power target rests on this, because in the idle
  window of the workload run only the ungated branch toggles.

Around a core reset, let A be the first edge that samples ``rst_n`` low and E
the first edge that samples it high again:

* Every root gate is open at each edge from A + 1 to E + 1. The force term of
  the enable flops is ``rst_n`` low or the registered reset copy high, so a
  gate is open at edge k whenever ``rst_n`` was sampled low at k - 1 or
  k - 2. The synchronous reset therefore reaches every flop behind the gates,
  and the gates stay open for one edge after the reset copy is released.
* Every chip enable is low at each edge from A + 2 to E + 1. At A + 1 an
  access decided before the reset may still complete.
* From E + 2 no macro is clocked or enabled until a bundle can have issued. A
  bundle accepted at edge h issues two cycles later at the earliest, so its
  first bank access is at h + 3, and the banks stay quiet through h + 2 for
  the first bundle accepted after the reset.
* ``scan_en`` high opens every gate through the test enable of the gate cell.
  This is outside functional operation, and the testbench holds ``scan_en``
  low.

Checks in the testbench
~~~~~~~~~~~~~~~~~~~~~~~

The flat netlists keep no hierarchy, so the testbench cannot look at the
enable flops. The macros keep their pins in every view, and the macro model
counts its clock edges and its chip enable into a package that the testbench
reads. The counts of an edge are judged at the falling edge after it, in every
run, on the RTL and on both netlists. The bank gates are seen through the
macro clock pins, since each drives only its bank's macros.

.. list-table::
   :header-rows: 1

   * - Part of the rule
     - Testbench failure
   * - all 32 macro clocks rise at every edge from A + 1 to E + 1
     - ``power rule: N of 32 macro clocks rose in the reset window``
   * - every chip enable is low from A + 2 to E + 1
     - ``power rule: N chip enables high in the reset window``
   * - outside the reset window no macro clock rises with its chip enable
       low
     - ``power rule: N macro clocks rose with the chip enable low``
   * - outside the reset window no chip enable is high behind a closed bank
       gate
     - ``power rule: N chip enables high behind a closed bank clock gate``
   * - no macro is clocked or enabled from E + 2 through h + 2, nor in the
       idle window of the workload run
     - ``power rule: N macro clocks rose and M chip enables were high with no
       bundle issued``
   * - the testbench sees all 32 macro models
     - ``power rule: N macro models, expected 32``

The lane, register-file and control gates drive flops only. No port and no
model shows them, so the testbench does not check them, and only the idle
power ratio measures them. The testbench does not exercise ``scan_en``.

Floorplan
---------

The outline is a rectangle of about 1.3:1, wider than tall. The first cut is
derived from the estimates:

* Standard cells, scan flops included: about 14,000 um2.
* Macros: 32 x 16.72 x 42 um = 22,470 um2.
* At the required starting utilization of 63%, the core is about 58,000 um2,
  or 275 x 211 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``75e16a0``. The outline follows from its
netlist, at the required 63% starting utilization and 1.3:1:

* Standard cells of the synthesized netlist, with every flip-flop counted at
  its scan twin's area: 13,601 um2.
* Macros: 22,472 um2.
* Core area: (13,601 + 22,472) / 0.63 = 57,259 um2, so 272.8 x 209.9 um at
  1.3:1.
* Snapped to the site width (0.054 um) and to whole groups of eight rows
  (2.16 um): core 272.808 x 209.520 um, 57,159 um2.
* A 2.16 um margin on each side gives the die: 277.128 x 213.840 um, or
  59,261 um2. The specification's limits bound ``die_area_um2`` at 59,262.

These core and die sizes are fixed values in the flow settings, so a later
netlist, an ECO or a repair setting never moves the outline, the macros or
the pins. The outline check (``make check``) reports the starting
utilization that the current netlist gives in the fixed core, counted as
above, and fails when it is outside 61% to 65%. Beyond two points the
centre and channel density limits below no longer hold, and the outline
has to be derived again. The frozen netlist gives 63.1%.

The macros sit one a row with a pitch of 44.16 um, which leaves a 2.16 um
routing gap between stacked macros. The first routed run without the gap had
5,343 violations, nearly all on M6 over the vector banks.

The tile is bit-sliced in four rows. Row s holds slice s of all eight banks,
lanes 2s and 2s+1, bits 64s+63 to 64s of the register file and crossbar, and
both streams. Data moves west to east within a row, and only control, the
broadcast element and the reduction tree cross rows.

* Vector banks are west of the centre and matrix banks east of it. Each bank
  is one column of four macros, slice 0 at the south. Columns are paired with
  their pins facing a shared channel of about 10 um, which holds the bank's
  address drivers, the slice's bank mux and the hold buffers.
* Lanes, register file and crossbar fill the centre, two lanes a row, and the
  reduction tree sits in its middle column. The centre region extends through
  the north strip, because the centre alone would place near 71%.
* The north strip holds bundle decode and issue, the generators, the scalar
  path and the AHB block at its sides.
* Sample-stream pins are on the west edge and result-stream pins on the east
  edge, each at the height of its row. Bundle, AHB, clock, reset and scan pins
  are on the north edge.
* Soft blockages keep the pin channels free of unrelated logic, and a tap is
  placed in every channel row segment. Hold repair still places its delay
  cells there, 130 to 260 a channel.
* The centre is a named box for the density report and the floorplan check,
  not a fence. As a fence it shut out repair buffers, and a trial placed at
  -527 ps against -34 ps without it.
* Signals use M1 to M7. M8 and M9 carry only power.

Power
-----

* Rails on M1 and M2, a mesh on M5 and M6, and straps on M7, M8 and M9. The
  supply pins are the M9 straps.
* Static IR drop of at most 3% per rail. The array's bumps, one per rail
  every 50 um in each direction with 16 um pads, are given to sign-off as sets
  of source points on the M9 straps under each pad.
* Every macro counts 2.5 mW when accessed every cycle, so the bank groups draw
  about 2.7 W/mm2 from the macros alone. The M8 and M9 straps are widened over
  the bank columns.
* Idle power is standard-cell power with the core clock running, no bundles
  and both streams idle. It must be at most 15% of full load. The global stall
  closes every root gate when no bundle issues.
* Synthesis maps to LVT only. SLVT is used by the clock tree and by timing
  repair after the tree, up to 35% of instances in all.

Verification
------------

The reference model writes each kernel's stimulus, expected results and cycle
count into ``tests/cases``. The self-checking testbench is written from the
interface note and compares results and cycle counts exactly. Its workload run
streams 64 back-to-back products and gives the activity for power, with an
idle window after the load.

Spare cells of the base
-----------------------

The tape-out base ``vdsp_tile_g115s`` carries identical clusters of spare
cells in every standard-cell area, so that a later change can be made in
metal alone. Each cluster holds 16 spare cells and a tie cell in two rows,
one site apart, in a footprint of 4.21 x 0.54 um. Every gate input and each
flop's D is on the cluster's tie net, gate outputs are open, and the flops
sit on ungated leaves of the core clock and in scan chains 0 to 14.

The figures below come from two sources. The fan-in cones are counted on the
G115 grade's synthesized netlist, from which the base is built, with
``g115s/control_cones.py``. Placement figures are from the base's routed
layout ``8_eco.def`` whose digest heads the spare map (sha256
``ce7849c5a8241475``), and from its placed layout ``3_place.def`` of the
same run.

Mix
~~~

We count the cells by function in two places. The first is the fan-in cones
of the control registers: ``u_config``, ``u_ahb_slave``,
``u_clock_control``, ``u_issue``, the reset copies, and the counts, pointers
and handshake flops of the sample, bundle and result buffers. Each cone is
traced from a register's D pin back to registers, ports and macro outputs,
and a gate shared by several cones counts once. The second is ECO 1's change
as its edit script adds it. For comparison the table also gives ECO 2's
proposed mapping (*ECO 2: SAT bit 8 (again)*, "Existing nets") and the
cluster.

.. list-table:: Cells by function
   :header-rows: 1

   * - function
     - control cones, 324 registers
     - next state, 260 registers
     - ECO 1 added
     - ECO 2 mapping
     - a cluster
   * - INV
     - 619
     - 453
     - 89
     - 1
     - 2
   * - BUF, HB
     - 9
     - 7
     - 0
     - 0
     - 2
   * - NAND2
     - 13
     - 8
     - 11
     - 1
     - 2
   * - NOR2
     - 32
     - 31
     - 29
     - 2
     - 2
   * - AND2
     - 70
     - 59
     - 71
     - 1
     - 1
   * - OR2
     - 84
     - 58
     - 58
     - 5
     - 1
   * - AND3 to AND5
     - 110
     - 74
     - 101
     - 0
     - 0
   * - OR3 to OR5
     - 62
     - 55
     - 81
     - 0
     - 0
   * - AO (AO21, AO32, AO221 and others)
     - 415
     - 306
     - 882
     - 0
     - 1
   * - OA (OA21, OA211, OA332 and others)
     - 275
     - 57
     - 96
     - 0
     - 1
   * - AOI
     - 15
     - 7
     - 10
     - 1
     - 1
   * - OAI
     - 46
     - 30
     - 4
     - 4
     - 1
   * - XOR, XNOR, FA, MAJ
     - 12
     - 12
     - 4
     - 0
     - 0
   * - flops
     - 324
     - 260
     - 37
     - 1
     - 2
   * - gates in all
     - 1,762
     - 1,157
     - 1,436
     - 15
     - 14

The next-state column leaves out the read data registers
(``u_config.cfg_rdata`` and ``u_ahb_slave.hrdata``), whose cones are the wide
select trees of the register map and hold all but one of the 175 OA332
cells.

* Synthesis builds the control logic from inverters (39% of the next-state
  gates) and AND-OR cells (26%, mostly AO32 and AO21). Every flop of the
  netlist gives QN only, so synthesis inverts where it needs the true value,
  and a register with an enable becomes an AND-OR of the enable, the new
  value and the old one.
* A hand-mapped change takes the polarity that is at hand and uses NAND,
  NOR, AOI and OAI instead. ECO 2's mapping needs one inverter in 15 gates.
* ECO 1's change is 61% AO cells. That share comes from the diff tool, which
  copied the resynthesized read mux cones, and not from its function, which is
  37 flops with their set, clear and read terms.
* ECO 2's mapping takes five OR2 and four OAI22. With one of each in a
  cluster, the change draws on at least five clusters.

The mix as implemented is the one that the flow settings list:

.. list-table:: Cluster
   :header-rows: 1

   * - cells
     - master
     - use
   * - 2
     - ``NAND2x1``
     - gates of a next-state or select term
   * - 2
     - ``NOR2x1``
     -
   * - 1 each
     - ``AND2x2``, ``OR2x2``
     -
   * - 1 each
     - ``AOI22x1``, ``OAI22x1``
     - two levels in one cell, on inverted inputs
   * - 1 each
     - ``AO21x1``, ``OA21x2``
     - hold or load of an enabled register
   * - 2
     - ``INVx1``
     - polarity
   * - 1
     - ``BUFx4``
     - driver of a long new wire, since no cell may be sized
   * - 1
     - ``HB1xp67``
     - hold delay on a short new path at FF
   * - 2
     - ``SDFHx1``
     - the netlist's own scan flop, on an ungated core-clock leaf
   * - 1
     - ``TIELOx1``
     - the tie net of the cluster, not a spare

All are LVT, as the synthesized netlist is. The requirement's minimum list
fixes 12 of the 16 cells, and the four free places hold the second NAND2 and
NOR2, AO21 and OA21.

The histogram would fill those four places differently. It gives NAND2 and
NOR2 together less than 4% of the next-state gates, against 4 of the
cluster's 14 gates, and it gives AND-OR cells a quarter, against one AO21.
By the histogram the free places would hold a second AO cell (AO22 or AO32),
a second OR2, which also halves the clusters that ECO 2's mapping draws on,
and a three-input AND or OR, which the cluster does not have at all. The
second inverter stays, but not the four or five that the inverter share
suggests, for the reason given above. We keep the implemented mix for this
base, because it is placed and routed with it, and every function can still
be built from NAND2, NOR2 and INV. ECO 2's mapping onto the base is the test
of that choice. A later base should take the histogram's mix.

Pitch
~~~~~

The requirement is that no point of a standard-cell row lies more than 25 um
(x plus y) from a cell of a cluster. For a cluster of width w = 4.21 um and
height h = 0.54 um on a grid of pitch px by py, the farthest point is the
middle of a grid cell, so::

   (px - w) / 2 + (py - h) / 2 <= 25 um, that is px + py <= 54.75 um.

* Vertical strips (the west and east edges, 7.56 um wide, and the four pin
  channels, 7.83 um wide) take one column of clusters. A point at the strip's
  edge is at most (7.83 - 4.21) / 2 = 1.81 um off in x, so the reach allows a
  pitch of 2 x (25 - 1.81) + 0.54 = 46.9 um along the strip.
* The centre, 78.5 um wide between the inner bank columns, allows three
  columns at 26.2 um with rows at 28.5 um.
* The north strip, 33.75 um tall above the macro rows, allows one row at
  mid-height with a pitch of about 21 um.

The reach alone would then need about 60 clusters (24 in the strips, 21 in
the centre and 13 in the north strip), an estimate from these pitches and not
a placed trial. That is 960 spare cells, or 0.8% of the final netlist,
below the required 1%. The count, not the reach, sets the density, so the
grid is tighter than the reach needs:

.. list-table:: Grid of the routed base
   :header-rows: 1

   * - area
     - grid
     - clusters
     - worst point within the area
   * - six vertical strips
     - one column, 29.97 um pitch
     - 36
     - 16.8 um, at the south ends
   * - centre
     - four columns at 19.6 um, rows at 20 um
     - 36
     - 17.9 um, at the south edge
   * - north strip
     - rows at y = 186.3 and 203.6 um, 26 um pitch, offset by 13 um
     - 20
     - 24.35 um, at the north-east corner
   * - north-west corner
     - added by the reach search of the spare stage
     - 1
     -

The centre's 26 um setting gives four columns, because the stage rounds the
column count of the 78.5 um width up. The staggered north rows leave both
north corners far from a cluster. The spare stage adds one cluster at the
north-west corner, and the north-east corner is the worst point of the
layout.

.. list-table:: Spare check of the base
   :header-rows: 1

   * - layout
     - worst reach
     - spare cells
     - netlist instances
     - share
   * - ``3_place.def``
     - 24.35 um at (274.97, 189.81)
     - 1,488 in 93 clusters
     - 96,361
     - 1.54%
   * - ``8_eco.def``
     - 24.35 um at (274.97, 189.81)
     - 1,488 in 93 clusters
     - 117,074
     - 1.27%

The netlist grows by 20,700 instances between placement and the final
layout, almost all of them hold buffers, so the share must be judged on the
final netlist. Against all 252,310 components of the final layout, fill and
taps included, the spares are 0.59%. The clusters take 188 um2, 1.1% of the
cell area. Another 31,700 instances would bring the share below 1%.

The spare check (``make g115s-spare-check``) reads these figures from the
layout's DEF. It samples both edges of every row every 0.486 um and leaves
out row parts under a macro grown by its 1.08 um halo. The rows of the base
are already cut at the halos, so nothing is left out. The spare map
(``make g115s-spare-map``) is written from the same DEF and is generated
again whenever the base's layout changes.

Power-recovered respin
----------------------

The respin ``vdsp_tile_g115p`` is ECO 2's function synthesized from RTL at
869 ps, in release 1.3's outline, pins, grid and spare clusters. Its
standard-cell power must lie at least 10% below ECO 2's in both power windows
(at most 42.12 mW at full load and 5.62 mW at idle), while the tile's clock
arrivals stay within 10 ps of ECO 2's, so that a top balanced for release 1.3
takes it unchanged.

Where the power is
~~~~~~~~~~~~~~~~~~

We read ECO 2's two power runs (run eco2-power1 in the respin's run record,
on the ECO 2 layout rebuilt byte for byte from release 1.3) and its
per-instance report with ``g115p/power_breakdown.py``. The cells' own
leakage is 0.39 mW at full load and 0.47 mW at idle. The 4.51 mW of the
sign-off leakage figure include the macros' 4.13 mW, so at idle the cells
draw 5.78 mW of internal and switching power, nearly all of it in the clock
network and the registers it clocks.

.. list-table:: ECO 2's standard-cell power by cell class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Full load
     - Idle
   * - clock buffers
     - 1,972
     - 9.64
     - 3.31
   * - clock gates
     - 247
     - 0.44
     - 0.11
   * - flops
     - 18,446
     - 14.26
     - 2.28
   * - spare flops
     - 186
     - 0.27
     - 0.27
   * - hold buffers
     - 17,673
     - 0.46
     - 0.01
   * - repair and port buffers
     - 17,008
     - 3.95
     - 0.13
   * - lane and reduction arithmetic
     - 37,395
     - 15.23
     - 0.10
   * - other logic
     - 22,722
     - 2.55
     - 0.04
   * - total
     -
     - 46.80
     - 6.25

At idle every clock gate is closed, and the clock still reaches 1,520
registers a cycle: 911 in the memory unit (the address generators, the
issue and pending addresses, and the bank rows and write flags), 544 in the
result buffer (the two head words and the port selects), the 186 spare flops
and the synchronizers and clock-control flops. The ungated trunk above them
takes 3.19 mW at idle. Shared out by the sinks that each of its buffers
feeds, 1.91 mW of it serves those registers, 0.66 mW the spare flops, 0.43
mW the root and leaf gates and 0.19 mW the 32 sample entry gates. The spare
flops therefore cost 0.83 mW at idle with their tree, not the 0.19 mW of
their own clock pins.

At full load 5,926 flops are clocked in a mean cycle and 1,691 change. Most
of the difference lies in the lanes' product, sum and accumulator registers,
whose gates are open whenever a product is in flight and whose data then
changes in 40% of the bits. Whole groups change nowhere near as often as
they are clocked:

.. list-table:: Register groups clocked without need (full load per cycle)
   :header-rows: 1

   * - Group
     - Flops
     - Clocked
     - Changing
     - Clocked at idle
   * - ``u_scalar.scalar``
     - 256
     - 255.7
     - 0.0
     - 0
   * - address generators' descriptors and positions
     - 356
     - 355.5
     - 6.3
     - 356
   * - ``u_memory.issue_address``, ``pending_address``
     - 88
     - 87.8
     - 2.1
     - 88
   * - bank rows ``u_memory.g_bank[*].g_slice[*].row``
     - 256
     - 255.7
     - 8.4
     - 256
   * - result head words ``word_stay``, ``word_move``
     - 512
     - 511.4
     - 31.8
     - 512

Levers
~~~~~~

Each lever is estimated from the breakdown, with the flops' own power and
their share of the buffers above them, and is judged in both windows on the
respin's layout. Idle levers come first.

.. list-table::
   :header-rows: 1

   * - Lever
     - Full load (mW)
     - Idle (mW)
     - Taken
   * - spare flops on the control root gate's clock, which is closed at idle
       and open in shift and reset
     - 0
     - -0.83
     - yes
   * - address generators' base, stride, count and position behind four
       gated registers each
     - -0.81
     - -0.80
     - yes
   * - issue and pending addresses behind gated registers
     - -0.21
     - -0.20
     - yes
   * - scalar registers behind eight gated registers
     - -0.57
     - 0
     - yes
   * - clock tree with fewer and smaller buffers, built for the clock
       alone, its root buffer beside the port
     - about -1.5
     - about -0.5
     - yes
   * - downsizing where paths keep slack, on the global routes
     - about -0.5
     - 0
     - no: on the released placement the route did not close after it
   * - bank rows behind a gate of each slice
     - -0.74
     - -0.72
     - no: the four slices' equal rows have no partner in the proof, and
       their enable is the late bank select
   * - ``word_stay`` behind a gate of each port select copy
     - -0.65
     - -0.65
     - no: proved and saving at idle, but the tree of its placement came
       25 to 32 ps late against ECO 2's arrivals
   * - hold buffers
     - -0.46 at most
     - 0
     - no: they switch rarely

A gated register pays for its gate when its group is wide: an ICGx1 clock
pin takes 2.27 fF against 0.49 fF for a scan flop, so every group moved
holds at least 11 flops. Each moved group keeps its register and its enable,
and its gate is opened by the same reset that cleared the register, so the
respin is equal to ECO 2 register for register. The four taken groups sum
to about -1.6 mW at full load and -1.8 mW at idle. The tree and the
downsizing must bring the rest of the 4.68 mW, and the idle ratio stays near
10%. The respin's run record gives what each attempt measured.

RVT cells are not used. The cells leak 0.39 mW at TT in all, an RVT swap
would slow the slow corner, and the kit views of the hand-off hold only the
L and SL flavours.
