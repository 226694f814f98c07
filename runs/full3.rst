Sign-off run full3
==================

The whole sign-off run full3 read the RTL frozen at commit ``75e16a0``, the
layout of flow 2 (the netlist was unchanged by that commit, byte for byte)
and the configuration of commit ``d9ee6e2``, whose power window is the
workload's full load. It is the first run with SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
         note: activity is counted from 326 to 805 ns of the run's 1418.96
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: 183556 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS vdsp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - full2
     - full3
   * - ``rtl`` check
     - 908 registers differ
     - pass
   * - setup slack, SS (ps)
     - +25.9
     - +25.9
   * - hold slack, worst of SS, TT, FF in both modes (ps)
     - +5.1 (FF)
     - +5.1 (FF)
   * - power (mW), macros included
     - 111.7 over the whole workload
     - 139.9 over the full-load window
   * - static IR drop
     - 0.89%
     - 0.93% (6.5 mV)
   * - mutants caught, all / control
     - 93% / 90%
     - 93% / 90%

The four surviving mutants change only power: two keep the clock gates
closed for one cycle after reset, one reads row 0 of bank 6 in idle cycles,
and one holds a chip enable high behind a gated macro clock. The
specification gives no port or register through which a test could see
them.

Not judged by this run: the SRAM timing and power, which rest on the
macro's typical-only view and are estimates; the stock DRC markers of the
kit's deck; the idle power ratio and the skew limit, which the project's own
scripts check.
