Flow 1 and sign-off run full1
=============================

The first flow took the full RTL from the release set-up to GDS in about two
minutes on 8 threads, and the first whole sign-off run read its layout. Both
ran at commit ``ae92e0a``.

Placement ran without timing repair and read -381.9 ps at the slow corner.
All of the worst paths ran from ``res_ready`` (430 ps input budget) into the
256 enables of the result head register, a net that only design repair
buffers. Repair after the tree brought the routed layout to +17.9 ps.

The sign-off run passed 24 checks and failed five:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
         fail hold/func/FF: -0.024013 ns, u_memory.g_bank[7].g_slice[3].enable$_DFF_P_/QN
              to u_memory.g_bank[7].g_slice[3].u_sram.u_macro/ce_in; 673 of 38826 endpoints miss
   FAIL  structure    fail unread_input: 73 unread inputs not listed
   FAIL  crossings    fail unlisted/func: 5587 crossings with no [[crossing]] entry
   FAIL  rtl          fail registers: 908 of 18195 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for vdsp_tile

Diagnosis and fixes:

* Hold: the flow repaired the slow corner only. The macro inputs need 55 ps
  of hold after the derate, and at FF the enable flops of a bank sit on the
  ungated branch while the macro clocks come through the bank's root gate,
  about 20 ps later. Every stage now loads both corners and repairs hold at
  FF with a 10 ps margin, with the hold delay cells freed.
* Unread inputs: the reserved bundle bits 127:83, ``hburst``, ``hprot``,
  ``htrans[0]`` and ``haddr[31:12]`` are unread by the interface note's
  rules, and are now listed with that reason.
* Crossings: the request, acknowledge and core-reset flag are listed as
  synchronizers, and the held address, data and read data as qualified by
  them, each with its reason.
* The rtl check is taken up in ``flow2_full2.rst``.

Setup (+24.4 ps), clocks, electrical, IR drop (0.89%), DRC, LVS, routing,
power, equivalence, bench, coverage and mutants passed.
