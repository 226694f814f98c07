Gilthead-VDSP tile integration notes
====================================

The Gilthead-VDSP tile is an 8-lane complex vector DSP for channel estimation
and equalization, placed 24 times in the baseband array of a massive-MIMO
base-station chip and fed decoded bundles by the adjacent sequencer. It is one
flat hard block, ``vdsp_tile``, of 277.128 x 213.840 um on ASAP7, with 32
``fakeram_256x64`` macros of the new memory release. It comes in two speed
grades of the same outline, pins, macro placement, power grid and scan
chains: release 1.1 at 1.05 GHz and G115 at 1.15 GHz. Any tile position of
the array takes either grade.

Its behaviour at the ports is specified in the interface note
(*Gilthead-VDSP tile interface*) and its structure in the plan
(*Gilthead-VDSP tile plan*).

Hand-off views
--------------

``make handoff`` writes the views of a routed layout to ``build/handoff`` and
checks them. ``make release`` takes the layout of ECO 1
(``build/eco1/8_eco1``) for release 1.1, which is the release 1.0 layout with
the SAT register cut in, and ``make g115-handoff`` writes the views of the
G115 layout (``build/g115/flow/8_eco``) to ``build/handoff_g115`` with the
grade's constraints. Both sets have the files below, under the same names.
The pins of release 1.1 are those of release 1.0, and the pins of G115 are
those of release 1.1, each compared shape by shape in the release run, so a
top that placed release 1.0 takes either grade without a change.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vdsp_tile.gds``
     - layout of the routed tile
   * - ``vdsp_tile.lef``
     - abstract, with the signal pins on the edges, the supply straps on M9
       and M1 to M9 obstructed over the whole tile
   * - ``vdsp_tile_SS.lib``, ``vdsp_tile_TT.lib``, ``vdsp_tile_FF.lib``
     - timing model of the functional mode at each corner, in ps and fF
   * - ``vdsp_tile_shift_SS.lib``, ``vdsp_tile_shift_FF.lib``
     - timing model of the scan-shift mode at SS and FF, in ps and fF
   * - ``vdsp_tile_asap7_rcx_patterns.spef``
     - parasitics of the routed tile, extracted with the kit's one set of
       rules, for every corner
   * - ``vdsp_tile.v``
     - scan-inserted netlist of the routed tile, every logic cell and macro,
       without the fill, decap and tap cells
   * - ``func_SS.sdc`` to ``shift_FF.sdc``
     - stand-alone constraints of the functional and scan-shift modes, one
       file for each mode and corner
   * - ``clock_insertion.txt``
     - clock insertion delay of ``clk`` and ``hclk`` at each corner
   * - ``flow/release/setup_kit.sh``
     - release set-up script that builds the kit views the tile was closed
       with

Each timing model is written with only its own corner's Liberty loaded and
from that corner's constraints of its mode without their driving cell, so
the array times the ports with its own drivers. The crossing between the
two clocks lies wholly inside the tile, and its four bounded paths are not
in the models. They cannot be, because no model arc joins the two clocks:
every setup, hold and clock-to-output arc of the five models has a related
pin of the same clock as its own pin, and the models have no arc from port
to port. On the netlist and SPEF the timer finds no path between the clocks
that starts or ends at a port. A model written with the crossing's
exceptions left out is the same file, byte for byte. ``make handoff`` fails
on an arc between the clocks (``flow/handoff_arcs.py``).

The array reads one model of the tile for each mode and corner: the library
``vdsp_tile_SS``, ``vdsp_tile_TT`` or ``vdsp_tile_FF`` with
``func_CORNER.sdc`` for functional timing, and ``vdsp_tile_shift_SS`` or
``vdsp_tile_shift_FF`` with ``shift_CORNER.sdc`` for scan shift. Both
libraries of a corner hold the cell ``vdsp_tile``, so a timer session reads
only one of them. A session that reads both links the library read first:
the open timer does so without a warning, and the place-and-route timer
warns and takes the pins from the first and the delays from the last.

The held ``scan_en`` removes that port's arcs from the shift models, which
would otherwise join the two clocks. The shift models keep the setup and
hold arcs of the functional inputs, because the model writer still times the
scan flops' data pins with the scan enable held. Their port arcs equal those
of the functional models of the same corner, to within 0.07 ps on the setup
of ``res_ready`` at FF. Of the clock pins' own groups, the minimum period of
``hclk`` is 45 ps shorter in the shift models, and the rest differ by 0.24
ps at most. Against the netlist with the SPEF, the shift models give the
setup and hold of ``scan_in`` and the clock to output of ``scan_out`` within
1.0 ps at SS and FF. For that comparison the scan enable is held at the scan
flops alone, because the open timer passes only the falling clock edge
through a clock gate whose test enable is held at 1: it drops the gate's
unconditional clock arc for the conditional one, which is defined for the
falling edge only. A flat shift-mode run of the netlist in that timer needs
the same.

