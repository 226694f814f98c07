ECO 2: SAT bit 8 (again)
========================

SAT (offset 0x0A8) gains bit 8, ``again``. A readout that clips an element e whose SAT bit e
is already 1 before that readout sets it, so software learns that a block clipped again
before the first clip was cleared. The RTL change is ``rtl.patch`` in this folder. It goes
onto the sources of the G115 grade (ECO 1's patches and the grade's result buffer patch),
and ``eco/eco2.mk`` builds the patched copy, its synthesis at 0.869 ns and the bench.

.. list-table:: SAT after ECO 2
   :header-rows: 1

   * - bits
     - name
     - access
     - reset
     - set by
   * - 7:0
     - ``saturation``
     - write one to clear
     - 0
     - a readout that clips element e
   * - 8
     - ``again``
     - write one to clear (``cfg_wdata[8]``)
     - 0
     - a readout that clips an element whose bit e is already 1
   * - 31:9
     - none
     - read only
     - 0
     -

Bit 8 keeps the slot timing of bits 7:0. A set and a clear in the same cycle leave it set.
It is reset by ``rst_n`` through the synchronous ``reset`` of ``u_config``, and ``hresetn``
has no effect on it.

Clocking
--------

Bits 7:0 are clocked by ``clk_control``, the output of the control root gate
``u_clock_control.u_control_gate``. Its enable flop ``u_clock_control.control_enable`` runs
on the ungated clock and takes ``!rst_n || reset || control_next``, with ``control_next =
live_next || cfg_apply_next || stall_left_next != 0`` from ``u_issue``. The spare flops of the
base sit on ungated core-clock leaves, so bit 8 is written on ``clk`` with its hold in its
own next state and no enable. The reference synthesis and the ECO netlist then compare the
same clock.

The next state needs no gating of its own, because it can change only while the enable is
high:

- The set needs ``sat_set``, which needs ``advance``. ``advance`` is the registered
  ``advance_next``, which is part of ``live_next`` at 8 lanes (``start``) and at 4 lanes
  (``mid_slot``), so ``control_enable`` is high in every cycle in which ``advance`` is.
- The clear needs ``write``, which needs ``apply``, the registered ``apply_next`` that is
  part of ``control_next``.
- ``reset`` is the registered ``!rst_n``, and the enable flop also takes ``!rst_n``, so the
  gate is open in every reset cycle.

The assertion ``again_gated`` in ``vdsp_config`` checks this in every bench run. It fails when
bit 8 is about to change, or is reset from 1, in a cycle in which ``control_enable`` is low.
``make eco2-assertion-mutant`` runs the ``registers`` run on a copy whose bit 8 toggles in
every cycle, and passes only when that run fails on ``again_gated``.

Equations
---------

The netlist change must implement, in terms of the RTL's signals::

   again_set   = advance & (ro_push | ro_wr) & |(ro_clip[7:0] & saturation[7:0])
   again_clear = apply & cfg_write & select_sat & cfg_wdata[8]
   D(again)    = !reset & ((again & !again_clear) | again_set)

   D(cfg_rdata[8]) = D_before(cfg_rdata[8]) | (apply & select_sat & again)

``u_config.again`` is a scan flop of the base (SDFHx1, QN only, no reset) on an ungated leaf.
Read data bit 8 is ``u_config.cfg_rdata[8]``, which captures ``read_data`` in every applied
cycle. The select chain gives bit 8 as 0 at SAT's index, so the patch ORs ``select_sat &
again`` behind it, and with the capture enable this becomes the term above.

Existing nets
-------------

The nets below are those of the grade's synthesized netlist (``build/g115/flow/0_synth.v``).
Flops keep their RTL names and give QN only, so most terms are at hand inverted. The same
names carry the same signals in the grade's final netlist (``8_eco.v``), except where the
last column says otherwise. The base is synthesized from the same RTL by the same script,
and the flops are the anchor if its numbering differs.

.. list-table::
   :header-rows: 1

   * - signal
     - net
     - driver
     - in ``8_eco.v``
   * - ``!saturation[e]``
     - ``_000391_`` to ``_000398_`` (e = 0 to 7)
     - QN of ``u_config.saturation[e]$_DFF_P_``
     - same
   * - ``!ro_clip[e]``
     - ``_001057_`` to ``_001064_`` (e = 0 to 7)
     - QN of ``u_lanes.u_readout.u_word.q[259+e]$_DFF_P_``
     - same
   * - ``!(advance & (ro_push | ro_wr))``
     - ``_045357_``
     - AO21 ``_110565_``, which feeds the set term of each SAT bit
     - same (sized to AO21x2)
   * - ``!(write & select_sat)``
     - ``_068991_``
     - OR2 ``_133136_``, which feeds the clear term of each SAT bit
     - same
   * - ``!cfg_wdata[8]``
     - ``_000727_``
     - QN of ``u_ahb_slave.cfg_wdata[8]$_DFFE_PP_`` (fabric clock, held while the request is high)
     - same
   * - ``!reset``
     - ``_018286_``
     - QN of ``reset_control$_DFF_P_``
     - same, its one load is ``rebuffer823``
   * - ``!apply``
     - ``_018283_``
     - QN of ``u_config.apply$_SDFF_PP0_``
     - same, its one load is ``rebuffer811``
   * - ``!select_sat``
     - ``_044022_``
     - OR2 ``_109300_``
     - same
   * - D of read data bit 8
     - ``_044152_``
     - INV ``_109430_``, whose one load is the D pin of ``u_config.cfg_rdata[8]$_DFFE_PP_``
     - same

One mapping onto the spare masters takes 15 gates and the flop. It stays a proposal until
the change is proved equal to the reference:

.. list-table::
   :header-rows: 1

   * - gates
     - master
     - function
   * - 4
     - OAI22
     - ``pair_k = OAI22(!ro_clip[2k], !saturation[2k], !ro_clip[2k+1], !saturation[2k+1])``
   * - 2
     - OR2
     - ``low = pair_0 | pair_1``, ``high = pair_2 | pair_3``
   * - 1
     - INV
     - ``readout = INV(_045357_)``
   * - 1
     - AOI22
     - ``set_n = AOI22(readout, low, readout, high)``
   * - 1
     - NOR2
     - ``clear = NOR2(_068991_, _000727_)``
   * - 1
     - OR2
     - ``hold_n = OR2(QN of again, clear)``
   * - 1
     - NAND2
     - ``next = NAND2(hold_n, set_n)``
   * - 1
     - AND2
     - D of ``u_config.again`` ``= AND2(_018286_, next)``
   * - 1
     - OR2
     - ``read_n = OR2(_018283_, _044022_)``
   * - 1
     - NOR2
     - ``read = NOR2(read_n, QN of again)``
   * - 1
     - OR2
     - D of ``u_config.cfg_rdata[8]`` ``= OR2(_044152_, read)``

Notes for the layout change:

- The OR ahead of read data bit 8 moves the flop's D pin off ``_044152_``. That net is cut,
  not only tapped. In the grade's final layout it is wired on M1 to M3 alone.
- The path from the new flop to ``cfg_rdata[8]`` passes two gates only, so it may need the
  cluster's hold buffer at FF.
- ``cfg_wdata[8]`` and ``cfg_index`` come from the fabric clock. They reach ``again``
  through ``write``, as they reach bits 7:0. The qualified crossing entry of the
  configuration names no destination, so it should take the new flop as well, which the
  crossings check of ECO 2's configuration has to confirm.
- The reference is ``build/eco2/0_synth.v`` (``make eco2-synth``). The netlist change is to
  be proved equal to it.
