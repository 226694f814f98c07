Flow 2 and sign-off run full2
=============================

Flow 2 (commit ``c4f7d67``) added design and setup repair at placement, both
corners in every stage, hold repair at FF, and a tree built with a 15 ps
bound and larger buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 1
     - Flow 2
   * - placed WNS / TNS (ps)
     - -381.9 / -64,777
     - -11.3 / -287
   * - WNS after the tree (ps)
     - -46.3
     - +11.0
   * - routed WNS (ps)
     - +17.9
     - +23.7
   * - hold at FF, flow (ps)
     - not repaired
     - +7.8
   * - core-clock skew, SS / FF (ps)
     - not measured
     - 24.9 / 21.2
   * - SLVT share
     - 19.0%
     - 12.0%
   * - placed cell area (um2)
     - 15,498
     - 16,189

The placed worst paths still start at ``res_ready``, within 12 ps of the
period (``build/flow/3_place.paths.rpt``, slow corner, ``func``):

.. code-block:: text

    slack_ps  startpoint                                                    endpoint
       -11.3  res_ready                                                     u_result_buffer.head_word[121]$_DFFE_PP_/D
       -11.2  res_ready                                                     u_result_buffer.head_word[183]$_DFFE_PP_/D
        -9.3  res_ready                                                     u_result_buffer.head_word[53]$_DFFE_PP_/D
        -9.2  res_ready                                                     u_result_buffer.head_word[179]$_DFFE_PP_/D
        -8.8  res_ready                                                     u_result_buffer.head_word[31]$_DFFE_PP_/D
        -8.0  res_ready                                                     u_result_buffer.head_word[13]$_DFFE_PP_/D
        -8.0  res_ready                                                     u_result_buffer.head_word[59]$_DFFE_PP_/D
        -7.1  res_ready                                                     u_result_buffer.head_word[66]$_DFFE_PP_/D
        -6.8  res_ready                                                     u_result_buffer.head_word[90]$_DFFE_PP_/D
        -6.2  res_ready                                                     u_result_buffer.head_word[213]$_DFFE_PP_/D
        -6.0  res_ready                                                     u_result_buffer.head_word[51]$_DFFE_PP_/D
        -5.6  u_lanes.g_enable_stage[3].u_lane_enable.q[5]$_DFF_P_/QN       u_lanes.u_readout.g_pair[2].u_wide1.q[80]$_DFF_P_/D

The tree uses SLVT buffers and clock gates, because an LVT tree gave
about 89 ps between the latest late and the earliest early arrival.

Sign-off run full2 passed 27 checks, hold included (+5.1 ps), and failed
only ``rtl``, with the same 908 registers as in full1:

.. code-block:: text

   FAIL  rtl          fail registers: 908 of 18195 registers' next states differ from the RTL:
                      u_lanes.u_readout.g_control[2].u_result.q[0], ...
         note: 1 registers of the final netlist have no partner: u_lanes.u_readout.valid[4]

Synthesis had kept every register with its name and polarity. The check's
RTL reader names the bits of the unpacked array ``valid [5]`` in the readout
in reverse order, so it paired stage 1 with stage 3, and everything enabled
by those stages differed. The project's equivalence proof, which reads the
RTL with the synthesis tool's own names, had passed. Declaring ``valid`` as
a packed vector (commit ``75e16a0``) gives both readers the same names and
leaves the netlist unchanged, byte for byte.

The 19 RTL registers without a partner are bit 0 of the row numbers that the
register file tracks for its clock-gate groups. A group is two rows, so bit 0
is never read and synthesis drops it. This is a note of the check, not a
failure.