The stand-alone constraints give the port budgets as plain delays against
the clock ports. Each input delay is its budget plus the mean clock arrival
at the tile's registers, and each output delay its budget less that
arrival, as measured on the routed tile at that corner. The arrival moves
by up to 94 ps between corners, so each corner has its own file, to go with
the model of that corner. The files carry the clocks, the case analysis of
their mode, the 10% derate of the typical-only macro view, the port
environment and the crossing's bounded paths with their reasons. The 5%
on-chip variation derates of sign-off are left out, since the array applies
its own to the whole chip. Each file is read into a fresh timer session
with the netlist and the SPEF by ``make handoff``, which fails on any
warning or unmatched object.

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
It is named for those rules.

The models carry no path inside the tile, so the tile's own hold margin is
all that covers those paths at the top. Its worst hold slack at FF is +5.5
ps in release 1.1 and +5.6 ps in G115 (Speed grades), with the clock port
driven as the sign-off constraints drive it. A top that times the tile flat,
with the tile's netlist and SPEF and its own driver on ``clk``, can read the
tile's internal hold a few picoseconds worse than the tile's sign-off does,
so a margin of this size is not a guarantee there. This note gives no flat
figure, since no top has been timed with the tile; the array should run its
hold check flat at FF once, with the tile's netlist and SPEF, before sign-off.

The release set-up script takes the ASAP7 platform of ``$FLOW_HOME`` and
writes the run-time views to ``build/kit``, or to the folder given as its
argument:

