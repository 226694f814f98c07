Gilthead-VDSP tile release notes
================================

Release 1.4
-----------

Release 1.4 is the array's tile with the register-file rows kept across a
core reset. ``vdsp_tile_g115r`` carries ECO 2's function (SAT bit 8) and ECO
3's change, both in the RTL, laid out again from synthesis at 869 ps with the
spare-cell base's flow, outline, pins, grid and spare clusters. It replaces
ECO 2 for the array. Its implementation is recorded in *Release 1.4 layout
G115R*, and the release run in *Release 1.4 run (release14a)*: one
uninterrupted ``make release`` on a clean clone of ``eedf0e1``, exit 0, which
rebuilt the layout byte for byte, signed it off with ``--release`` and passed
every project check and hand-off step.

Changes from release 1.3:

* A core reset no longer writes the register-file rows. Up to release 1.3
  every row took load path 0's crossbar word in each reset cycle, against
  *Gilthead-VDSP tile interface*, Resets, which keeps them. Accumulators,
  operand registers and bank contents were kept before and are kept now.
  Releases 1.0, 1.1, 1.2 and 1.3 (``vdsp_tile``, ``vdsp_tile_eco1``,
  ``vdsp_tile_g115``, ``vdsp_tile_g115s`` and ``vdsp_tile_eco2``) keep the
  fault: software on them must load every row again after a core reset.
* SAT bit 8 is part of the synthesized RTL, no longer a metal change, so the
  layout has no used spare cell; its 93 clusters and 1,488 spare cells are
  all free for a later metal-only change.
* Every mask is new. The outline, the pins (the abstract equals release
  1.2's, shape for shape), the grid and the budgets are release 1.3's, so a
  top that placed ECO 2 takes release 1.4 without a change to its floorplan,
  grid or constraints. The timing views, clock insertion delays and
  parasitics are this layout's own.
* The ECO stage has one more round: slew is repaired on the routed wires
  after the hold padding, which in the first layout had left a hold buffer
  on a long wire past the slow corner's limit.

Release 1.4's figures, from its whole sign-off run g115r-whole2 (SIGNOFF PASS,
28 passed) and its project checks: setup +13.8 ps at SS, hold +5.1 ps at FF,
skew 37.0 and 27.7 ps, SLVT 8.9%, IR drop 0.99%, standard-cell power 45.79
mW at full load and 6.06 mW at idle (13.2%), ``res_data`` clock to output at
SS 618.4 ps, ``smp_valid`` into the entry gates +90.1 ps, coverage 100% and
98.0%, every mutant caught, 0 router and DRC violations.

Weak points of release 1.4 beyond those of release 1.3:

* Setup at SS is +13.8 ps, against +24.5 ps on ECO 2's layout.
* The core clock arrives 19 to 26 ps earlier than on ECO 2's layout (means at
  SS, TT and FF), so a top balanced to ECO 2 must be balanced again
  (*Gilthead-VDSP tile integration notes*, Release 1.4).

Release 1.3
-----------

Release 1.3 brings the tape-out base of the array's tile and its first
metal-only change, beside the unchanged releases 1.0, 1.1 and 1.2. The
spare-cell base ``vdsp_tile_g115s`` is the G115 grade (869 ps) implemented
again with spare-cell clusters in its base layers. ECO 2 ``vdsp_tile_eco2``
adds SAT bit 8 (``again``) to it with spare cells and metal and via layers up
to M4 only, so every cell, fill cell and tap keeps its place and every mask
from V4 up is the base's. Release 1.4 replaces ECO 2 for the array. The implementation is
recorded in *Spare-cell base G115S* and *ECO 2: SAT.again, metal only*, and
the release runs in *Release 1.3 runs (release13a to release13e)*.
The release run, release13e, is one uninterrupted ``make release`` on a
clean clone of ``2f660bb``: it rebuilt the five layouts byte for byte, signed
off all five configurations with ``--release``, and passed every project
check and hand-off step, with exit 0.

Changes from release 1.2:

* 93 identical clusters of 16 LVT spare cells and a tie cell lie on a grid
  over every standard-cell area, so that no row point is more than 25 um
  from one; 1,488 spare cells, 1.27% of the base's instances. The spare
  map is part of the hand-off (*Gilthead-VDSP tile integration notes*,
  Release 1.3).
* ``scan_en`` is timed in the shift mode against both clocks, and the shift
  models carry its four setup and hold arcs. This closes the weak point that
  ``scan_en`` was untimed, for the base and ECO 2.
