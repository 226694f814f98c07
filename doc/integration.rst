Integration notes
=================

The tile is one flat hard block, ``vdsp_tile``, of 277.128 x 213.840 um.
It is placed 24 times in the baseband array. Its behaviour at the ports is
given in the interface note (*Gilthead-VDSP tile interface*), and its
structure in the plan (*Gilthead-VDSP tile plan*).

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``smp_valid``, ``smp_ready``, ``smp_data``, each bit at the height of
       its row (slice s carries bits 64s+63 to 64s)
   * - east
     - ``res_valid``, ``res_ready``, ``res_data``, likewise by row
   * - north
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, the bundle port, the
       AHB-Lite slave and the scan ports

Signals use M1 to M7. The signal pins on the west and east edges are on M4
and M6, even bits on M4 and odd bits on M6, with the valid and ready pins on
M4. Those on the north edge alternate between M5 and M7, and ``clk``,
``hclk`` and ``rst_n`` are on M5. M8 and M9 carry only power. The supply
pins are the VDD and VSS straps on M9, which the array's bumps feed every
50 um in each direction.

Timing budgets
--------------

The tile is closed with these budgets outside it, counted from the mean clock
arrival at its port registers. Every port is driven by ``BUFx2_ASAP7_75t_L``
and loads 5 fF.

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
   * - ``h*``
     - ``fab_clk``
     - 1.25 ns
   * - ``rst_n``, ``scan_*``
     - ``core_clk``
     - 430 ps in ``func``, 4 ns in ``shift``

The clocks are asynchronous to each other. ``core_clk`` is 952 ps and
``fab_clk`` 2.5 ns in ``func``, both 10 ns in ``shift``. The core clock's
insertion delay is about 300 ps at SS.

Resets and scan
---------------

Both resets are synchronous and active low, with minimum lengths of 16 core
cycles (``rst_n``) and 8 fabric cycles (``hresetn``). The 16 scan chains run
from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 are on ``clk`` and
chain 15 on ``hclk``. ``scan_en`` must be held low in functional operation.

Hand-off views
--------------

``make handoff`` writes the views of the routed tile to ``build/handoff``
and checks them, starting from the routed database of ``make final``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vdsp_tile.gds``
     - layout, a copy of ``build/flow/7_final.gds``
   * - ``vdsp_tile.lef``
     - abstract, with every layer from M1 to M9 blocked over the whole tile
   * - ``vdsp_tile.v``
     - scan-inserted netlist, a copy of ``build/flow/7_final.v``
   * - ``vdsp_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner, in ps and fF
   * - ``vdsp_tile_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics of each corner
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the two modes

Each timing model is written in a session with only its own corner loaded,
because with several corners the fast model would take the slow corner's
clock-to-output delays. The models are written from a copy of ``func.sdc``
without the ``set_driving_cell`` line, so that the driver of the clock port
is not counted into every arc. The array must therefore time the ports with
its own drivers. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics. The constraints source the sign-off
command's ``sdc.tcl`` for the mean clock arrival, which the array's
environment must provide.

The target fails if a view is missing or empty, or if a port of the netlist
has no pin in the abstract or in a timing model. It prints the pin layers
found in the abstract for each edge.