* technology LEF, and the cell LEF, GDS and Verilog models of the L and SL
  flavours (the models are the R flavour's, renamed),
* cell Liberty of the SS, TT and FF corners,
* every memory shape of the release with its LEF, Liberty and model,
* the extraction rules, RC settings, routing tracks and KLayout layer files.

It removes the withdrawn ``fakeram7_256x256`` from the LEF, Liberty, Verilog
and the list of shapes, and stops with an error if any file of the views
still names it. It leaves the other 13 shapes of the release in the views,
but only ``fakeram_256x64`` goes onto the LEF and Liberty lists that the
flow reads. Its single typical Liberty is listed for all three corners. The
R flavour is not carried over, and no memory shape has GDS.

The kit's simulation model of ``fakeram_256x64``, which the script also
copies, ORs each write into the old word. A simulation of the netlist must
use the project's model, ``tests/models/fakeram_256x64.sv``, instead.

Speed grades
------------

Both grades have the same function, registers, ports, pins, outline, macro
placement, power grid and scan chain clocks, and the same port budgets in
absolute time. G115 is a separate implementation from synthesis, and a
result-buffer change keeps ``res_ready`` off the 256-bit registers, with no
change in what the ports show in any cycle. The grades differ in these
figures, taken from the hand-off views of each grade (timing models in ps,
worst bit of each bus):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - G115
   * - ``core_clk`` period in ``func``, and the bounds on the crossing
     - 952 ps
     - 869 ps
   * - ``clk`` insertion, mean at SS, TT and FF
     - 273.9, 215.8, 185.4 ps
     - 290.1, 229.2, 196.9 ps
   * - ``clk`` budget reference at SS, TT and FF
     - 285.9, 224.2, 191.5 ps
     - 305.2, 239.5, 204.3 ps
   * - ``res_data`` clock to output, late at SS
     - 634.3
     - 602.8
   * - ``res_data`` clock to output, early at FF
     - 268.0
     - 272.4
   * - ``bnd_ready`` clock to output, late at SS
     - 428.6
     - 516.4
   * - ``hrdata`` clock to output, late at SS
     - 285.8
     - 302.8
   * - setup of ``smp_data``, ``bnd_data`` and ``hwdata`` at SS
     - 11.2, 31.5, 47.1
     - -30.1, 5.5, 73.9
   * - hold of ``smp_data``, ``bnd_data`` and ``hwdata`` at FF
     - 135.7, 141.1, 19.7
     - 155.7, 152.9, 9.5
   * - standard-cell power at TT, full load and idle
     - 42.7 and 4.72 mW (11.0%)
     - 48.1 and 5.48 mW (11.4%)
   * - static IR drop, worst rail (macro power for IR)
     - 0.93% (2.5 mW a macro)
     - 0.98% (2.74 mW a macro)
   * - minimum ``rst_n`` length
     - 16 core cycles, 15.2 ns
     - 16 core cycles, 13.9 ns
   * - cells after synthesis, SLVT share of the routed instances
     - 77,139, 11.9%
     - 80,004, 15.7%

A negative setup figure means that the port may change after the clock edge
at the port, by up to that much. The chain lengths of G115 differ (Scan).
Views of the two grades carry the same file and cell names, so a timer
session reads the views of one grade only.

Pins
----

Positions are measured along each edge from the tile's south-west corner,
as y on the west and east edges and x on the north edge, for the tile placed
without rotation or mirroring. The south edge has no pins. Bits of one bus on
one edge form a row where they are consecutive and evenly spaced, and the
layer column tells which bits of the row use which layer.

.. include:: pins.rst

Every signal pin is a stub of minimum width on its edge, centred on a
routing track of the kit (M4 and M5 every 0.048 um from 0.012 um, M6 and M7
every 0.064 um from 0.016 um). With the same tracks in the array, the tile's
origin must lie on a multiple of 0.192 um for the pins to stay on them.

``flow/check_pin_access.py`` checks the abstract. A signal pin passes when
one of its shapes touches its own edge (west for ``smp_*``, east for
``res_*``, north for the rest), lies on a layer of that edge (M4 or M6 on the
west and east, M5 or M7 on the north) whose direction crosses the edge,
holds a square of the layer's minimum width at the boundary, and has no
obstruction of its layer outside the boundary in front of it. Pins of one
layer on one edge must also be at least one pitch apart. The obstruction
over the pin shapes themselves is allowed, because a router enters the pin
from outside the boundary. A pin that stops short of the boundary is buried
and cannot be reached. The supply pins must be on M9, and no layer above M9
may be obstructed.

Routing and power over the tile
-------------------------------

The abstract obstructs M1 to M9 over the whole tile, so the array routes no
wire across it on those layers. Signals reach the tile only at its pins on
the west, north and east edges, from outside the boundary. Channels between
tiles must carry every wire that passes a tile.

M8 and M9 carry the tile's power, and its supply pins are the ``VDD`` and
``VSS`` straps on M9 listed above. The array connects its bumps on the Pad
layer through V9 straight down onto these straps. Nothing above M9 is
obstructed, so the power grid can place those vias, but a signal router
will not reach the straps through the M9 obstruction. The connection is
therefore made by the power grid, not routed.

GDS merge
---------

The tile's GDS holds the layout of every standard cell it uses and of its
own via cells. The only cell without layout is ``fakeram_256x64``, which is
referenced 32 times as an empty structure, because the kit has no layout for
the macro. The top-level merge must supply it from the memory release.

``flow/check_gds_cells.py`` lists every cell that the tile's GDS references
and fails on a cell that is neither a kit standard cell, nor a via cell of
the routed DEF or the technology LEF, nor the expected macro. It also fails
on an empty or undefined cell other than the macro, and on a standard cell
whose layout differs from the kit's. On the hand-off GDS it finds 209
cells: 186 standard cells of the L and SL flavours, equal to the kit's, 22
via cells and ``fakeram_256x64``.

Timing budgets
--------------

The tile is closed with these budgets outside it in the functional mode,
counted from the mean clock arrival at its port registers. The minimum
delays are 0, so an input may change at that arrival. Every port is driven
by ``BUFx2_ASAP7_75t_L`` and loads 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``smp_*``, ``res_*``
     - ``core_clk``
     - 430 ps
   * - ``bnd_*``
     - ``core_clk``
     - 380 ps
   * - ``h*`` (``hresetn`` included)
     - ``fab_clk``
     - 1.25 ns
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 430 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fab_clk``
     - 430 ps

``core_clk`` (port ``clk``) has a period of 952 ps in release 1.1 and 869 ps
in G115, and ``fab_clk`` (port ``hclk``) 2.5 ns in the functional mode of
both. The two are asynchronous. In the
shift mode both run at 10 ns, and every port has 4 ns of the period against
its own clock.

The insertion delay from each clock port to the registers behind it is
given below for each corner. The array must balance its own clock tree
against it.

.. list-table:: Clock insertion delay (ps), from an ideal edge at the clock port
   :header-rows: 1

   * - Clock
     - Corner
     - Grade
     - Earliest
     - Mean
     - Latest
     - Budget reference
   * - ``clk``
     - SS
     - 1.1
     - 256.1
     - 273.9
     - 292.8
     - 285.9
   * - ``clk``
     - SS
     - G115
     - 272.6
     - 290.1
     - 311.4
     - 305.2
   * - ``clk``
     - TT
     - 1.1
     - 201.7
     - 215.8
     - 229.5
     - 224.2
   * - ``clk``
     - TT
     - G115
     - 215.3
     - 229.2
     - 245.1
     - 239.5
   * - ``clk``
     - FF
     - 1.1
     - 171.9
     - 185.4
     - 199.2
     - 191.5
   * - ``clk``
     - FF
     - G115
     - 184.2
     - 196.9
     - 210.8
     - 204.3
   * - ``hclk``
     - SS
     - 1.1
     - 43.6
     - 45.3
     - 47.1
     - 70.7
   * - ``hclk``
     - SS
     - G115
     - 40.9
     - 42.6
     - 44.5
     - 62.9
   * - ``hclk``
     - TT
     - 1.1
     - 35.2
     - 36.5
     - 38.1
     - 52.9
   * - ``hclk``
     - TT
     - G115
     - 32.9
     - 34.2
     - 35.8
     - 47.6
   * - ``hclk``
     - FF
     - 1.1
     - 31.0
     - 32.2
     - 33.6
     - 43.5
   * - ``hclk``
     - FF
     - G115
     - 28.8
     - 30.0
     - 31.5
     - 39.3

The earliest is the earliest early arrival and the latest the latest late
arrival over every register and macro clock pin (18,124 sinks of ``clk`` in
1.1 and 18,396 in G115, 32 of them macros, and 82 of ``hclk``), with the
hand-off parasitics and no derate. The budget reference is the mean arrival
from which the stand-alone constraints count the port budgets. It includes
the ``BUFx2_ASAP7_75t_L`` driving cell on the clock port, so it is later than
the mean by about that cell's delay. The figures are from the hand-off views
of each grade (``clock_insertion.txt``), built by ``make release``.

Resets
------

Both resets are synchronous and active low, and each is timed as an input
of its own clock, so the array drives each one from a synchronizer in that
clock's domain. They may overlap in any order. The interface note
(*Gilthead-VDSP tile interface*, Resets) gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it
   * - ``rst_n``
     - 16 cycles of ``clk``
     - resets the core domain: pipeline, stream and bundle buffers, address
       generators, scalar and mode registers, counters. Accumulators,
       operand registers, register-file rows and bank contents keep their
       values. ``smp_ready``, ``bnd_ready`` and ``res_valid`` are low from
       the edge that first samples ``rst_n`` low until the second edge that
       samples it high, and AHB accesses to core-domain registers get ERROR.
   * - ``hresetn``
     - 8 cycles of ``hclk``
     - resets the AHB slave and the fabric half of the crossing, and leaves
       the configuration unchanged. ``hreadyout`` stays high and transfers
       are ignored, so the master must drive IDLE. A core-domain write that
       was waiting when ``hresetn`` fell may or may not take effect, and it
       gets no response.

Scan
----

The tile has 16 scan chains, stitched by placement. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``. Each scan flop drives the next one from
its inverted output, so ``scan_out[c]`` shows ``scan_in[c]`` delayed by the
chain's length and inverted when that length is odd. The order of the flops
in each chain is in the netlist, from ``scan_in[c]`` along the SI pins.

The table gives the chains of the release 1.1 layout, which is the release
1.0 layout with the 37 flops of ECO 1 added. The ECO put each new flop into
the core-clock chain of its nearest scan flop, right after it, and never
into chain 15. Chains 5, 9 and 10 changed their inversion. The chains of
G115 were stitched anew by placement over its 18,446 flops, so their
lengths and inversions are its own.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in 1.0
     - Flops in 1.1
     - ``scan_out`` against ``scan_in`` in 1.1
     - Flops in G115
     - ``scan_out`` against ``scan_in`` in G115
   * - 0
     - ``clk``
     - 1,203
     - 1,203
     - inverted
     - 1,224
     - not inverted
   * - 1
     - ``clk``
     - 1,204
     - 1,212
     - not inverted
     - 1,224
     - not inverted
   * - 2
     - ``clk``
     - 1,204
     - 1,204
     - not inverted
     - 1,224
     - not inverted
   * - 3
     - ``clk``
     - 1,203
     - 1,203
     - inverted
     - 1,225
     - inverted
   * - 4
     - ``clk``
     - 1,204
     - 1,204
     - not inverted
     - 1,224
     - not inverted
   * - 5
     - ``clk``
     - 1,204
     - 1,205
     - inverted
     - 1,224
     - not inverted
   * - 6
     - ``clk``
     - 1,203
     - 1,205
     - inverted
     - 1,224
     - not inverted
   * - 7
     - ``clk``
     - 1,204
     - 1,206
     - not inverted
     - 1,225
     - inverted
   * - 8
     - ``clk``
     - 1,204
     - 1,216
     - not inverted
     - 1,224
     - not inverted
   * - 9
     - ``clk``
     - 1,203
     - 1,206
     - not inverted
     - 1,224
     - not inverted
   * - 10
     - ``clk``
     - 1,204
     - 1,209
     - inverted
     - 1,224
     - not inverted
   * - 11
     - ``clk``
     - 1,204
     - 1,206
     - not inverted
     - 1,225
     - inverted
   * - 12
     - ``clk``
     - 1,203
     - 1,203
     - inverted
     - 1,224
     - not inverted
   * - 13
     - ``clk``
     - 1,204
     - 1,206
     - not inverted
     - 1,224
     - not inverted
   * - 14
     - ``clk``
     - 1,204
     - 1,204
     - not inverted
     - 1,225
     - inverted
   * - 15
     - ``hclk``
     - 82
     - 82
     - not inverted
     - 82
     - not inverted

``scan_en`` is used in this order:

#. In functional operation ``scan_en`` is held low.
#. To load a pattern, ``scan_en`` is raised, which also opens every clock
   gate. Both clocks then shift at 100 MHz, 1,216 edges for a full load.
#. For the capture, ``scan_en`` is lowered and the capture edges are
   applied with the clock gates following their enables.
#. ``scan_en`` is raised again to unload the result while the next pattern
   is loaded.

Both sets of constraints fix ``scan_en`` by case analysis, so its own path
to the scan flops and clock gates is not timed in either mode. The test
program should therefore change it only while both clocks are stopped. The
scan-shift simulation (``tests/scan``) passes on the routed netlists of 1.0, 1.1
and G115 with the chain lengths above.

Power and IR drop
-----------------

Power is taken at TT from the sign-off command's power check on two windows
of the testbench's sustained workload, which streams 64 back-to-back 8x8
complex matrix-vector products and then idles with the core clock running.
Full load is from the first to the last result, and idle is the window after
it with no bundle issued and both streams idle (326 to 805 ns and 934 to
1409 ns of the run at 952 ps, 312 to 751 ns and 868 to 1302 ns at 869 ps).
The figures are from ``make eco1-checks`` and ``make g115-checks`` in the
release run of release 1.2 (*Release 1.2*), on the hand-off layouts.

.. list-table::
   :header-rows: 1

   * - Grade
     - Window
     - Total (mW)
     - Standard cells (mW)
     - Macros (mW)
   * - Release 1.1
     - full load
     - 140.0 (estimate)
     - 42.74
     - 97.3 (estimate)
   * - Release 1.1
     - idle
     - 88.8 (estimate)
     - 4.72
     - 84.1 (estimate)
   * - G115
     - full load
     - 154.2 (estimate)
     - 48.14
     - 106.1 (estimate)
   * - G115
     - idle
     - 97.3 (estimate)
     - 5.48
     - 91.8 (estimate)

Standard-cell power at idle is 11.0% of that at full load in release 1.1
(4.718 over 42.740 mW) and 11.4% in G115
(5.475 over 48.137 mW), against a limit of 15%.

The static IR drop was analysed by the whole sign-off runs of the release
run on the full-load power, at 0.7 V, with 2.5 mW a macro in release 1.1 and
2.74 mW in G115, the same power scaled to 1.15 GHz. The array's bumps were
assumed at one per rail every 50 um in each direction, with 16 um pads,
``VSS`` offset from ``VDD`` by half a pitch in both directions. Measured from
the tile's south-west corner, the ``VDD`` bumps sit at (25 + 50i, 25 + 50j)
um and the ``VSS`` bumps at (50 + 50i, 50 + 50j) um, 24 and 20 of them on the
tile. Each bump feeds the M9 straps of its net under its pad, at points 4 um
apart along each strap (``flow/power_sources.tcl`` writes them into the
sign-off configuration).

.. list-table::
   :header-rows: 1

   * - Grade
     - Rail
     - Worst static drop
   * - Release 1.1
     - ``VDD``
     - 6.21 mV, 0.89% (estimate)
   * - Release 1.1
     - ``VSS``
     - 6.48 mV, 0.93% (estimate)
   * - G115
     - ``VDD``
     - 6.59 mV, 0.94% (estimate)
   * - G115
     - ``VSS``
     - 6.88 mV, 0.98% (estimate)

A tile that sits differently on the array's bump grid needs the analysis
again with its own source points. The drops of the tile and the array add,
so the array's own drop down to the bump pads must stay within 3% less the
tile's figure, 2.02% for a position that may take G115.

Every figure marked as an estimate rests on the macro's typical-only view.
The macros' power comes from that view and from the 2.5 mW that the plan
counts for each macro at 1.05 GHz (*Gilthead-VDSP tile plan*, Power), so it barely falls
at idle although the chip enables are low then. The SRAM paths inside the tile are timed on
the same view with a 10% derate, so their slack is an estimate too.

Release 1.4
-----------

Release 1.4 is the layout that the array takes, ``vdsp_tile_g115r``: ECO 2's
function and ECO 3's change in the RTL, laid out from synthesis at 869 ps by
the base's flow, in the outline and with the pins, grid, spare clusters and
constraints of release 1.3. ``make g115r-handoff`` writes every view of ECO
2's hand-off from it into ``build/handoff_g115r`` under the same names, with
the base's constraints, compares the abstract's pins with release 1.2's shape
by shape, and adds the layout's spare map (``g115r/spare_map.csv``, written by
``make g115r-spare-map``).

