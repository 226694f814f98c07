Release 1.4 layout G115R
========================

Release 1.4 is the array's tile laid out again from synthesis: the G115
grade's RTL with ECO 2's patch (SAT bit 8) and ECO 3's (the register-file
rows kept across a core reset), implemented by the spare-cell base's flow.
``make g115r`` builds it in ``build/g115r``: a copy of the project takes those
patches after the grade's own and runs the grade's and the base's make rules
there, so the layout has release 1.3's outline, pins, grid, spare clusters,
settings and constraints. The one change to the flow is a slew round in the
ECO stage (``g115r/eco.patch``, below).

The fault
---------

*Gilthead-VDSP tile interface*, Resets, keeps the register-file rows across a
core reset. Up to release 1.3 each row's clock gate took ``reset ||
port0_hit || port1_hit`` as its enable, and in a core reset the row groups'
root gates are held open (``vdsp_clock_control``), so every row was clocked
in every reset cycle and loaded its write multiplexer, which with both write
ports idle selects load path 0's crossbar word. ECO 3's RTL patch
(``eco/eco3/rtl.patch``) takes ``reset`` out of that enable. Every clock
gate's enable in the RTL was read for the same fault: reset opens only the
rows' gates and those of the sample, bundle and result buffers, which the
reset empties. The accumulators' and operand registers' gates open for a load
alone, and the macros' chip enables are held low in reset.

ECO 3's bench patch adds a case to the ``resets`` run (the bench has its
twelve runs): eight distinct words into R0 to R7, every row read, ``rst_n``
low for 16 cycles, every row read again (``eco/eco3/bench_changes.rst``).
``make eco3-bench-before`` runs it on ECO 2's RTL, where it fails at 8 and at
4 lanes in both seeds:

.. code-block:: text

   FAIL  simulator  test=resets,seed=1 (exit 0): BENCH FAIL rows after a core reset of 16 cycles:
         row 0 read 0000000100000001000000010000000100000001000000010000000100000001,
         expected 0036aeb9d906b562b012dc1dd4adb1c0289cf4973193de01a221d929d9d9c055
   eco3-bench-before: PASS the bench fails ECO 2's rows after a core reset at 8 lanes
   eco3-bench-before: PASS the bench fails ECO 2's rows after a core reset at 4 lanes

On ECO 3's RTL (``make eco3-bench``) all twelve runs pass in both simulators
at 8 lanes and in the simulator at 4 lanes, and the case prints ``rows after
a core reset of 16 cycles: 8 of 8 read back unchanged``. Before the mend the
``saturation`` run fails as well, since the patched bench keeps its copy of
the rows over a core reset.

A metal-only ECO on ECO 2's layout
----------------------------------

