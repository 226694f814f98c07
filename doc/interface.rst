Gilthead-VDSP tile interface
============================

The tile is a statically scheduled vector DSP. The sequencer sends one
128-bit bundle a cycle, and every bundle names what each unit does in its
issue slot. All latencies below are part of the interface, because the
sequencer's compiled schedules depend on them. They are counted in issue
slots, so every stall keeps them. This note gives everything that is seen at
the ports and the AHB registers, and it is the reference for the testbench
and the reference model.

This note describes the RTL frozen at commit ``75e16a0``.

``LANES`` is 8 in the built tile. The RTL also builds with 4 lanes, in which
each issue slot takes two core cycles, so every cycle count in slots doubles
and every result is the same. Port latencies in cycles are given for 8 lanes.
With 4 lanes, a bundle accepted in cycle c issues in cycle c + 3 at the
earliest, a readout bundle accepted in cycle c is offered on the result port
in cycle c + 21, and a bank conflict costs one cycle for each losing access,
as with 8 lanes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - core
     - core clock, 952 ps
   * - ``rst_n``
     - in
     - 1
     - core
     - core reset, active low, synchronous
   * - ``hclk``
     - in
     - 1
     - fabric
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric
     - fabric reset, active low, synchronous
   * - ``smp_valid``, ``smp_ready``, ``smp_data``
     - in, out, in
     - 1, 1, 256
     - core
     - sample stream in
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 256
     - core
     - result stream out
   * - ``bnd_valid``, ``bnd_ready``, ``bnd_data``
     - in, out, in
     - 1, 1, 128
     - core
     - decoded bundles
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - scan; ``scan_out`` is low until the chains are stitched

All streams use the usual valid/ready rule: a word moves in a cycle in which
both are high at the rising edge. A sender must hold valid and data until the
word moves. The tile registers every ready and valid output.

Data formats
------------

* A complex sample is 32 bits, with I in bits 15:0 and Q in bits 31:16, both
  two's complement.
* A word is 256 bits and holds 8 samples. Element ``e`` is bits
  ``32e+31`` to ``32e``. Element ``e`` belongs to logical lane ``e``.
* An accumulator holds a 40-bit I and a 40-bit Q part, two's complement, and
  wraps on overflow.

Memories
--------

The tile has eight banks of 256 words. A word address has 11 bits.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Meaning
   * - 10:8
     - bank: 0 to 3 are the vector banks VB0 to VB3, 4 to 7 the matrix banks
       MB0 to MB3
   * - 7:0
     - row within the bank

Address generators 0 and 1 drive the two load paths, and address generators 2
and 3 drive the two store paths. Each bank serves one access a cycle.

Bundle format
-------------

Bits 127:86 are reserved. They must be zero, and the tile ignores them. A
bundle of zeros is a no-operation bundle (NOP).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0, 3:2, 5:4, 7:6
     - ``ag_op[g]`` for g = 0..3
     - 0 none, 1 STEP (access the current address, then advance), 2 START
       (restart at the base, access it, then advance), 3 HOLD (access the
       current address and stay)
   * - 9:8
     - ``ld0_dst``
     - load path 0 destination: 0 register-file row ``ld0_row``, 1 lane
       operand A, 2 lane operand B, 3 operand A and operand B
   * - 12:10
     - ``ld0_row``
     - register-file row for ``ld0_dst`` = 0
   * - 14:13
     - ``ld1_dst``
     - load path 1 destination, coded as ``ld0_dst``
   * - 17:15
     - ``ld1_row``
     - register-file row for ``ld1_dst`` = 0
   * - 20:18
     - ``st2_row``
     - register-file row that store path 2 writes
   * - 23:21
     - ``st3_row``
     - register-file row that store path 3 writes
   * - 25:24
     - ``mac_op``
     - 0 none, 1 MUL (acc = p), 2 MAC (acc = acc + p), 3 MSUB (acc = acc - p)
   * - 26
     - ``mac_conj``
     - 1 takes the conjugate of operand B
   * - 28:27
     - ``mac_acc``
     - accumulator written by the MAC
   * - 30:29
     - ``mac_bsel``
     - operand B: 0 element ``mac_belem`` of register-file row ``mac_brow``
       broadcast to every lane, 1 element ``e`` of row ``mac_brow`` to lane
       ``e``, 2 the lane operand B register, 3 the lane operand A register
   * - 33:31
     - ``mac_brow``
     - register-file row read for operand B
   * - 36:34
     - ``mac_belem``
     - element broadcast for ``mac_bsel`` = 0
   * - 38:37
     - ``rd_mode``
     - readout: 0 lanes (one result per lane), 1 pairs, 2 quads, 3 full sum
   * - 40:39
     - ``rd_acc``
     - accumulator read out
   * - 45:41
     - ``rd_shift``
     - right shift before rounding, 0 to 31
   * - 46
     - ``rd_push``
     - push the readout word into the result stream
   * - 47
     - ``rd_wr``
     - write the readout word into register-file row ``rd_row``
   * - 50:48
     - ``rd_row``
     - register-file row for ``rd_wr``
   * - 51
     - ``smp_pop``
     - pop one word from the sample stream into register-file row
       ``smp_row``
   * - 54:52
     - ``smp_row``
     - register-file row for ``smp_pop``
   * - 57:55
     - ``sc_op``
     - scalar operation, see below
   * - 60:58
     - ``sc_rd``
     - scalar destination, or generator number in bits 59:58 for SETBASE,
       SETSTRIDE and SETCOUNT
   * - 63:61
     - ``sc_rs``
     - first scalar source
   * - 66:64
     - ``sc_rt``
     - second scalar source
   * - 82:67
     - ``sc_imm``
     - 16-bit immediate
   * - 85:83
     - reserved
     - zero

