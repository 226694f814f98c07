Closure follow-up
=================

After the first sign-off we froze the outline in the flow, tightened the
testbench around the clock-gate and chip-enable rule, brought the plan in
line with the layout, and signed off again with the new locked limits.

Locked limits
-------------

The specification's limits now plan 80,000 cells, so the ``size`` check
allows 120,000, and bound ``die_area_um2`` at 59,262 um2. The project's own
pending row on the old planned size no longer applied and was removed with
the pending file. ``signoff run --only lock`` in the working checkout passed
(2 of 2 items).

.. code-block:: text

   PASS  size         2 of 2 items passed
         cells: 76530 cells (at most 1.2e+05), buffers and ties aside; 80000 planned
   PASS  goals        3 of 3 items passed
         die_area_um2 59261.05

Fixed outline
-------------

``flow/floorplan.tcl`` derived the core from the netlist's cell area on every
run. The core (272.808 x 209.520 um) and die (277.128 x 213.840 um) are now
fixed settings, and the derivation from the frozen netlist stays in the plan
(RTL freeze). The floorplan written with the fixed values is byte for byte
the one that the derivation gave before, so the layout did not move.

``make check`` now runs ``flow/check_outline.tcl`` on the floorplan first. It
holds the core and die to the fixed values and the starting utilization of
the current netlist in the fixed core to 63% within two points:

.. code-block:: text

   outline check: starting utilization 63.1% (cells 13601 um2 with scan twins, macros 22472 um2, core 57158.7 um2)
   outline check: passed on build/flow/1_floorplan.def

It was seen to fail on two bad floorplans made from that one: 3,000 extra
``DFFHQNx3`` flops in the netlist, and a die 2.16 um wider.

.. code-block:: text

   FAIL starting utilization 65.2% (cells 14782 um2 with scan twins, macros 22472 um2, core 57158.7 um2), outside 63% +/- 2 points
   FAIL die is {0.0 0.0 279.288 213.84} um, fixed at {0 0 277.128 213.84}

Sign-off paths
--------------

``signoff/run_all.sh`` now writes the worst endpoints of the whole run, by
class, with ``flow/signoff_paths.py``. From the run closure1 below (the
figures equal full3's):

.. list-table:: Ten worst setup endpoints, func at SS
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Class
   * - 25.9
     - ``res_ready``
     - ``u_result_buffer.head_word[177]``
     - port path
   * - 33.2
     - ``res_ready``
     - ``u_result_buffer.head_word[211]``
     - port path
   * - 33.5
     - ``res_ready``
     - ``u_result_buffer.head_word[245]``
     - port path
   * - 34.7
     - ``res_ready``
     - ``u_result_buffer.head_word[184]``
     - port path
   * - 39.3
     - ``res_ready``
     - ``u_result_buffer.head_word[166]``
     - port path
   * - 39.4
     - ``res_ready``
     - ``u_result_buffer.head_word[191]``
     - port path
   * - 39.6
     - ``res_ready``
     - ``u_result_buffer.head_word[183]``
     - port path
   * - 41.4
     - ``res_ready``
     - ``u_result_buffer.head_word[157]``
     - port path
   * - 41.5
     - ``res_ready``
     - ``u_result_buffer.head_word[223]``
     - port path
   * - 42.0
     - ``res_ready``
     - ``u_result_buffer.head_word[127]``
     - port path

.. list-table:: Worst setup endpoint of each class, func at SS
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Class
   * - 25.9
     - ``res_ready``
     - ``u_result_buffer.head_word[177]``
     - port path
   * - 55.2
     - ``u_lanes.g_lane[6].u_lane.g_operand[0].u_a.q[25]``
     - ``u_lanes.g_lane[6].u_lane.u_product.q[13]``
     - lane arithmetic
   * - 68.8
     - ``u_lanes.g_enable_stage[3].u_lane_enable.q[2]``
     - ``u_lanes.u_readout.g_pair[1].u_wide1.q[39]``
     - reduction
   * - 96.9
     - ``u_memory.step[1]``
     - ``u_memory.g_bank[7].g_slice[0].enable``
     - control and buffers
   * - 122.7
     - ``u_issue.i_st3_row[2]``
     - ``u_memory.store3_word[38]``
     - crossbar
   * - 134.3
     - ``u_memory.g_bank[4].g_slice[1].from_store3``
     - ``u_memory.g_bank[4].g_slice[1].u_sram.u_macro/wd_in[54]``
     - macro input

No endpoint has a macro output as the start of its worst path. The load
path's read registers, which the macros drive, have their worst path from
the bank select register (167 ps), so the SRAM read path is not within
160 ps of the limit.

.. list-table:: Five worst hold endpoints, func at FF
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Class
   * - 5.1
     - ``u_result_buffer.write_pointer[3]``
     - ``u_lanes.u_issue.q[16]/SI``
     - scan chain
   * - 7.9
     - ``u_register_file.g_row[6].word[58]``
     - ``u_register_file.g_row[7].word[58]/SI``
     - scan chain
   * - 8.1
     - ``u_sample_buffer.g_entry[0].word[196]``
     - ``u_sample_buffer.pop_word[163]/SI``
     - scan chain
   * - 8.4
     - ``u_memory.g_load[0].u_path.g_slice[3].u_slice.skid_word[49]``
     - ``u_register_file.g_row[0].word[242]/SI``
     - scan chain
   * - 8.4
     - ``u_register_file.g_row[6].word[13]``
     - ``u_register_file.g_row[7].word[13]/SI``
     - scan chain

The worst hold endpoints of the other classes at FF are a port path
(``hwdata[14]``, 8.7 ps), the crossbar (10.0 ps), the reduction (10.3 ps),
a macro input (``we_in``, 11.3 ps), the lanes (11.7 ps) and control
(12.1 ps). The hold repair aimed at 10 ps, and the extracted wires took up
to 5 ps of it back.

The last 26 ps of setup are bounded by the result stream's ready input.
``res_ready`` is launched 430 ps after the reference arrival of the core
clock (309 ps at SS on this path), and it selects the next word of the
12-entry result buffer into all 256 bits of ``head_word``, whose flops are
clocked at 271 ps. From the port to those 256 flops the path is a fanout
tree and the buffer's shift logic, about 360 ps, plus two hold buffers
(about 50 ps), because the same input may also change at the reference
arrival with a minimum delay of 0. The path is set by the port budget and
the width of the word, not by the lanes or the SRAMs. Registering
``res_ready`` would need another entry in the result buffer and a change to
the frozen RTL, so the path stays as it is.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - closure1: ``make signoff`` on a clean checkout, 8 threads, empty home
       folder
     - ``d2f63e4``
     - SIGNOFF PASS, 28 checks passed (lock not applicable outside the
       project's folder); outline, floorplan, skew, SLVT, scan shift,
       four-state and idle-power checks passed; every figure equal to full3

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   outline check: passed on build/flow/1_floorplan.def
   floorplan check: passed on build/flow/3_place.def (utilization 65.4%, centre 60.8%, 18137 flops in 16 chains)
   skew func SS: 18087 sinks, spread of the late arrivals 24.9 ps, of the early ones 20.9 ps, skew 24.9 ps (limit 60.0)
   slvt: 13013 of 108821 instances are SLVT (12.0%, limit 35.0%), 131080 fill, decap and tap cells left out
   SCAN PASS
   xcheck: PASS
   idle-power: cell power 4.711 mW idle, 42.622 mW at full load, ratio 11.1% (limit 15%): PASS
