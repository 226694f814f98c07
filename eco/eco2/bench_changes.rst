ECO 2 bench changes
===================

ECO 2 adds bit 8 (``again``) to SAT, as the tile interface note gives it in
its section Saturation status. The ECO's bench patch goes on top of the
locked bench and ECO 1's bench patch. It widens the bench's SAT model to nine
bits, takes the expected SAT values of the existing runs from that model, and
adds the cases of bit 8 to the ``saturation`` run, after its own cases, since
the bench may have twelve runs at most. The base layout ``vdsp_tile_g115s``
keeps the locked bench unchanged.

Bench model
-----------

The bench keeps a copy of the lanes that gives the SAT bits of every readout
of a directed program. The patch adds two functions beside it. One lands the
bits of a readout on a 9-bit SAT value and sets bit 8 when the readout clips
an element whose bit is already set. The other applies a write of one to
clear. The lane copy also records the bundle of each readout, so that a check
during traffic knows which readouts must land after a clearing write.

Where a read or a clear meets a stream of readouts, the exact slot is not
fixed, and the locked bench accepted either of two values there. The patched
bench accepts each value that the model gives for some number of landed
readouts. For the value at the end of such a program, it takes every place of
the clearing write that the earlier read and the bundles already taken allow.

Changed expectations
--------------------

Only checks of the ``saturation`` run change. The first column is the text
that the bench prints for the check.

.. list-table::
   :header-rows: 1

   * - Check
     - Locked bench
     - ECO 2 bench
     - Why
   * - SAT read during traffic
     - 0x001 or 0x021
     - 0x001, 0x021 or 0x121
     - 200 readouts clip element 5, so once two have landed bit 8 is set
   * - SAT after a read and clear during traffic
     - 0x020
     - 0x120, the only value of the model
     - element 5 clips at least twice after the clearing write (design
       review row M1-5)
   * - SAT read in the first cycle after a fabric reset during traffic
     - 0x00F or 0x04F
     - 0x00F, 0x04F or 0x14F
     - 40 readouts clip element 6
   * - SAT after a fabric reset in mid-traffic
     - 0x04F
     - 0x14F
     - the same readouts, all landed
   * - SAT after a write in the first cycle after a fabric reset
     - 0x00E
     - 0x10E
     - the write of 0x041 leaves bit 8
   * - SAT after a write cut by a fabric reset at offset 0, 1 and 2, and
       SAT write answered OKAY before a fabric reset did not land
     - the value before the write, or that value with bit 1, 2 or 3
       cleared, bit 8 low (0x00E or 0x00C at offset 0)
     - the same with bit 8 high (0x10E or 0x10C at offset 0)
     - bit 8 stays set until the write of ones that ends the task

Checks that now take their value from the 9-bit model but expect the same
value as before, because no element clips twice between two clears in them:

* the SAT check after every clip program (``...: SAT``),
* ``SAT after a write of ...`` in the write-one-to-clear checks,
* the three SAT checks of each clear boundary (read in the gap, read after the
  write, at the end).

Every SAT check still compares all 32 bits. No other check of any run
changes, and ``SAT reset value`` in the ``registers`` run still expects 0.

Cases of bit 8 (``test_again``)
-------------------------------

The cases have their own process in the bench, as the ``saturation`` cases
have, and the ``saturation`` run starts them when its own cases end, after a
write of ones that clears SAT. ``+test=again`` runs them alone. Every expected
SAT value comes from the model, and a bench check fails where the model does
not give bit 8 the value that a case is written for.

.. list-table::
   :header-rows: 1

   * - Case
     - Bit 8
   * - element 2 clipped in two consecutive slots, element 6 in two
       programs, element 1 twice among other elements, then the value read
       written back
     - high, then cleared by the write
   * - element 2 clipped, SAT written back, element 2 clipped again, then
       elements 3, 5 and 7 once each
     - low
   * - bit 8 set, then writes of 0xFFFF_FEFF and 0, a scalar register read,
       and a write of 0x100
     - kept by the first two writes, not seen in S7, cleared by the last
   * - element 5 clipped to the result stream and then to a register-file
       row, or then by a readout without a destination
     - high, or low
   * - a pair sum that clips element 2, then a clip of element 2
     - high
   * - element 3 clipped, clipped again 11, 10, 9 and 8 slots before a clear
       of 0x008, and 10 and 9 slots before a clear of 0x1FF
     - high at 11 and 10 with 0x008, low otherwise
   * - bit 8 set, then a core reset of 16 cycles, and bit 8 set, then a
       fabric reset
     - cleared by ``rst_n``, kept through ``hresetn``

A clear is applied only in a cycle without a slot start, so no bench run can
make a set and a clear meet in one cycle. The model's unit tests cover that
rule.