* A core reset keeps the register-file rows, as the interface note's Resets
  section and the Resets table above say. Releases 1.0 to 1.3 write load
  path 0's word into every row in each reset cycle, so software on them
  loads the rows again after a core reset; on release 1.4 it need not.
* Every mask is new, so the array takes the GDS, netlist, timing models,
  parasitics and clock insertion delays of release 1.4 together. The
  floorplan, grid, pins and budgets do not change.
* The spare map has the base's 93 clusters in the same places, every spare
  free: SAT bit 8 is synthesized, so no spare is used. Its nets differ from
  the base's map, since the spare flops sit in this layout's chains. A later
  metal-only change on release 1.4 follows The next metal-only ECO below on
  ``build/g115r/tree/build/g115s/flow/8_eco``. The metal-only attempt of ECO 3
  (*Release 1.4 layout G115R*) showed the limit of that stage: a pin moved
  off a net whose own wires cross the cell is shut in by them and by its
  neighbours while every other net is held, and taking those wires left
  faults up to M6.

Against ECO 2's hand-off (``g115p/compare_handoff.py --reference
build/handoff_eco2 --respin build/handoff_g115r``, on the views of ``make
eco2-handoff`` and ``make g115r-handoff``), the fabric clock and the pins are
unchanged and the core clock arrives earlier. The array's own tree and its hold checks on
``res_data`` must be balanced against release 1.4's figures, not ECO 2's:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ECO 2
     - Release 1.4
     - Change
   * - ``core_clk`` insertion at SS, min, mean and max
     - 260.3, 284.6, 325.6
     - 239.6, 259.0, 287.9
     - -20.7, -25.6, -37.7
   * - ``core_clk`` insertion at TT, min, mean and max
     - 206.1, 225.0, 253.2
     - 188.4, 204.0, 224.3
     - -17.7, -21.0, -28.9
   * - ``core_clk`` insertion at FF, min, mean and max
     - 177.6, 194.0, 215.1
     - 159.2, 175.2, 194.1
     - -18.4, -18.8, -21.0
   * - Budgets' reference at SS, TT and FF
     - 296.6, 233.3, 200.1
     - 271.1, 212.4, 181.4
     - -25.5, -20.9, -18.7
   * - ``fab_clk`` insertion, mean at SS, TT and FF
     - 44.2, 35.6, 31.3
     - 44.0, 35.6, 31.3
     - within 0.2
   * - ``res_data`` clock to output, SS latest and FF earliest
     - 618.2, 262.0
     - 594.3, 244.9
     - -23.9, -17.1