A readout happens when ``rd_push`` or ``rd_wr`` is set.

Scalar path
-----------

Eight scalar registers S0 to S7 of 32 bits hold loop counts and addresses.
They reset to zero.

.. list-table::
   :header-rows: 1

   * - ``sc_op``
     - Name
     - Operation
   * - 0
     - NOP
     -
   * - 1
     - LI
     - S[rd] = sign-extended ``sc_imm``
   * - 2
     - ADDI
     - S[rd] = S[rs] + sign-extended ``sc_imm``
   * - 3
     - ADD
     - S[rd] = S[rs] + S[rt]
   * - 4
     - SUB
     - S[rd] = S[rs] - S[rt]
   * - 5
     - SETBASE
     - base of generator rd[1:0] = S[rs] bits 10:0, and the generator restarts
   * - 6
     - SETSTRIDE
     - stride0 = S[rs] bits 11:0, stride1 = S[rs] bits 27:16
   * - 7
     - SETCOUNT
     - count0 = S[rs] bits 7:0, count1 = S[rs] bits 15:8

Address generators
------------------

Each generator has a descriptor (base, stride0, count0, stride1, count1) and
a position (address, row start, inner index i, outer index j). Strides are
12-bit two's complement and addresses wrap modulo 2048. A count of 0 means
256.

Advancing the position:

* If i < count0 - 1: i = i + 1 and address = address + stride0.
* Else, if j < count1 - 1: i = 0, j = j + 1, row start = row start + stride1
  and address = the new row start.
* Else: i = 0, j = 0, and address and row start return to the base.

START sets the position to (base, base, 0, 0) first. A write of the base,
from the bundle or the AHB, also sets the position to the base. Writes of
strides and counts leave the position alone.

Each access uses the address that the position holds when its bundle issues,
after every earlier bundle's advance. A scalar SETBASE, SETSTRIDE or SETCOUNT
in slot t takes effect for the accesses of slot t + 2 and later. Slot t + 1
still uses the old settings, and the restart of a SETBASE replaces the
advance of slot t + 1, so slot t + 2 accesses the new base.

Reset values: base 0, stride0 1, count0 0, stride1 0, count1 0.

Lanes
-----

Each logical lane ``e`` has an operand A register, an operand B register and
four accumulators. The product of a MAC is computed exactly,
p = A x B, or A x conj(B) with ``mac_conj``. Its I and Q parts are 33-bit
values, sign-extended to 40 bits before the accumulate.

A lane whose bit in ``CTRL.lane_en`` is clear ignores MACs and loads into its
operand registers, keeps its accumulators, and gives zero to every readout.
Loads into register-file rows are not affected.

Readout and rounding
--------------------

A readout takes accumulator ``rd_acc`` of every lane. Mode 0 rounds each
lane's value into element ``e`` of the word. Modes 1 to 3 sum groups of 2, 4
or 8 lanes in the reduction tree, exactly, and round each sum into element
g, where g is the group number (lanes 2g and 2g+1, 4g to 4g+3, or all). The
other elements of the word are zero.

Each part (I and Q) of a value v is rounded on its own:

* With ``CTRL.round_en`` set and ``rd_shift`` s > 0: v = floor((v + 2^(s-1)) / 2^s).
  Otherwise v = floor(v / 2^s).
* With ``CTRL.sat_en`` set, v is clamped to -32768 and 32767. Otherwise the
  low 16 bits are kept.

