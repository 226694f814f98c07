ECO 1: the SAT register cut into release 1.0
=============================================

ECO 1 adds the saturation status register SAT (interface note, Saturation
status) to the routed release 1.0 layout. The RTL, model and bench changes
are patches in ``eco/eco1``; ``make eco1`` applies them to a copy under
``build/eco1/src``, synthesizes the copy with the frozen synthesis script,
derives the edits from the routed 1.0 netlist and the patched one
(``eco/eco_diff.py``) and cuts them into ``build/flow/7_final`` with
``eco/eco1_layout.tcl``. Release 1.0's files and build are not touched.

The recorded run is whole2: ``signoff run signoff/vdsp_tile_eco1.toml
--record`` on the ECO layout built from commit ``7f141e6``, which wrote the
``vdsp_tile_eco1`` rows of ``runs/signoff.csv`` (commit ``5610db0``).

Estimate
--------

The edit step writes its bound before the layout step runs, from the
patched netlist alone: the whole fan-in cones of the changed endpoints, as
if no existing net could be reused. For this change that is 4,059 gates and
37 flops (4,096 cells) with 5,113 nets. The goals allow 10% on top for the
buffers that repair adds, and the nets of the clock leaves, scan links and
scan enables that the new flops join:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Goal
     - whole2
   * - ``cells_added``
     - 4,096
     - 4,500 at most
     - 1,740
   * - ``nets_rerouted``
     - 5,113
     - 5,700 at most
     - 4,150

Edits
-----

Random values on every register, macro output and port (65,536 patterns)
found the endpoints whose function changed, and a solver settled every net
that a copy stops at and every endpoint of ``u_config``, ``u_ahb_slave`` and
``u_lanes.u_readout`` (``eco/eco1/registers.txt``). 3,026 solver calls,
none undecided:

.. code-block:: text

   eco: 50 endpoints differ, 37 new registers, 1436 cells to add, 101 cells to remove, 1473 new nets
   eco: 3026 solver calls, 809 cuts and 2191 endpoints proved equal, 0 undecided

The 50 endpoints are the 37 new flops (``u_config.saturation[7:0]``, the clip
flags in ``g_element2[2..7].u_held2``, ``u_held3``, ``u_held4`` and
``u_word``), ``u_config.cfg_rdata[7:0]`` (the read mux) and the fabric
slave's ``state``, ``hresp`` and ``reset_checks`` (the decode of 0x0A8). Most
of the 1,436 gates are the eight bits of the read mux, which synthesis
rebuilt around the new input. With 64 patterns in place of 65,536 the
solver turned down 185 proposed matches and the endpoints stayed the same,
which shows that the proofs, not the signatures, decide.

Layout
------

Each new flop went on a leaf net below the clock gate that the patched
netlist gives it (``u_clock_control.u_control_gate`` for SAT, the readout's
own register gates for the flags), was moved next to that leaf's flops, and
was put into the core chain of its nearest scan flop. Repair ran on
global-route parasitics with the main flow's hold margin and once more on
extracted wires with the ECO margin, with every kept cell and every net that
the edits left alone marked untouchable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release1)
     - ECO 1 (whole2)
   * - Setup, func SS
     - +25.9 ps
     - +25.2 ps
   * - Worst new endpoint, setup SS
     - n/a
     - +106.3 ps (``u_held3.q[224]``)
   * - Hold, worst mode and corner
     - +5.1 ps (FF)
     - +5.5 ps (FF)
   * - Cells added, removed, moved, resized
     - n/a
     - 1,740, 101, 0, 0
   * - Synthesized cells
     - 76,677
     - 77,139
   * - Skew by sign-off
     - 22.8 ps
     - 22.8 ps
   * - Core-clock skew at SS (``make skew``)
     - 24.9 ps
     - 27.9 ps
   * - Static IR drop
     - 0.93%
     - 0.93% (estimate)
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 97.9%
     - 100%, 97.9%

The worst setup path is still the ``res_ready`` port path into the result
buffer's head word. The mutant draw of the patched design took two mutants
in the new logic (the set enable in ``vdsp_tile`` and the clip flag in
``vdsp_round_saturate``); the ``saturation`` run caught both.