The earliest ``res_data`` output at FF comes 17.1 ps sooner, which a
receiver's hold check at the top sees directly; the latest at SS is 23.9 ps
sooner, which gives the receiver's setup that much more.

Release 1.3
-----------

Release 1.3 has two layouts at 869 ps, in the outline and with the pins of
release 1.2. The spare-cell base ``vdsp_tile_g115s`` is the G115 function
with spare-cell clusters in its base layers, and ECO 2 ``vdsp_tile_eco2`` adds
SAT bit 8 to it in metal alone. Release 1.4 replaces ECO 2 for the array. The base's hand-off
has no timing views, since it is the base layers' record, not a block to
place.

Both hand-offs are written with the base's constraints, which differ from
G115's only in the shift mode (Scan enable in the shift models). Each run
compares the pins of its abstract with those of release 1.2
(``build/handoff_g115/vdsp_tile.lef``, from ``make g115-handoff``) shape by
shape, so a top that placed release 1.2 takes either layout without a
change.

.. list-table::
   :header-rows: 1

   * - Target
     - Layout
     - Folder
     - Views
   * - ``make eco2-handoff``
     - ECO 2, ``build/eco2/layout/8_eco2``
     - ``build/handoff_eco2``
     - every file of the release 1.2 hand-off, under the same names
   * - ``make g115s-handoff``
     - base, ``build/g115s/flow/8_eco``
     - ``build/handoff_g115s``
     - ``vdsp_tile.gds``, ``vdsp_tile.lef``, ``vdsp_tile.v`` and
       ``spare_map.csv``