Register file
-------------

Eight rows R0 to R7 of 256 bits. Rows have no reset. Three reads a slot are
possible (operand B, store path 2 and store path 3) and two writes a cycle:
write port 0 takes load path 0 and the sample pop, and write port 1 takes
load path 1 and the readout.

Timing
------

A bundle issues in slot t. Its work happens in later slots as follows. Slot
t + k means k issue slots later, so stalls of any kind change none of these.

.. list-table::
   :header-rows: 1

   * - Action in slot t
     - Takes effect
   * - load into operand A or B
     - a MAC in slot t + 4 or later uses the new value; a MAC in slot t + 3
       uses the old one
   * - load into register-file row
     - row is written at the end of slot t + 4, and read by bundles of slot
       t + 5 and later
   * - sample pop
     - row is written at the end of slot t + 1, and read from slot t + 2
   * - store
     - the bank word is written in slot t + 1; a load of slot t + 1 or later
       reads it
   * - register-file read (operand B, store data)
     - in slot t, before any write at the end of slot t
   * - MAC
     - accumulator written at the end of slot t + 3; a MAC of slot t + 1 into
       the same accumulator adds to it without a gap
   * - readout
     - reads the accumulator as left by the MACs of slots t - 1 and earlier;
       a MAC in the same bundle is not seen
   * - readout word to the register file
     - written at the end of slot t + 8, read from slot t + 9
   * - readout word to the result stream
     - enters the result buffer at the end of slot t + 8
   * - scalar LI, ADDI, ADD, SUB
     - written at the end of slot t; a bundle of slot t + 1 reads it

A bundle accepted on the bundle port in cycle c issues in cycle c + 2 at the
earliest. A result word that enters the result buffer at the end of cycle c
is offered on ``res_data`` from cycle c + 1. So with no stall, a readout
bundle accepted in cycle c is offered on the result port in cycle c + 11.

Ordering rules where requests meet
----------------------------------

* Two or more generators on one bank in one bundle: the lowest-numbered
  generator goes first and each further access adds one stall cycle. Every
  loaded word of the bundle still reaches its destination in slot t + 4.
* A load and a store to one word in one bundle: the load returns the old
  word, because load generators have lower numbers.
* Two stores to one word in one bundle: the word of store path 3 remains.
* A store in slot t and a load in a later slot: the load returns the new word.
* Write port 0 taken by a load and a sample pop in one cycle (a load to a row
  in slot t and a pop in slot t + 3): the sample is written and the load word
  is not. Write port 1 taken by a load and a readout in one cycle (a readout
  with ``rd_wr`` in slot t and a load to a row in slot t + 4): the readout is
  written and the load word is not. The sequencer's compiler must avoid both.
* Both write ports on one row in one cycle: write port 1 wins.
* Both load paths into one lane operand register in one bundle: load path 1
  wins.
* An AHB write of a descriptor or mode register is applied between two issue
  slots. Bundles that issue after it see the new value, and the others the
  old value. The slot at which this happens is not fixed.
* An AHB write of a scalar register is also applied between two issue slots.
  A scalar operation of slot t, SETBASE, SETSTRIDE and SETCOUNT included,
  reads its sources and writes at the end of slot t, so it sees a write
  applied between slots t and t + 1, and its own write of the same register
  lands after it.

Stalls
------

A global stall freezes the whole core pipeline for a cycle. The stream
buffers keep moving words at the ports during a stall. The tile stalls when:

* no valid bundle is waiting to issue as slot t (a gap on the bundle port),
  ahead of slot t,
* generators of a bundle of slot t collide on a bank, one cycle for each
  losing access, summed over all banks, ahead of slot t + 2 (the banks are
  accessed in slot t + 1),
* a bundle of slot t pops the sample stream and the sample buffer holds no
  word for it, ahead of slot t + 1,
* a bundle of slot t pushes the result stream and the words held and in
  flight fill the result buffer, ahead of slot t + 1,
* a configuration access from the AHB is applied (one cycle).

A gap on the bundle port is a stall, so relative timing survives gaps. The
pipeline does not drain on its own. The sequencer sends NOP bundles to bring
the last results out: nine NOPs after the last readout are enough.

The sample buffer holds 4 words and the result buffer 12, so a full-rate
stream in either direction, one word a cycle, never stalls on its own buffer.
The result buffer reserves an entry at the end of a pushing bundle's slot, so a
word in flight always has room.

AHB-Lite registers
------------------

