Trial synthesis and the lane count
==================================

The plan sets ``LANES`` to whichever of 4 and 8 comes nearer 80,000 cells at
the first synthesis of the full RTL (finding DR-3). Both were synthesized at
commit ``ae92e0a`` with the same script (slow corner, LVT only, registers
kept), the 4-lane build with the lane count given to synthesis as a
parameter.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2, macros included)
     - Synthesis estimate at 952 ps
   * - 8
     - 76,709
     - 18,137
     - 34,294
     - met with 10 ps to spare
   * - 4
     - 67,684
     - 17,827
     - 32,969
     - met with 4 ps to spare

Eight lanes come 3,291 cells from 80,000 and four lanes 12,316, so the tile
is built with ``LANES = 8``.

The 4-lane build saves only 12% of the cells, against the 40% that the
requirements estimate. It keeps every logical lane's accumulators and operand
registers, the full readout path and both 256-bit stream buffers, because a
4-lane tile must give the same results over two beats. Only the multipliers
and the accumulate adders are halved.
