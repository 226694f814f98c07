Hand-off views: constraints, timing models and parasitics
=========================================================

The hand-off of the routed ``vdsp_tile`` now carries plain constraints with the
port budgets resolved on the routed tile, timing models checked for the two
asynchronous clocks, one SPEF named for the extraction rules and a report of
the clock insertion delay. Everything below is from
``make handoff HANDOFF=build/handoff_dev THREADS=4``
on ``build/flow/7_final`` (routed layout of the last sign-off), unless a line
says otherwise.

What the target does
--------------------

* One session of the place-and-route timer writes the abstract, the netlist
  and the single SPEF (about 7 s).
* For each corner and mode, ``flow/handoff_sdc.tcl`` reads the sign-off
  constraints on the routed tile with the SPEF, measures the mean clock
  arrival with the sign-off command's own SDC procedure, and translates the
  sign-off file into ``MODE_CORNER.sdc`` (about 5 s each, six sessions).
* For each corner, ``flow/handoff.tcl`` reads ``func_CORNER.sdc`` without
  ``set_driving_cell``, records the arrival at every clock sink and writes
  the timing model (about 8 s each).
* ``flow/handoff_insertion.py`` writes ``clock_insertion.txt``, and
  ``flow/handoff_arcs.py`` lists every arc of each model with the clocks at
  both ends and fails on an arc between the clocks.
* ``make handoff-read`` (also run by ``handoff``) reads each of the six
  constraint files with the delivered netlist and SPEF, and each model with
  ``func_CORNER.sdc``, in fresh sessions of the open timer (``sta``, OpenSTA),
  tabulates model against netlist, and runs ``flow/check_handoff.py``.

Run time of the whole target: 408 s and 436 s wall in the last two runs
(about 45 s for the views, the rest for the nine open-timer sessions of about
65 s each on the netlist and 5 s on a model). Result: ``handoff: PASS, 14 views, 796 ports, every one a pin of the
abstract, 9 timer sessions read without a warning``.

Delivered folder::

    vdsp_tile.gds  vdsp_tile.lef  vdsp_tile.v  vdsp_tile_asap7_rcx_patterns.spef
    vdsp_tile_SS.lib  vdsp_tile_TT.lib  vdsp_tile_FF.lib
    func_SS.sdc  func_TT.sdc  func_FF.sdc  shift_SS.sdc  shift_TT.sdc  shift_FF.sdc
    clock_insertion.txt
    work/  (logs, arc lists, port timing, comparison table; not for delivery)

Hand-off constraints
--------------------

The sign-off constraints count the port budgets from ``at_mean_arrival``,
which becomes ``-reference_pin`` on the register clock pin nearest the mean.
That pin exists only in the netlist, not in the timing model, so the
hand-off gives plain numbers against the clock ports instead: each input
delay is its budget plus the mean arrival of its clock, each output delay
its budget less that arrival (``-min 0`` becomes ``-min M`` on inputs and
``-min -M`` on outputs). Every file says this in its header, with the
arrivals it used. The mean is the sign-off procedure's ``mean_clock_arrival``
(midway between early and late at each register) under the sign-off
constraints, so the BUFx2 driving cell of the constraints on the clock port
is part of it, as it is in sign-off.

.. list-table:: Mean arrival used for the budgets (ps)
   :header-rows: 1

   * - Corner
     - core_clk
     - fab_clk
   * - SS
     - 285.6
     - 70.5
   * - TT
     - 224.0
     - 52.8
   * - FF
     - 191.3
     - 43.4

The arrival differs by up to 94 ps between corners, so there is one file for
each corner and mode, and each goes with the model of its corner. ``func``
and ``shift`` measure the same arrivals. As a cross-check, the register
mean under the delivered ``func_SS.sdc`` itself (driving cell, no derates)
is 285.2 and 70.4 ps, so the files are consistent with their own
environment to 0.4 ps.