* The sample buffer's entry clock gates are cloned for every 32 registers
  and clocked at the tree's leaves, with the entries held beside their pins,
  so the ``smp_valid`` path no longer rests on one placement.
* ECO 2: SAT bit 8 is set by a readout that clips an element whose bit is
  already set, and is cleared by writing 1 (*Gilthead-VDSP tile interface*,
  Saturation status). The base reads it as 0. ECO 2's bench adds the cases
  of bit 8 to the ``saturation`` run and takes its expected SAT values from
  its model.
* ECO 2's masks: M1 to M4 and V1 to V3 change; V4 to V8 and M5 to M9 are the
  base's. Both abstracts' pins equal release 1.2's, shape for shape.

Weak points of release 1.3 beyond those of release 1.2:

* The equivalence checker relates no registers behind a cloned clock gate, so
  the project's proofs fold the clones first. The folding is allowed only for
  a clone with its original's master, clock and test enable and with an
  enable that is the original's or proved equal to it.
* Seven variants of the base's netlist were placed; only the one released
  routed to zero violations. The sample port path kept its margin on two
  placements of the released scripts, but the router's convergence over the
  inner bank columns is close.
* Each used spare cell of ECO 2 is LVT, as the base's clusters are; the path
  timing of a later ECO rests on choosing among them, since no cell may be
  sized.

Release 1.2
-----------

Release 1.2 adds the speed grade G115 beside release 1.1. G115 carries the
function of release 1.1, the SAT register included, at a core clock of
1.15 GHz (869 ps at SS, 0.63 V, 100 C), in the same outline and with the same
pins, macro placement, power grid and scan chains, so any tile position of
the array takes either grade. Release 1.1 itself is unchanged: its layout,
views and figures are those of its own release run. The release run of 1.2
and its figures are recorded in the run record *Release 1.2*, and the
grade's implementation in *Speed grade G115*.

Changes from release 1.1, in G115 only:

* The result buffer keeps ``res_ready`` off every 256-bit register. Two word
  registers hold the next head word for a cycle without and with a
  departure, and 16 registered copies of the departure select between them
  at ``res_data``. What the result port shows in every cycle, and every cycle
  count, are those of release 1.1, which a sequential equivalence proof of
  the two buffers shows (``make g115-buffer-proof``).
* The core clock is 869 ps. Port budgets keep their absolute values (430 ps
  on both streams, 380 ps on the bundle port, 1.25 ns on AHB-Lite), and the
  two bounds on the clock crossing follow the core period.
* The minimum ``rst_n`` length stays 16 core cycles (*Gilthead-VDSP tile
  interface*, Resets).
* The layout is a new implementation from synthesis. Cell counts, scan
  chain lengths, clock insertion delays, timing models and power differ from
  release 1.1 (*Gilthead-VDSP tile integration notes*, Speed grades).
* The hand-off views of G115 are built in ``build/handoff_g115`` and carry
  the same file names as those of release 1.1. Their abstract's pins equal
  release 1.1's, shape for shape.

Weak points of G115 beyond those of release 1.1:

* The grade's worst setup path runs from ``smp_valid`` into the sample
  buffer's entry clock gates, which sit near the root of the tree. A second
  placement of the same netlist with regions one row smaller missed it by
  37.8 ps on the router's extraction, so its margin rests on this placement.
* The release 1.1 bench reads ``res_data`` only at a transfer. The grade's
  assertions and the proof cover the hold of the port, but release 1.1 has
  neither.

Weak point of both grades, added to the notes after release 1.2's run:

* The timing models hold no path inside the tile, so the tile's own worst
  hold slack at FF (+5.5 ps in release 1.1, +5.6 ps in G115) is the only
  cover of its internal hold at the top. No top has timed the tile flat; the
  integration notes ask for one flat hold check at FF (*Gilthead-VDSP tile
  integration notes*, Hand-off views).

Release 1.1
-----------

Release 1.1 adds the saturation status register SAT to release 1.0 as a
functional ECO. The equalizer software reads SAT to learn which elements of
its readouts clipped, so that it can rescale its weights before the next
block. Nothing else of the tile's behaviour changes. The release run and its
figures are recorded in the run record *Release 1.1*, and the ECO in the run
record *ECO 1*.

Changes from release 1.0:

* SAT at AHB offset 0x0A8: read, write one to clear, reset by ``rst_n``
  only. Bit e is set by a readout whose element e left the 16-bit range after
  the shift and the rounding, whether or not ``CTRL.sat_en`` clamps it. The
  interface note (*Gilthead-VDSP tile interface*, Saturation status) gives
  the slots that a clearing write covers. 0x0A8 no longer gets ERROR; 0x0AC
  still does.