The spare map lists every spare cell and tie cell of the base, one a row:
its cluster, instance, master, location and orientation, the net on each
input and the net on each output. Its first line names the DEF that it was
read from with that file's digest. The base holds 93 clusters, each of 16
spare cells and a tie cell, and every gate output is open. In
``vdsp_tile.v`` those outputs have no net (1,303 of them in the base), so a
timer lists them among the drivers without parasitics. ``make g115s-handoff`` writes
the map again from the layout and fails unless it equals the committed one,
apart from the path of the DEF.

Scan enable in the shift models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base and ECO 2 the shift mode no longer holds ``scan_en``. It is
timed as an input with the shift budget of 4 ns of the 10 ns period against
both shift clocks, because it drives pins on both. Its loads on ``clk`` are
the SE pins of chains 0 to 14 and the test enables of the core clock gates,
and its loads on ``hclk`` are the SE pins of the 82 flops of chain 15. The
shift models ``vdsp_tile_shift_SS`` and ``vdsp_tile_shift_FF`` therefore
carry exactly these four arcs of ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Related pin
     - Timing type
     - Pins inside the tile
   * - ``scan_en``
     - ``clk``
     - ``setup_rising``
     - SE pins of chains 0 to 14, test enables of the core clock gates
   * - ``scan_en``
     - ``clk``
     - ``hold_rising``
     - SE pins of chains 0 to 14, test enables of the core clock gates
   * - ``scan_en``
     - ``hclk``
     - ``setup_rising``
     - SE pins of chain 15
   * - ``scan_en``
     - ``hclk``
     - ``hold_rising``
     - SE pins of chain 15

The array must time ``scan_en`` in shift against both clock ports, setup and
hold on each. The test program may then change ``scan_en`` between shift
edges without stopping the clocks, as long as the change meets all four
arcs. The functional models have no ``scan_en`` arc, since ``func`` still
holds ``scan_en`` at 0.

``scan_en`` is the only port with delays against both clocks in
``shift_SS.sdc`` to ``shift_FF.sdc``. Its launch against one clock also
reaches the pins of the other clock, and the crossing's bounded paths take
those launches, without a hold check. This leaves nothing untimed, because
every SE pin and test enable has its setup and hold from the launch
against its own clock. A shift model written without the crossing's
exceptions is still the same file, byte for byte. On the netlist and SPEF
in shift, these launches are the only paths between the clocks that start
at a port: the launch against ``clk`` reaches exactly the 82 SE pins of
chain 15, and the launch against ``hclk`` exactly the SE pins and test
enables that the launch against ``clk`` reaches.

The hand-off checks the arcs of every model. It fails on a ``scan_en`` arc
other than the four above, on a missing one, on any ``scan_en`` arc in a
functional model, and on any other arc that joins the two clocks or runs
from port to port. Its read check fails on any other port path between the
clocks, on a ``scan_en`` path into the other clock that ends anywhere but
at a scan enable pin, and on a scan enable pin that only one of the two
launches reaches.