Content of each file: the clocks and their uncertainties,
``set_propagated_clock`` (added, since a fresh session would otherwise take
ideal clocks), the mode's case analysis on ``scan_en``, the 10% derate of the
typical-only ``fakeram_256x64`` view, the port environment (BUFx2 driver,
5 fF), the resolved port delays and the four crossing exceptions with their
comments from the sign-off file. The 5% early and late derates on every cell
and net are left out, with a comment: they are the on-chip variation that
the array applies to the whole chip, and a block file that sets them would
set them for the array. The Tcl loops and variables of the sign-off file are
expanded, so no file holds a ``source``, variable or ``-reference_pin``
(``check_handoff.py`` checks this).

The generator runs the sign-off file command by command in a safe
interpreter in which the object queries return their own text. A command
that it does not know stops it. One trap: ``smp_data[*]`` inside ``[list
...]`` runs ``*`` as a command, which every timer answers with ``[*]``; the
translator's ``unknown`` does the same (without it ``shift.sdc`` failed to
translate).

Read check
~~~~~~~~~~

``flow/handoff_timing.tcl`` reads the kit Liberty, prints a mark, then reads
the netlist, the SPEF and the constraints, and runs ``check_setup`` (no
input or output delay, multiple clocks, no clock, loops, generated clocks,
and untimed endpoints). ``check_handoff.py`` fails on any line with
"warning" or "error" between the mark and the end of the check, on a port
without a clock, and on a driver without parasitics whose net has a load.
The kit's own Liberty gives 20 STA-1212 warnings before the mark; they are
not the hand-off's. Lines from ``work/read_func_SS.log``::

    handoff-read: kit read
    handoff-read: 0 untimed endpoints in func mode
    handoff-read: 229 drivers without parasitics, each on a net without loads
    handoff-read: read check done
    handoff-read: 0 ports without a clock:

and from the check::

    handoff: work/read_func_SS.log read without a warning
    handoff: work/read_shift_SS.log read without a warning
    ...
    handoff: work/model_read_func_FF.log read without a warning

The 229 drivers are unconnected ``CON`` outputs of full and half adders.

Seen failing once: a copy of the hand-off with ``smp_valid`` misspelt as
``smp_vaild`` in ``func_SS.sdc`` and a stray ``vdsp_tile_FF.spef``
(``make handoff-read HANDOFF=build/handoff_dev/bad HANDOFF_CORNERS=SS
HANDOFF_MODES=func``, exit 2)::

    handoff: FAIL parasitics other than vdsp_tile_asap7_rcx_patterns.spef: vdsp_tile_FF.spef
    handoff: FAIL work/read_func_SS.log: Warning 366: func_SS.sdc line 48, port 'smp_vaild' not found.
    handoff: FAIL work/read_func_SS.log: handoff-read: FAIL check_setup: Warning: There is 1 input port missing set_input_delay.
    handoff: FAIL work/read_func_SS.log: handoff-read: 1 ports without a clock: smp_valid
    handoff: FAIL work/model_read_func_SS.log: handoff-read: FAIL untimed endpoint u_model/smp_valid
    handoff: 12 failures

Shift mode in the open timer: 27,205 endpoints are untimed (10,397 D pins,
16,793 SI pins, 15 scan outputs). The held ``scan_en`` turns off the D checks,
which is right, but OpenSTA also passes no rising edge through a clock gate
whose test enable is held at 1, so the registers behind the gates go
untimed. The place-and-route timer reads the same ``shift_SS.sdc`` with no
untimed endpoint and times ``scan_out[0]`` through the control gate (slack
5,658 ps). In shift mode the check therefore accepts untimed D and SI pins
and scan outputs, and fails on any other untimed endpoint; in ``func`` every
endpoint must be timed.

Timing models and the two clocks
--------------------------------

The timer warns at every corner that the model leaves out path exceptions
with ``-through`` or ``-to``. The constraints hold four exceptions
with ``-to``, all between the clocks: ``set_max_delay 952
-ignore_clock_latency`` each way and ``set_false_path -hold`` each way. No
other exception has ``-through`` or ``-to``. They govern only paths that one
clock launches and the other captures, so they touch a model arc only where
such a path starts or ends at a port. None does:

