Power-only mutants caught by the testbench
==========================================

The sign-off run full3 caught 28 of 30 mutants of the main draw and 18 of 20
of the control draw. Four survived, and all four change only power:

* 12: ``rtl/vdsp_tile.sv:62``, ``reset_clock`` stuck at 0.
* 19: ``rtl/clock/vdsp_clock_control.sv:31``, ``u_clock_control.reset``
  stuck at 0 in ``!rst_n || reset``.
* 96: ``rtl/mem/vdsp_memory.sv:242``, ``u_memory.bank_busy_next[6]`` stuck
  at 1.
* 107: ``rtl/mem/vdsp_memory.sv:251``,
  ``u_memory.g_bank[4].g_slice[3].enable`` stuck at 1.

Mutants 12 and 19 close every root gate one edge early, at the first edge
after the reset copy is released. Mutant 96 clocks and enables bank 6 in every
cycle, so it reads row 0 while idle. Mutant 107 holds one chip enable high,
through the reset and behind a closed bank gate. No port or register shows
any of them, and the testbench judged ports only. The mutant check and the
netlist runs simulate flat netlists, so the testbench cannot look at the
enable flops either.

Fix
---

The design and the draw are unchanged. The macro model now counts its clock
edges and its chip enable into a package, ``fakeram_activity``, which sits in
the model file and so comes with the model into the RTL, mutant and netlist
builds. The testbench judges the counts of each core edge at the falling edge
after it, against the rule of the plan (*Gilthead-VDSP tile plan*, Clocking and power):

* all 32 macro clocks rise at every edge from the one after ``rst_n`` is first
  sampled low to the first one after the reset copy is released,
* every chip enable is low from the second of those edges,
* elsewhere a macro clock rises exactly when its chip enable is high,
* no macro is clocked or enabled after a reset until two edges after the
  first accepted bundle, nor in the idle window of the workload run.

The lane, register-file and control gates drive flops only, so they are still
not checked by the testbench.

Mutants on a copy of the RTL
----------------------------

Each mutation was applied to a copy of ``rtl/`` under ``build/tb_power`` and
the 11 runs of the design file were built and run in Verilator and in the
simulator with ``run.sh``, a copy of ``tests/run_bench.sh`` that takes
another RTL folder:

.. code-block:: sh

   cp -r rtl/* build/tb_power/rtl_clean/
   # 12: .reset (reset_clock) -> .reset (1'b0) in vdsp_tile.sv
   # 19: !rst_n || reset -> !rst_n || 1'b0 in vdsp_clock_control.sv
   # 96: bank_busy_next[b] = (b == 6) ? 1'b1 : |pick
   # 107: .enable ((b == 4 && s == 3) ? 1'b1 : enable) at u_sram
   run.sh build/tb_power/rtl_clean clean verilator
   run.sh build/tb_power/rtl_clean clean sim
   run.sh build/tb_power/rtl_m12 m12 verilator   # and sim, m19, m96, m107

.. list-table::
   :header-rows: 1

   * - RTL
     - Verilator
     - Simulator
     - First failure
   * - unchanged
     - 11 of 11 pass
     - 11 of 11 pass
     -
   * - mutant 12
     - 11 of 11 fail
     - 11 of 11 fail
     - 25.704 ns: ``0 of 32 macro clocks rose in the reset window``
   * - mutant 19
     - 11 of 11 fail
     - 11 of 11 fail
     - 25.704 ns: ``0 of 32 macro clocks rose in the reset window``
   * - mutant 96
     - 11 of 11 fail
     - 11 of 11 fail
     - 26.656 ns: ``4 macro clocks rose and 4 chip enables were high with no
       bundle issued``
   * - mutant 107
     - 11 of 11 fail
     - 11 of 11 fail
     - 2.856 ns: ``1 chip enables high in the reset window``

Three more faults on the RTL copy show the remaining failures once, in the
simulator. Bank gate 2 held open gives ``4 macro clocks rose with the chip
enable low`` in every run. The chip enable of bank 4, slice 3 held high
while the memory's reset copy is low gives ``1 chip enables high behind a
closed bank clock gate`` from the second edge after the reset in the workload
run. Bank 6 clocked and enabled from the first advance after a reset passes
10 runs and fails the workload run in its idle window at 933.912 ns. Widening
the quiet window after a reset by one edge fails both ``resets`` runs at
90.440 ns, so the bound of two edges after the first bundle is tight. The
4-lane build passes all 11 runs in the simulator.

On a copy of the final netlist from the gate-level check, with the chip
enable of ``u_memory.g_bank[4].g_slice[3]`` tied high, the runs ``latency``
and ``workload`` fail at 2.856 ns with ``1 chip enables high in the reset
window``. The checks are active in netlist builds as well.

Sign-off
--------

.. code-block:: sh

   signoff run signoff/vdsp_tile.toml --only design,bench,coverage --out build/signoff/tb_power -j 4
   signoff run signoff/vdsp_tile.toml --only mutants --out build/signoff/tb_power_mutants -j 4
   signoff run signoff/vdsp_tile.toml --only gatesim --out build/signoff/tb_power_gatesim -j 4

::

   PASS  design       14 of 14 items passed, 24 s
           (bench/inside: 0 places where the bench reaches inside the design)
   PASS  bench        15 of 15 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 209 s
   PASS  gatesim      22 of 22 items passed, 422 s

   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - tb_power
   * - mutants caught, all
     - 28 of 30
     - 30 of 30
   * - mutants caught, control
     - 18 of 20
     - 20 of 20
   * - survivors
     - 12, 19, 96, 107
     - none
   * - lines covered
     - 100% (560 of 560)
     - 100% (560 of 560)
   * - branches covered
     - 97.9% (278 of 284)
     - 97.9% (278 of 284)
   * - bench runs in Verilator, wall time together
     - 0.73 s
     - 1.17 s
   * - mutant check time
     - 1,540 s
     - 209 s
   * - gate-level runs (synthesized and final netlists)
     - 22 of 22
     - 22 of 22

The draw is the same as in full3 (same numbers and changes). Mutant 16 is
still proved equivalent and mutant 21 still set aside. Every one of the four
former survivors is caught by the first run tried, ``latency``. The
gate-level check read ``build/flow/0_synth.v`` and ``build/flow/7_final.v`` of
the full3 layout, with no rebuild.

Not checked
-----------

* The lane, register-file and control root gates. Only the idle power ratio
  measures them.
* ``scan_en`` high, which the testbench never drives.
* The runs on mutated RTL copies were made with a copy of
  ``tests/run_bench.sh`` pointed at the copied RTL folder, which is not
  committed. ``tests/run_bench.sh`` itself passed every run in the simulator
  and in Verilator on the changed testbench afterwards. ``make idle-power``
  and ``make ci`` ran with the release (*Release 1.0*).