* The layout is the release 1.0 layout with the change cut in: 1,740 cells
  added (37 of them flops), 101 removed, and 4,150 nets routed again. No
  cell of release 1.0 moved, and the ports, pins, outline, clock tree and the
  power straps on M8 and M9 are unchanged, as the sign-off's frozen check
  shows against the release 1.0 layout.
* The 37 new flops are scan flops in the core-clock chains. Chain lengths
  changed, and chains 5, 9 and 10 changed their inversion (*Gilthead-VDSP
  tile integration notes*, Scan).
* The hand-off adds timing models of the shift mode at SS and FF
  (``vdsp_tile_shift_SS.lib``, ``vdsp_tile_shift_FF.lib``). A timer session
  reads one model of the tile, for its mode and corner.
* The abstract's pins equal those of release 1.0, shape for shape.

The RTL, scripts and layout of release 1.0 are unchanged, and ``make`` still
builds them. The ECO's patches and scripts are in ``eco/``.

Weak points of release 1.1 beyond those below:

* A clearing write and a readout's set never meet in one cycle, because a
  write is applied only in a stall cycle. The register gives the set
  priority, but no test can reach that case, so a design in which the clear
  won would pass the bench.
* The ECO's edit step finds changed logic by random simulation and proves
  each reuse of an existing net with a solver. Only the registers of the
  units that the patch touches are proved unchanged; the sign-off's
  equivalence check and the proof against the patched RTL cover the rest.

Release 1.0
-----------

Release 1.0 hands the ``vdsp_tile`` to chip integration as a production
block. It is the 8-lane tile closed as one flat level on ASAP7 at 1.05 GHz,
with its eight banks built from 32 ``fakeram_256x64`` macros of the new
memory release, and it is signed off with the release bars of the sign-off
command. The release run and its figures are recorded in the run record
*Release 1.0*.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Built by
   * - Layout
     - ``vdsp_tile.gds``
     - ``make final`` streams the routed database, ``make handoff`` copies it
       and checks its cell references
   * - Abstract
     - ``vdsp_tile.lef``
     - ``make handoff`` from the routed database, then the pin-access check
   * - Timing models
     - ``vdsp_tile_SS.lib``, ``vdsp_tile_TT.lib``, ``vdsp_tile_FF.lib``
     - ``make handoff``, one timer session a corner, from that corner's
       functional constraints without the driving cell, then the arc check
       and the comparison with the netlist
   * - Parasitics
     - ``vdsp_tile_asap7_rcx_patterns.spef``
     - ``make handoff``, one extraction with the kit's rules, for every
       corner
   * - Netlist
     - ``vdsp_tile.v``
     - ``make handoff``, the scan-inserted routed netlist without fill, decap
       and tap cells
   * - Constraints
     - ``func_SS.sdc`` to ``shift_FF.sdc``
     - ``make handoff`` translates the sign-off constraints into plain SDC
       for each mode and corner, then reads each into a fresh timer session
   * - Clock insertion delay
     - ``clock_insertion.txt``
     - ``make handoff``
   * - Release set-up script
     - ``setup_kit.sh``
     - copied from ``flow/release/setup_kit.sh``

The integration notes (*Gilthead-VDSP tile integration notes*) explain how
each view is used, the pins, the budgets, the resets, the scan chains,
power and IR drop. The behaviour at the ports is in the interface note
(*Gilthead-VDSP tile interface*).

Weak points
~~~~~~~~~~~

* The macro has a typical-only Liberty view. Every SRAM path is timed on it
  with a 10% derate, and the macros' power is the 2.5 mW a macro that the
  plan counts. Timing that touches the macros, power and IR drop are
  therefore estimates.
* Skew is held to the spread of the clock arrivals at one corner, 24.9 ps at
  SS. The window from the earliest early to the latest late arrival, which
  adds the 5% derates of the insertion delay, is 64.6 ps at SS.
* ``scan_en`` is held by case analysis in both modes, so its own paths to
  the scan flops and clock gates are not timed. The test program must change
  it only while both clocks are stopped.
* The timing models and stand-alone constraints carry no on-chip variation
  derate, and the models are compared with the netlist in a timer other than
  the one that wrote them. Over whole buses they are up to 14 ps pessimistic
  and up to 4.2 ps optimistic on the hold of some ``smp_data`` bits.
* There is a timing model of the functional mode only (added in 1.1).
* The 4-lane build saves 12% of the cells, not the 40% first estimated.