* Every arc of the three models joins pins of one clock. The list
  (``work/arcs_CORNER.tsv``, 1,141 rows a corner) gives each pin, its clock
  from the constraints, the related pin and its clock, and the timing type.
  Summary, equal at SS, TT and FF (796 pins, 1,448 timing groups)::

      pins of core_clk, related pin clk (core_clk): setup_rising 358, hold_rising 358, rising_edge 548,
          min_pulse_width 1, minimum_period 1; clock tree paths on clk 2
      pins of fab_clk, related pin hclk (fab_clk): setup_rising 53, hold_rising 53, rising_edge 70,
          min_pulse_width 1, minimum_period 1; clock tree paths on hclk 2
      no combinational arc, so no arc from port to port

  (``rising_edge`` counts two groups an output, early and late.)
* On the netlist with the SPEF, in each corner and mode, the open timer finds
  no path between the clocks at a port, while the crossing itself is there
  (``work/read_func_SS.log``; counts stop at 1,000 a path group)::

      paths from core_clk inputs to fab_clk endpoints: 0
      paths from core_clk startpoints to fab_clk outputs: 0
      paths from core_clk startpoints to fab_clk endpoints: 34
      paths from fab_clk inputs to core_clk endpoints: 0
      paths from fab_clk startpoints to core_clk outputs: 0
      paths from fab_clk startpoints to core_clk endpoints: 719
      paths from input ports to output ports: 0

* A model written at SS from ``func_SS.sdc`` without the four exceptions,
  and one with ``set_clock_groups -asynchronous`` in their place, are
  byte-identical to the delivered ``vdsp_tile_SS.lib`` (a single run outside make).

So the warning touches no arc, no bounded path is timed as a full-period
check, and the models contain no arc between ``clk`` and ``hclk``. The
target keeps this true: ``handoff_arcs.py`` fails on an arc between the
clocks or from port to port, and ``check_handoff.py`` on a port path
between the clocks. Seen failing once on a copy of ``vdsp_tile_SS.lib``
with one related pin of ``hwdata[0]`` changed to ``clk``::

    handoff-arcs: FAIL hwdata[0] (fab_clk) has a hold_rising arc from clk (core_clk)
    handoff-arcs: 1 failures

Models against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model is read in the open timer under a wrapper with the tile's ports,
with the same ``func_CORNER.sdc`` as the netlist session, so both have the
BUFx2 driver and propagated clocks. Setup and hold are given as the time the
input must be held before or after the clock edge at the port (from the
port slack, the period, the uncertainty and the input delay), clock to
output as the arrival at the port. The worst bit is the netlist's; the last
column is the largest difference over all timed bits of the bus. Positive
differences are the model being pessimistic for setup, hold and late
outputs. ``bnd_data`` has 83 timed bits (bits 127 to 83 are unread).

