ECO 3 bench changes
===================

ECO 3 stops the register-file rows from loading in a core reset. The tile
interface note says in its section Resets that register-file rows are not
reset. In the RTL up to ECO 2 each row's clock gate is also enabled by the
core reset, while the row groups' root gates are held open, so every row takes
load path 0's crossbar word in each reset cycle. The ECO's RTL patch removes
the reset from that enable.

The ECO's bench patch goes on top of the locked bench and the bench patches
of ECO 1 and ECO 2. The bench may have twelve runs at most and already has
twelve, so the new case is part of the ``resets`` run and runs in both of its
seeds. It comes after the run's own cases because its random words change the
random traffic of every case that follows it (see Weakness below).

Rows over a core reset
----------------------

The case follows the reproduction of the fault:

* Operand A of every lane is set to 1 + 0j. A word of elements 0x0000_0001
  is popped into a row, stored by generator 2 and loaded by generator 0.
* Eight random words W0 to W7 are popped into rows R0 to R7. The top byte of
  each word holds its row number, so no two words are equal.
* Every row is read in turn, a MUL of accumulator 1 by row r in element mode
  and a readout in mode 0 with no shift in the next bundle, followed by ten
  NOPs. The eight result words must be W0 to W7.
* The bundle port stays idle for 300 cycles. Then ``rst_n`` is held low for
  16 core cycles, the minimum that the interface note gives.
* After the reset the rows are read in the same way, without loading operand
  A again, and the words must again be W0 to W7 in row order.

The case takes the result words at the port itself, so that a mismatch names
its row, for example ``rows after a core reset of 16 cycles: row 3 read ...,
expected ...``. It also fails if fewer or more than eight words arrive. The
reset length is counted as the number of edges that sample ``rst_n`` low, and
any count other than 16 is a bench error. A passing run prints
``rows after a core reset of 16 cycles: 8 of 8 read back unchanged``.

Bench model
-----------

The bench keeps a copy of operand A and of the rows for the saturation
programs. It used to drop that copy after every core reset, so the programs
popped all eight rows again and loaded operand A again, and no saturation
check could see a row lost in a reset. The patch keeps the copy over a core
reset, as the interface note specifies. The programs that these resets cut
write neither operand A nor a row, so the copy stays exact. The programs after
a reset in the ``saturation`` run now use the rows and operand A from before
the reset. This applies to the core resets of the saturation cases and the
core reset in the cases of bit 8. No expected value changes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Lanes
     - Runs
     - Result
   * - ECO 2 RTL, ECO 3 bench
     - 8
     - ``resets`` (both seeds)
     - both fail on the new case alone, all eight rows
   * - ECO 2 RTL, ECO 3 bench
     - 4
     - ``resets`` (both seeds)
     - both fail on the new case alone, all eight rows
   * - ECO 2 RTL, ECO 3 bench
     - 8
     - ``saturation``
     - fails on the first programs after a core reset
   * - ECO 3 RTL and bench
     - 8
     - all twelve, both simulators
     - pass
   * - ECO 3 RTL and bench
     - 4
     - all twelve, simulator
     - pass

On ECO 2's RTL every row reads the operand word of ones after the reset.
The ``resets`` run with seed 1 at 8 lanes prints, with the other seven rows
alike::

   ERROR at 3218.565 ns: rows after a core reset of 16 cycles: row 0 read 0000000100000001000000010000000100000001000000010000000100000001, expected 0036aeb9d906b562b012dc1dd4adb1c0289cf4973193de01a221d929d9d9c055
   ERROR at 3218.565 ns: rows after a core reset of 16 cycles: row 7 read 0000000100000001000000010000000100000001000000010000000100000001, expected 07c75ebca0068abae75156422718b4e4b4e06382dced5d59aba801a2e0ad00e0
   rows after a core reset of 16 cycles: 0 of 8 read back unchanged
   errors: 8

The read before the reset passes in every run. At 4 lanes the same lines
appear at 3625.725 ns. In the ``saturation`` run the first pulses after core
reset 0 read 0x0000_0004 in every element (operand A of two times the word
of twos that the rows took in the reset), and the run stops at 40 errors.

Weakness
--------

In a first version the case came at the start of the ``resets`` run. Its
random words moved the random traffic of the later cases, and seed 1 then
failed ``after both resets: AG1_STRIDE`` on either RTL. A random AHB write
that is still queued in the bench's master when the fabric reset falls is held
through that reset and issued after both resets have ended, so it lands
correctly, while the check expects the reset value. The locked bench passes
with its two seeds only because no such write hits one of the four registers
that the check reads. We placed the new case last so that the earlier cases
keep their traffic, and left that check as it is.
