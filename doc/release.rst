Gilthead-VDSP tile release 1.0
==============================

Release 1.0 hands the ``vdsp_tile`` to chip integration as a production
block. It is the 8-lane tile closed as one flat level on ASAP7 at 1.05 GHz,
with its eight banks built from 32 ``fakeram_256x64`` macros of the new
memory release, and it is signed off with the release bars of the sign-off
command. The release run and its figures are recorded in the run record
*Release 1.0*.

Contents
--------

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
-----------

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
* There is a timing model of the functional mode only.
* The 4-lane build saves 12% of the cells, not the 40% first estimated.