.. list-table:: Model against netlist (ps), ``work/model_comparison.tsv``
   :header-rows: 1

   * - Corner
     - Arc
     - Worst bit
     - Netlist
     - Model
     - Difference
     - Largest over the bus
   * - SS
     - setup
     - bnd_data[51]
     - 25.0
     - 32.0
     - +7.1
     - +14.0
   * - SS
     - setup
     - smp_data[84]
     - 11.3
     - 11.3
     - -0.0
     - +2.6
   * - SS
     - setup
     - hwdata[16]
     - 46.9
     - 46.5
     - -0.4
     - -0.4
   * - SS
     - hold
     - bnd_data[65]
     - 187.9
     - 188.0
     - +0.0
     - +12.3
   * - SS
     - hold
     - smp_data[99]
     - 178.8
     - 178.9
     - +0.1
     - -3.4
   * - SS
     - hold
     - hwdata[14]
     - 18.1
     - 18.8
     - +0.7
     - +1.1
   * - SS
     - clock to output, late
     - res_data[132]
     - 628.2
     - 628.8
     - +0.6
     - +0.8
   * - SS
     - clock to output, late
     - hrdata[31]
     - 284.6
     - 285.6
     - +0.9
     - +0.9
   * - SS
     - clock to output, late
     - bnd_ready
     - 428.0
     - 428.3
     - +0.3
     - +0.3
   * - SS
     - clock to output, early
     - res_data[239]
     - 425.8
     - 425.6
     - -0.2
     - -0.7
   * - SS
     - clock to output, early
     - hrdata[11]
     - 186.9
     - 187.3
     - +0.4
     - +0.5
   * - SS
     - clock to output, early
     - bnd_ready
     - 399.8
     - 399.6
     - -0.2
     - -0.2
   * - TT
     - setup
     - bnd_data[51]
     - -10.7
     - -8.4
     - +2.3
     - +9.7
   * - TT
     - setup
     - smp_data[84]
     - -27.3
     - -27.4
     - -0.1
     - +3.9
   * - TT
     - setup
     - hwdata[16]
     - 27.3
     - 26.7
     - -0.6
     - -0.6
   * - TT
     - hold
     - bnd_data[82]
     - 154.4
     - 154.4
     - +0.1
     - +11.8
   * - TT
     - hold
     - smp_data[203]
     - 146.8
     - 146.7
     - -0.1
     - -4.1
   * - TT
     - hold
     - hwdata[14]
     - 15.8
     - 16.6
     - +0.7
     - +1.0
   * - TT
     - clock to output, late
     - res_data[162]
     - 474.9
     - 475.3
     - +0.4
     - +0.7
   * - TT
     - clock to output, late
     - hrdata[31]
     - 196.1
     - 196.8
     - +0.8
     - +0.9
   * - TT
     - clock to output, late
     - bnd_ready
     - 323.3
     - 323.5
     - +0.3
     - +0.3
   * - TT
     - clock to output, early
     - res_data[239]
     - 324.3
     - 324.3
     - +0.0
     - -0.4
   * - TT
     - clock to output, early
     - hrdata[11]
     - 135.4
     - 136.0
     - +0.6
     - +0.7
   * - TT
     - clock to output, early
     - bnd_ready
     - 306.5
     - 306.4
     - -0.1
     - -0.1
   * - FF
     - setup
     - bnd_data[51]
     - -31.4
     - -30.7
     - +0.7
     - +6.9
   * - FF
     - setup
     - smp_data[101]
     - -44.8
     - -43.3
     - +1.5
     - +4.2
   * - FF
     - setup
     - hwdata[16]
     - 17.9
     - 17.3
     - -0.6
     - -0.7
   * - FF
     - hold
     - bnd_data[62]
     - 141.0
     - 141.0
     - +0.0
     - +8.7
   * - FF
     - hold
     - smp_data[73]
     - 135.4
     - 135.5
     - +0.0
     - -4.2
   * - FF
     - hold
     - hwdata[14]
     - 18.9
     - 19.7
     - +0.8
     - +1.0
   * - FF
     - clock to output, late
     - res_data[162]
     - 396.4
     - 396.7
     - +0.3
     - +0.6
   * - FF
     - clock to output, late
     - hrdata[31]
     - 147.2
     - 148.1
     - +0.9
     - +1.0
   * - FF
     - clock to output, late
     - bnd_ready
     - 266.3
     - 266.4
     - +0.1
     - +0.1
   * - FF
     - clock to output, early
     - res_data[239]
     - 267.2
     - 267.1
     - -0.2
     - -0.3
   * - FF
     - clock to output, early
     - hrdata[11]
     - 105.9
     - 106.6
     - +0.7
     - +0.8
   * - FF
     - clock to output, early
     - bnd_ready
     - 254.7
     - 254.6
     - -0.1
     - -0.1

At the worst bits the models are within 1.5 ps of the netlist, apart from the
setup of ``bnd_data[51]`` at SS (+7.1 ps, pessimistic). Over whole buses the
models are up to 14 ps pessimistic on ``bnd_data`` and up to 4.2 ps optimistic
on the hold of some ``smp_data`` bits (not the worst bit). The models are
written by the place-and-route timer and both sides are timed here by the
open timer, so the differences include the two timers' own ways with early
and late delay (the place-and-route timer gives a sink 262 ps early and
272 ps late at SS without any derate).