Spare map
~~~~~~~~~

``g115s/spare_map.csv`` is written from the base's final DEF by
``g115s/spare_map.py`` (``make g115s-spare-map``), and the release copies it to
``build/handoff_g115s``. Its first line names the DEF and its digest. The
base holds 93 identical clusters of 16 LVT spare cells and a TIELO: NAND2 x2,
NOR2 x2, AND2, OR2, AOI22, OAI22, AO21, OA21, INV x2, BUFx4, HB1xp67 and
SDFHx1 x2. Each cluster's gate inputs and flop D pins are on its own tie net
(``spare_cNNN_tie_lo``) and the gate outputs are open. The spare flops are
clocked by ungated core-clock leaves, take ``scan_en`` and sit in chains 0 to
14, so a flop that an ECO uses has only its D rewired and its chain stays as
it is. A spare flop has no reset: an ECO builds the synchronous reset from
spare gates, as ECO 2 does. No row point of the base lies more than 25 um
(x plus y) from a cluster. ECO 2 uses 21 of the spares, listed in its run
record, so a later ECO on ECO 2 takes its spares from the map less those.

The next metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~

A later change on this base follows ECO 2's stage, which runs from committed
files on the base's routed database:

#. Write the change in the RTL as a patch on ECO 2's sources, synthesize it as
   the reference (``make eco2-synth`` is the pattern) and prove the synthesis
   equal to the RTL. A register written behind a root clock gate is written on
   the ungated clock with its hold in its next state, and an assertion checks
   that it changes only while the gate is open (design review M1-2).
#. Write the netlist change in spare masters and list each new cell's role, as
   ``eco/eco2/netlist_change.tcl`` does; it takes spares by the timing of their
   paths and puts a spare buffer on long taps.
#. Route with every other net held (``eco/eco2/route.tcl`` and
   ``eco/eco2/splice.py``): new nets on M2 to M4, each tapped net as a branch
   from one of its pins, and its own wiring kept.
#. Check the layout against the base (``eco/eco2/compare_layout.py``), fold
   the cloned entry gates and prove the netlist equal to the RTL, and run the
   whole sign-off with ``[frozen]`` from the base, V4 to V8 and M5 to M9 held.

Only the masks of M1 to M4 and V1 to V3 change. If a net cannot be routed
within M4, the limit rises by one layer pair, and the record says which net
and why.

ECO 2's register change
~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 adds bit 8 of SAT (offset 0x0A8), ``again``: set by a readout that clips
an element whose SAT bit is already 1, cleared by writing 1 to bit 8, with a
set winning over a clear in one cycle, reset by ``rst_n`` and not by
``hresetn`` (interface note, *Saturation status*). Bits 31:9 read 0. The base
reads bit 8 as 0, as releases 1.1 and 1.2 do. Software that computes its
rescale from SAT reads bit 8 to learn that a block clipped again before the
first clip was cleared.

What differs from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (G115)
     - Base and ECO 2
   * - Function
     - release 1.1's
     - base: the same; ECO 2: SAT bit 8
   * - Outline, pins, macros, grid, chains
     - 277.128 x 213.840 um, 798 pins
     - the same; pins equal shape for shape
   * - Spare cells
     - none
     - 93 clusters, 1,488 spare cells
   * - ``scan_en`` in ``shift``
     - held at 1, untimed
     - timed against both clocks, four arcs in the shift models
   * - Sample entry gates
     - one an entry, at the tree's root
     - cloned for every 32 registers, at the leaves
   * - Hand-off
     - every view
     - ECO 2: every view; base: GDS, LEF, netlist and spare map

Changes to these notes
~~~~~~~~~~~~~~~~~~~~~~