The ECO's frozen check against ``build/flow/7_final.def`` passes with 0
unlisted changes of ports, pins, pin order, outline, placement, clock tree
and the M8 and M9 straps. Its ``except`` list names the 101 removed gates and
the 37 added flops. Equivalence of the ECO netlist with the patched
synthesis passes in sign-off, and ``make eco1-equiv`` proves it equal to the
patched RTL with ``scan_en`` held low (31 s).

Unchanged behaviour
-------------------

The patched bench (``tests/run_bench.sh sim`` in ``build/eco1/src``) passes
all 12 runs at 8 lanes and at 4 lanes, the new ``saturation`` run included.
Its ``FIGURE`` lines equal those of the release 1.0 bench line for line
(``vload_latency 4``, ``mvp_cycles 8``, ``lanes 8``, ``cycles 633``, and the
load and idle windows), so the load latency and the throughput goal
(``lane_mac_cycles_ratio`` 1 in whole2) are unchanged. The ``kernels`` run
prints the cycle count of each of the 15 cases against the model's, and its
lines are the same before and after the patch, at 8 lanes and at 4:

.. code-block:: text

   case mvp: 632 bundles, 64 results, 633 cycles (reference 633)
   case conflict: 133 bundles, 16 results, 145 cycles (reference 145)
   case latency_gaps: 81 bundles, 6 results, 95 cycles (reference 95)

On the ECO layout, ``make eco1-checks`` runs the project's own checks: the
outline check on a floorplan of the patched netlist (63.3% starting
utilization), the floorplan check on the layout without fill, skew (27.9 ps
at SS), the SLVT share, scan shift through all 16 chains with their new
lengths, the four-state start on the patched RTL and netlist, and the idle
power ratio.

Run time
--------

In the CI run of commit ``5610db0`` on a clean clone, with 8 threads, ``make
eco1`` (patches, synthesis, edits with their proofs, layout to GDS) took
187 s, against 120 s for ``make final``, which builds release 1.0 from its
RTL to GDS. The ECO is not quicker than a rebuild here. Its worth is that the
1.0 layout, timing and sign-off evidence stay as they are outside the change.

What failed on the way
----------------------

Each of these was found on a development run of the ECO layout before
whole2:

* Signatures alone found 45 endpoints and missed the fabric decode, whose
  rare term (word 42 of an aligned transfer) no random value reached. The
  solver proofs were added, and the units that the patch touches are now
  proved endpoint by endpoint.
* A rehearsal on a netlist with one gate swapped copied a two-output full
  adder twice; a copied cell now takes each of its used outputs once.
* Repair over the whole design padded 4,003 hold buffers and resized 18
  kept cells, and the legalizer moved about 120 kept cells by one site, so
  the frozen check failed on 174 placement and 3 clock-tree changes. Kept
  cells and untouched nets are now untouchable, and kept cells stay locked
  until routing is done.
* A scan link ran through an inverter pair, and the chain walk stopped
  there; it now follows buffers and inverters.
* With every old net untouchable, new loads slowed old readout paths to
  -40.3 ps in the flow's timing (``g_pair[3].u_lane1.q[79]`` to
  ``g_element2[7].u_held2.q[21]``). Nets that the edits touch may now be
  buffered, which split the new loads off: +22.3 ps.
* Sign-off then found hold at -15.3 ps (FF) and -10.1 ps (TT) on the scan
  link from a new flop, and nine ``haddr`` ports driving logic without a
  buffer. The new flops had been named without the escaped brackets that
  the database uses, so the sign-off timer found no parasitics for their
  nets, and the copied cones had been tied to the port nets rather than to
  the input buffers. Both were mended, and a repair round on extracted wires
  was added.
* whole1 gave SIGNOFF PASS, but the kept cells had been returned to PLACED,
  so the macros and taps were no longer FIXED and the floorplan check failed;
  a new flag flop far from its leaf raised the skew at SS to 38.8 ps. The
  kept cells now get back their own status, and each new flop is seated with
  its leaf's flops. whole2 is that layout.

Not checked
-----------

* A clearing write and a set never meet in one cycle, since a write is
  applied only in a stall cycle. The set's priority is in the RTL and in the
  equivalence proofs, but no bench run can reach it.
* The registers outside the three proved units rest on the random
  signatures in the edit step; the sign-off equivalence check and the proof
  against the patched RTL cover them.