The slave answers word accesses (``hsize`` = 2) at byte offsets
``haddr[11:0]``. Upper address bits are ignored. Bursts are taken as single
beats, and ``hprot`` is ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - R
     - 0x5644_0n01
     - n = LANES; answered in the fabric domain, also during core reset
   * - 0x004
     - CTRL
     - RW
     - 0x0000_FF03
     - bit 0 ``round_en``, bit 1 ``sat_en``, bits 15:8 ``lane_en``
   * - 0x010 + 0x10g
     - AGg_BASE
     - RW
     - 0
     - bits 10:0 base; a write restarts generator g
   * - 0x014 + 0x10g
     - AGg_STRIDE
     - RW
     - 0x0000_0001
     - bits 11:0 stride0, bits 27:16 stride1
   * - 0x018 + 0x10g
     - AGg_COUNT
     - RW
     - 0
     - bits 7:0 count0, bits 15:8 count1
   * - 0x01C + 0x10g
     - AGg_POS
     - R
     - 0
     - bits 10:0 address, bits 23:16 i, bits 31:24 j
   * - 0x080 + 4r
     - S0 to S7
     - RW
     - 0
     - scalar registers
   * - 0x0A0
     - BUNDLES
     - R, write clears
     - 0
     - bundles issued
   * - 0x0A4
     - CONFLICTS
     - R, write clears
     - 0
     - stall cycles caused by bank conflicts
   * - 0x0A8
     - SAT
     - R, write one to clear
     - 0
     - bits 7:0, element e of a readout left its 16-bit range, added in
       release 1.1; bit 8 ``again``, an element clipped again before its bit
       was cleared, added by ECO 2 (release 1.3, ``vdsp_tile_eco2``)

Writes to read-only registers are ignored. Bits outside the named fields read
0 and ignore writes. Unmapped offsets, offsets that are not a multiple of 4
and ``hsize`` other than 2 get the ERROR response. An access that gets ERROR
has no effect.

Every register but ID sits in the core domain. An access to it crosses
through a request and acknowledge handshake with two-flop synchronizers, and
its data phase has wait states until the acknowledge returns. The data is
held stable until then. A read returns the value at the issue slot where it
was applied. An access applied among the stall cycles of one bundle may see
any part of them in CONFLICTS.

The ERROR response takes two cycles: ``hresp`` high with ``hreadyout`` low,
then ``hresp`` high with ``hreadyout`` high.

Saturation status
-----------------

SAT tells software which elements of its readouts clipped, so that it can
rescale before the next block. Bit e is set by a readout whose element e,
after the shift and the rounding, has an I or a Q value outside -32768 to
32767. This holds whether or not ``CTRL.sat_en`` clamps the value, and
whatever the readout's destination (result stream, register-file row or
both). Elements that the readout mode leaves zero never set a bit, and
neither does a lane that is cleared in ``CTRL.lane_en``, because it gives zero
to the readout. SAT is reset to 0 by ``rst_n`` and is not affected by
``hresetn``.

A readout of slot t sets its bits at the end of slot t + 8, in the same cycle
in which its word is written. As for every entry of the Timing table, the end
of slot t + 8 comes with the issue of the bundle of slot t + 9, so a gap on
the bundle port holds the bits back until the next bundle issues. A write to
SAT clears each bit that is written as 1 and leaves the others alone, so
software writes back the value that it read. A write that bundles of slot u
and later see (see the ordering rules) clears the bits that readouts of slot
u - 10 and earlier have set. Readouts of slot u - 9 and later set their bits
after the write, so a clip that happens between a read of SAT and the write
that clears it is never lost. A read that bundles of slot u and later see
returns the bits of readouts of slot u - 10 and earlier. A set and a clear of
one bit in one cycle leave the bit set.

Bit 8 (``again``) is added by ECO 2 and exists only in the layout
``vdsp_tile_eco2`` of release 1.3. Releases 1.1 and 1.2 and the base layout
``vdsp_tile_g115s`` read bits 31:8 as 0, and everything above holds for them
as written. Bit 8 is set by a readout that clips an element e whose bit e is
already 1 before that readout, that is, set by an earlier readout and not
cleared since. Software then learns that a block clipped again before the
first clip was cleared, and that a scale chosen from SAT did not cover it.
Bit 8 follows the rules of bits 7:0:

* A readout of slot t sets it at the end of slot t + 8, together with its own
  bits, and tests bit e as it stands before that cycle. A readout that clips
  only elements whose bits are 0 leaves bit 8 alone.
* A write clears it when bit 8 of the written value is 1, with the same slot
  boundary as bits 7:0. A set and a clear in one cycle leave it set.