The sentences below hold for releases 1.1 and 1.2 but not for the base and
ECO 2. Each is kept for those releases and gets the wording on the right
for release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Section
     - Releases 1.1 and 1.2
     - Release 1.3
   * - Hand-off views
     - They cannot be, because no model arc joins the two clocks: every
       setup, hold and clock-to-output arc of the five models has a related
       pin of the same clock as its own pin, and the models have no arc from
       port to port.
     - They cannot be, because no model arc joins the two clocks: every arc
       of the five models has a related pin of the same clock as its own
       pin, except the four ``scan_en`` arcs of the shift models, whose pin
       is timed against both clocks and each arc against one of them. The
       models have no arc from port to port.
   * - Hand-off views
     - On the netlist and SPEF the timer finds no path between the clocks
       that starts or ends at a port.
     - On the netlist and SPEF the timer finds no path between the clocks
       that starts or ends at a port in ``func``. In ``shift`` the only
       such paths are the launches of ``scan_en`` into the scan enable pins
       of the other clock.
   * - Hand-off views
     - ``make handoff`` fails on an arc between the clocks
       (``flow/handoff_arcs.py``).
     - ``make eco2-handoff`` fails on an arc between the clocks other than
       the four ``scan_en`` arcs, and on a missing one
       (``g115s/handoff_arcs.py``).
   * - Hand-off views
     - The held ``scan_en`` removes that port's arcs from the shift models,
       which would otherwise join the two clocks.
     - ``scan_en`` has a setup and a hold arc against each clock port in the
       shift models, and none in the functional models.
   * - Hand-off views
     - The shift models keep the setup and hold arcs of the functional
       inputs, because the model writer still times the scan flops' data
       pins with the scan enable held.
     - The shift models keep the setup and hold arcs of the functional
       inputs, because with ``scan_en`` free the model writer times both the
       data and the scan input of every scan flop.
   * - Hand-off views
     - For that comparison the scan enable is held at the scan flops alone,
       because the open timer passes only the falling clock edge through a
       clock gate whose test enable is held at 1 (and the rest of that
       paragraph).
     - The netlist is compared with ``scan_en`` free, as the shift
       constraints leave it, so no pin is held and every clock gate passes
       both edges. A flat shift-mode run of the netlist needs no change to
       the constraints.
   * - Hand-off views
     - The files carry the clocks, the case analysis of their mode, ...
     - The files carry the clocks, the case analysis of the functional mode
       (``scan_en`` at 0), ...
   * - Timing budgets
     - In the shift mode both run at 10 ns, and every port has 4 ns of the
       period against its own clock.
     - In the shift mode both run at 10 ns, and every port has 4 ns of the
       period against its own clock. ``scan_en`` has 4 ns against each of
       the two clocks.
   * - Scan
     - Both sets of constraints fix ``scan_en`` by case analysis, so its own
       path to the scan flops and clock gates is not timed in either mode.
       The test program should therefore change it only while both clocks
       are stopped.
     - The functional constraints hold ``scan_en`` at 0. The shift
       constraints time it with 4 ns of the 10 ns period against both
       clocks, so its setup and hold at every SE pin and clock-gate test
       enable are checked by the sign-off at SS and FF. The test program
       may change it while the clocks run, as long as the change meets the
       four arcs of the shift models (Scan enable in the shift models).

Run on the base's layout in place of ECO 2's (``make eco2-handoff`` with
``ECO2_HANDOFF_LAYOUT`` set to the base's ``8_eco``, DEF sha256
``fec340dda4f10e83``), the shift models give the setup and hold of
``scan_in`` and the clock to output of ``scan_out`` within 1.0 ps of the
netlist with the SPEF at SS and FF, as in release 1.2. The comparison of the
shift models with the functional models (0.07 ps, 45 ps and 0.24 ps in the
Hand-off views section) was not repeated for release 1.3.

The power-recovered respin (not released)
-----------------------------------------

``vdsp_tile_g115p`` is ECO 2's function synthesized from RTL, in release
1.3's outline and with its pins, grid and spare clusters, so a top that
placed ECO 2 could take it with no change to its floorplan, grid or
constraints. It is not released and not signed off: its standard-cell power
at full load misses the locked goal, two of its hand-off figures lie more
than 10 ps from ECO 2's (below), and its RTL keeps the register-file rows'
fault that release 1.4 mends. Its views are written by ``make
g115p-handoff`` into ``build/handoff_g115p`` under the names of ECO 2's,
with the base's spare map.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO 2 (release 1.3)
     - Respin
   * - Function, ports, register map
     - SAT bit 8 on the base
     - the same, from RTL
   * - Abstract
     - 798 pins, 876 shapes
     - equal shape for shape
   * - Standard-cell power at full load and at idle
     - 46.80 mW, 6.25 mW
     - 44.34 mW, 4.34 mW
   * - ``clk`` insertion at SS, TT and FF (earliest, mean, latest)
     - 260.3, 284.6, 325.6; 206.1, 225.0, 253.2; 177.6, 194.0, 215.1 ps
     - 253.1, 291.9, 321.7; 204.9, 233.0, 260.6; 177.7, 202.4, 229.3 ps
   * - budgets' reference arrival at SS, TT and FF
     - 296.6, 233.3, 200.1 ps
     - 303.9, 241.4, 208.5 ps
   * - ``res_data`` clock to output, latest at SS, earliest at FF
     - 618.2, 262.0 ps
     - 612.4, 277.1 ps
   * - Spare flops
     - clocked by ungated core-clock leaves
     - clocked by the control root gate (``u_clock_control.u_control_gate``)

The latest arrival at FF (+14.2 ps) and the earliest ``res_data`` clock to
output at FF (+15.0 ps) are the two figures outside 10 ps. A top balanced
for ECO 2 sees the respin's registers 7 to 8 ps later on the mean at every
corner.

Spare flops and a metal-only change on the respin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The respin's spare flops take the control root gate's clock, which is open
whenever the control registers (configuration, scalar, register file
control, issue) are clocked, in reset and in shift, and closed at idle. A
change on the respin follows ECO 2's guide (The next metal-only ECO), with
two differences. A spare flop used for a register of the control domain
needs only its D rewired, as there. A register that must run on the ungated
core clock cannot take a spare flop as it stands; it is built from a spare
flop whose clock pin is moved to an ungated leaf net in the same metal
change, and the change's record names that net and its timing. No gate
enable is tied to 1 in any such change, since the timer then passes no
clock edge through the gate. ``g115p/spare_map.csv`` lists the respin's
spare cells, written from its final layout.
