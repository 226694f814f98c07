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

Signals use M1 to M7, and every pin is on M4 to M7. M8 and M9 carry only
power. The supply pins are the VDD and VSS straps on M9, which the array's
bumps feed every 50 um in each direction.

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

``make final`` writes the GDS (``build/flow/7_final.gds``), the DEF and the
scan-inserted netlist (``build/flow/7_final.v``) of the routed tile. The
constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``. The
release set-up script, ``flow/release/setup_kit.sh``, builds the run-time
kit views without the withdrawn 256x256 memory. The LEF abstract, the timing
model and the SPEF are not yet written by the make flow.