Parasitics
----------

One file, ``vdsp_tile_asap7_rcx_patterns.spef``, extracted once with the
platform's ``rcx_patterns.rules`` (the kit has no other rules). It opens
with::

    // Parasitics of vdsp_tile, extracted once with the ASAP7 rules rcx_patterns.rules.
    // The kit has one set of extraction rules, so this file serves the SS, TT and FF corners.

Both timers read it with the comment lines. ``check_handoff.py`` now wants
this one file, fails on any other ``.spef`` in the folder, and checks that
its first lines name every corner.

The three old files were not identical: the extractor's result depends on
which Liberty is loaded. Against the SS extraction, 78 of 116,498 nets
differ at FF and 73 at TT, only in how their resistance network is split;
every net has the same total capacitance. Timed at FF, the SS and the FF
extraction give the same worst setup slack (238.248 ps), hold slack
(14.321 ps) and TNS (0) to the femtosecond. The delivered file is extracted
with the SS Liberty loaded and is byte-identical, after its two comment
lines, to the old ``vdsp_tile_SS.spef``. Without any Liberty loaded the
extractor gives another result again (2,051,173 pieces of metal against
1,536,529), so the script reads the first corner's Liberty before extracting.

Netlist
-------

``vdsp_tile.v`` is now written with the fill, decap and tap cells left out
(``write_verilog -remove_cells`` with the flow's own lists). With them, a
fresh session of either open timer warns on every such master (no Liberty,
black box), so the netlist could not read without a warning.
``check_handoff.py`` checks it against ``build/flow/7_final.v``::

    handoff: vdsp_tile.v has 108821 of the 239901 instances of the layout; 131080 fill, decap and tap cells are left out

Every logic cell and macro is kept with the same cell.

Clock insertion delay
---------------------

From ``clock_insertion.txt``: arrival of the rising edge at every register
and memory clock pin from an ideal edge at the clock port, with the hand-off
parasitics and no derate, as in the models (ps). Min is the earliest early
arrival, max the latest late one, the mean is midway at each pin. The budget
reference is the arrival of the constraints (with the BUFx2 driver on the
clock port).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks (memories)
     - Min
     - Mean
     - Max
     - Budget reference
   * - core_clk (clk)
     - SS
     - 18,087 (32)
     - 256.1
     - 273.6
     - 289.9
     - 285.6
   * - fab_clk (hclk)
     - SS
     - 82 (0)
     - 43.5
     - 45.1
     - 47.0
     - 70.5
   * - core_clk (clk)
     - TT
     - 18,087 (32)
     - 201.7
     - 215.6
     - 229.1
     - 224.0
   * - fab_clk (hclk)
     - TT
     - 82 (0)
     - 35.1
     - 36.4
     - 38.0
     - 52.8
   * - core_clk (clk)
     - FF
     - 18,087 (32)
     - 171.8
     - 185.2
     - 198.9
     - 191.3
   * - fab_clk (hclk)
     - FF
     - 82 (0)
     - 30.9
     - 32.2
     - 33.5
     - 43.4

Open points
-----------

* The models and the constraints carry no 5% OCV derate. The array must
  apply its own, also to the model; a ``-cell_delay`` derate does not reach
  the model's setup and hold checks, which need ``-cell_check`` if the array
  wants them derated. This is a choice, stated in the files, not a measured
  result.
* The open timer leaves registers behind clock gates untimed in shift mode
  (above). The integrator's timer should be checked for the same.
* There is a timing model of ``func`` only, none of ``shift``.
* Model accuracy: up to 14 ps pessimistic and 4.2 ps optimistic on hold over
  whole buses, compared in a timer other than the one that wrote the models.
  The netlist side was not repeated in the place-and-route timer.
* Unchecked: the model's power, pin capacitances and limits. The GDS cells
  and the abstract's pin access have their own checks in ``make handoff``
  (``flow/check_gds_cells.py``, ``flow/check_pin_access.py``).