* It is reset to 0 by ``rst_n`` and is not affected by ``hresetn``.

For example, two readouts that clip element 5 with no clear between them
leave SAT at 0x120. If software reads 0x020 after the first and writes it
back before the second, so that the first readout lies at slot u - 10 or
earlier and the second at slot u - 9 or later, SAT ends at 0x020.

In ECO 2, bits 7:0 are clocked behind the control root gate, while bit 8 is a
spare flop on an ungated leaf of the core clock. The RTL therefore writes bit
8 on the ungated clock ``clk`` with an explicit hold, so its next state is its
own value in every cycle without a set or a clear. A set needs a readout and
a clear needs an applied write, and both open the control gate, so bit 8
changes only in cycles in which the control gate is open, the same cycles as
bits 7:0. An assertion in the RTL checks this in every testbench run. The
ports see no difference.

Resets
------

Both resets are synchronous and active low.

``rst_n`` resets the core domain: the pipeline, both stream buffers, the
bundle buffer, the generators, the scalar registers, the mode registers and
the counters. Accumulators, operand registers, register-file rows and the bank
contents are not reset (releases 1.0 to 1.3 break this for the rows: in each
cycle of a core reset they write load path 0's word into every row). Work of
earlier slots that has not taken effect when the core enters reset may or may
not take effect. The core is in reset from
the edge after ``rst_n`` is first sampled low. ``smp_ready``, ``bnd_ready``
and ``res_valid`` are low from the edge that first samples ``rst_n`` low until
the second edge that samples it high, and ``smp_ready`` and ``bnd_ready`` are
high from that edge. A word that moved at the edge that first sampled
``rst_n`` low is discarded with the rest of the pipeline.

While the core is in reset, an AHB access to a core-domain register gets
ERROR. The fabric side learns of the core reset through a synchronized flag,
which lags the core by up to three fabric cycles in both directions. An access
gets ERROR when the flag is still high three fabric edges after its address
phase, or rises while its request is up. So an access that starts in the last
one or two fabric cycles of a core reset may be served normally once the core
is out of reset. A core-domain access that is waiting when the core enters
reset ends with ERROR. It never takes effect after the reset, because the core
side waits for the request to go low before it serves another. Writes to
read-only core-domain registers cross like other writes, so they also get
ERROR during a core reset, while a write to ID always gets OKAY.

``hresetn`` resets the AHB slave and the fabric half of the handshake, and
nothing in the core domain, so the configuration is unchanged. The slave is
reset directly by ``hresetn``. It keeps ``hreadyout`` high in reset and
ignores transfers, so the master must drive IDLE then. An address phase in the
first cycle after ``hresetn`` rises is served. A core-domain write that was
waiting when ``hresetn`` fell may or may not take effect, and it gets no
response. The slave starts no request while the old acknowledge is still
high, so a short fabric reset never completes an access with stale data.

Minimum reset lengths:

* ``rst_n``: 16 core cycles. The core-reset flag must stay high for at least
  two fabric cycles at worst phase so that the fabric side sees it, and the
  request of an aborted access must have returned low and passed the core's
  synchronizer: about 1 + 7.5 + 2.5 + 2.9 ns, or 15 core cycles.
  The sum holds four core cycles (Tc) and four fabric cycles (Tf), so in the
  speed grade G115 (Tc = 869 ps) it is 13.5 ns, or 15.5 core cycles, and 16
  cycles (13.9 ns) still cover it. Traced through the RTL, the flag is high
  for the N cycles of the reset and the core takes its first decision one
  edge later, so (N + 1) Tc must cover 3 Tf for the fabric side to end the
  aborted access and 3 Tc for the core to see its request low. That bound is
  N of at least 3 Tf / Tc + 2, which is 10.6 cycles at 869 ps. The minimum
  stays 16 core cycles in both grades.
* ``hresetn``: 8 fabric cycles. The core must see the request fall (3 core
  cycles) and the acknowledge must fall and pass the fabric synchronizer (3
  fabric cycles).

Both resets may overlap in any order.

Scan
----

``scan_en`` high shifts 16 chains at 100 MHz. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``hclk``. Chain c runs from ``scan_in[c]`` to
``scan_out[c]``. Every clock gate is open while ``scan_en`` is high.
``scan_en`` must be low in functional operation.

Cycle counts
------------

The reference model gives each kernel's cycle count, from the cycle in which
the first bundle is accepted to the cycle in which the last result word is
accepted, with ``res_ready`` high, the sample stream valid and the bundle port
fed without gaps. The testbench compares it exactly.