The change was first tried as a metal-only ECO 3 on ECO 2's routed layout, in
commit ``961fbed`` (``eco/eco3_layout.mk``, removed in ``68b4af5``). The
netlist change needs no spare cell: in each row gate's enable driver one
input pin moves to another net (an AO331's A pin to its C net in five rows,
an OR3's reset input to another input, an AO331's C to a spare cluster's tie
net, and a NAND2's ``!reset`` input to its other input), with more than 76 ps
of setup left at every gate's enable on placement estimates. The layout did
not close:

* With every other net held, the router found no way into the moved A pins
  of two or three AO331 cells in each attempt. Over those pins the reset
  net's own M2 wire and three held neighbours' wires leave one M2 track at
  most.
* Taking the reset net's wiring in those cells and releasing the 109 to 164
  nets near the moved pins got them routed, but the router's check then found
  18 to 28 new violations: end-of-line spacing between the released nets and
  the new branches on M2, minimum area and dead ends where the reset net's
  trunk lost branches on M2 to M6, and one open. The removals reached V4, M5
  and M6.

A metal-only change here would not have kept the masks above M4, and its
last violations had no scripted fix, so release 1.4 is laid out again from
the RTL with the base's flow.

Stages
------

Figures are the flow's own (``build/g115r/tree/build/g115s/flow/*.rpt``), at
8 threads, against the base's from release 1.3's scripts (rebuilt at
``7c70970`` with the DEF of release13e, ``fec340dda4f10e83``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Utilization
     - Base: setup, hold
   * - ``3_place``
     - 106,656
     - -57.3
     - -2,962
     - -18.2
     - 66.5%
     - -56.7, -18.1
   * - ``4_cts``
     - 120,147
     - -6.5
     - -66
     - +8.7
     - 68.5%
     - -31.2, +9.9
   * - ``5_global_route``
     - 123,222
     - +1.8
     - 0
     - +10.0
     - 68.8%
     - +8.3, +10.0
   * - ``6_route``
     - 248,186
     - +3.9
     - 0
     - +5.8
     - 68.8%
     - +12.2, -5.5
   * - ``8_eco``
     - 248,185
     - +6.9
     - 0
     - +5.7
     - 68.8%
     - +12.2, +6.4

Synthesis gives 80,076 cells and 18,447 registers (the grade: 80,036 and
18,446; ECO 2's bit 8 is the one register more). Detailed routing ends with 0
violations.

The slew round
--------------

The first whole sign-off run of the layout (g115r-whole1, stopped after its
``rtl`` check) failed ``electrical`` on two pins at SS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 476 s
           fail slew/func/SS: 2 pins over; worst rebuffer41520/A 0.3514 ns (at most 0.32),
                rebuffer41519/Y 0.3392 ns (at most 0.32)

``rebuffer41519`` was an HB1xp67 of the hold padding that legalization had
placed 27 um from its load, after the base's ECO stage had repaired slew; the
flow's extraction read 380 ps there. ``g115r/eco.patch`` adds to the copy's
ECO stage, after its detailed route, one round on the routed wires: extract,
``repair_design`` with the stage's slew margin, legalize the changed cells
with every other cell locked, and route the touched nets again. It routed 9
nets again; the pin is at 48 ps on the flow's extraction, and the stage's
setup, hold and routing figures did not move. The layout that the rest of
this record reads is this one (DEF sha256 ``d1488326e518e6a3``).

Sign-off
--------

g115r-whole2 is the whole sign-off run of this layout with ``--record``
(``signoff run signoff/vdsp_tile_g115r.toml -j 8 --record``, 32 minutes,
14.9 GB at most), on the base's locked limits (``signoff/vdsp_tile_g115s.limits.toml``,
which ``lock`` compares with the specification's copy):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        16 of 16 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 430 s
   PASS  electrical   13 of 13 items passed, 456 s
   PASS  slack        36 of 36 items passed, 470 s
   PASS  rtl          6 of 6 items passed, 881 s
   PASS  power        4 of 4 items passed, 1383 s
   PASS  gatesim      24 of 24 items passed, 1573 s
   PASS  routing      6 of 6 items passed, 1640 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  mutants      2 of 2 items passed, 1857 s
   PASS  drc          3 of 3 items passed, 1923 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdsp_tile_g115r: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (g115r-whole2)
     - ECO 2 (eco2-whole2)
   * - Setup at SS
     - +13.8 ps, ``u_issue.i_sc_rs[0]`` to ``u_scalar.scalar[254]``
     - +24.5 ps
   * - Hold, every mode and corner
     - +5.1 ps at FF, ``u_sample_buffer.g_entry[0].word[89]`` to the SI of
       ``g_entry[3].word[97]``; +6.0 ps between functional registers
     - +0.9 ps (``scan_in[5]`` at FF)
   * - Worst setup of the classes
     - reduction +18.7, lane arithmetic +19.8, port path (``res_ready``)
       +26.8, crossbar +71.2, macro input +117.3, macro output +162.0 ps
     -
   * - Static IR drop
     - 0.99%
     - 1.00%
   * - Coverage, lines and branches
     - 100%, 97.96%
     - 100%, 98.0%
   * - Mutants, all and control
     - 100%, 100%
     - 30 of 30, 20 of 20
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Synthesized cells, registers, placed cells
     - 80,044, 18,447, 112,214
     -
   * - Cell area, utilization
     - 16,541 um2, 68.8%
     -
   * - Mean core-clock arrival at SS, TT and FF
     - 271.0, 213.0, 182.4 ps
     -
   * - Clock skew, port skew, clock slew
     - 31.8, 21.2, 41.4 ps
     -

Project checks
--------------

``make g115r-checks`` and the targets named below ran on the same layout:

.. code-block:: text

   outline check: starting utilization 63.8% (cells 13993 um2 with scan twins, macros 22472 um2, core 57158.7 um2)
   floorplan check: passed on .../build/g115s/flow/3_place.def (utilization 66.5%, centre 62.2%, 18633 flops in 16 chains)
   skew func SS: 18583 sinks, spread of the late arrivals 37.0 ps, of the early ones 31.6 ps, skew 37.0 ps (limit 60.0)
   skew func FF: 18583 sinks, spread of the late arrivals 27.7 ps, of the early ones 27.0 ps, skew 27.7 ps (limit 60.0)
   slvt: 10018 of 112246 instances are SLVT (8.9%, limit 35.0%), 135939 fill, decap and tap cells left out
   scan-sim: PASS
   spares: count: 1488 spare cells in 93 clusters, 1.33% of 112246 netlist instances
   spares: reach: worst 24.35 um at (274.97, 189.81), limit 25 um
   spares: PASS on build/g115s/flow/8_eco.def
   idle-power: cell power 6.063 mW idle, 45.792 mW at full load, ratio 13.2% (limit 15%): PASS

* g115r-power1, the two power windows (``signoff/power_windows.sh
  vdsp_tile_g115r g115r_``): 45.79 mW of standard-cell power at full load and
  6.06 mW at idle, against ECO 2's 46.80 and 6.25 mW.
* ``make g115r-spare-check-bad``: the check fails on a cluster removed (reach
  29.59 um) and on a gate input moved to another cluster's tie net.
* ``make g115r-flow-check``: every stage at 0.869 ns, and the flow's own
  check passes in both modes (setup +6.9 ps, hold +5.7 ps at FF).
* ``make g115r-equiv``: 28 clones of 4 entry gates folded, the 4 enables that
  differ in structure proved equal, and the folded netlist EQUIVALENT to ECO
  3's RTL with ``scan_en`` held low (exit 0). ``make g115r-declone-bad``
  refuses a clone on another entry's enable.
* ``make g115r-sample-port`` on g115r-whole2's parasitics: ``smp_ready`` at
  +90.1 ps and the first entry gate clone at +91.5 ps (the base: +73.3 ps).
* ``make g115r-result-port``: ``res_data`` clock to output at SS, worst 618.4
  ps (``res_data[184]``), mean 560.1 ps over 256 bits (the base: 644.6 ps).
* ``make g115r-handoff``: every view of ECO 2's hand-off, with the arc and
  read checks passing, the abstract's 798 pins with 876 shapes equal to
  release 1.2's, and the spare map equal to the committed one.
* The views against ECO 2's (``g115p/compare_handoff.py --reference
  build/handoff_eco2 --respin build/handoff_g115r``): the fabric clock within
  1.8 ps; the core clock's insertion 17.7 to 37.7 ps earlier (mean at SS
  259.0 ps, ECO 2's 284.6 ps); ``res_data`` at SS latest 594.3 ps and at FF
  earliest 244.9 ps (ECO 2's 618.2 and 262.0 ps). The integration notes give
  the table (Release 1.4). No target bounds these for a new layout.

Not run or weaker
-----------------

* The metal-only attempt is recorded from its logs; its scripts left the tree
  with ``68b4af5``.
* g115r-whole1 was stopped after its ``rtl`` check once ``electrical`` had
  failed, so its ``drc``, ``power``, ``ir``, ``mutants`` and ``goals`` did not
  run on the first layout.
* The slew round acted on one layout; no second placement of this netlist
  was routed.
* ECO 3's bench case resets the core once, at 16 cycles, with the bundle port
  idle; rows written by a readout or a load and kept across a reset are not
  checked apart, and the locked bench's seed-dependent check after both
  resets (design review B-3) stays as it is.
