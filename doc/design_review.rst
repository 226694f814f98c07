Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below was shown
with a failing case, and the plan carries its fix. A second reading of the
plan and the requirements added cases R2-1 to R2-4, and the RTL work added
D-1. The plan of functional ECO 1 (the SAT register of release 1.1) was
reviewed the same way, by a reviewer who had no part in it, and gave E1-1 to
E1-5. R3-1 is a finding on the hand-off of release 1.0. The last column names
the bench run (``+test=NAME`` of the testbench), kernel case (``tests/cases``)
or layout run that covers each row. The ECO's bench run ``saturation`` is
part of the bench patch in ``eco/eco1``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One read mux a slice passes one word a cycle, so the H column and the
       x load of a product in the same cycle lose a word, or a product takes
       9 cycles.
     - serious
     - Two load paths, each with its own bank mux, read and skid registers,
       and two store paths.
     - ``workload`` (case ``mvp``: x loaded from VB0 during each product,
       ``FIGURE mvp_cycles 8``)
   * - DR-2
     - Two generators on one bank: a late decision overwrites the loser's
       address, an early stall lets the winner's word be overwritten.
     - serious
     - Conflicts decided at D; losers held in pending registers and served
       in generator order; the winner's word waits in its path's buffer.
     - ``conflicts``, ``kernels`` (cases ``conflict``, ``conflict_pair``:
       2-, 3- and 4-way conflicts of loads and stores in a streaming
       product, exact cycle counts)
   * - DR-3
     - With 5 to 7 lanes a word takes two beats and the throughput goal is
       missed.
     - serious
     - LANES is 4 or 8, whichever comes nearer 80,000 cells.
     - bench at LANES = 8 (sign-off) and 4 (``make bench-lanes4``); trial
       synthesis in ``runs/``
   * - DR-4
     - The kit's macro model ORs writes into the old word.
     - serious
     - Own macro model: plain write, read-first, undefined output after an
       idle cycle.
     - ``kernels`` (case ``overwrite``: zero patterns over all four macros
       of a bank)
   * - DR-5
     - A stall while two loads are in flight lets the read register take
       the idle macro's output.
     - serious
     - The read register holds during a stall; the skid captures only after
       its own path's access.
     - ``stalls`` (gaps of 1 to 3 cycles before every slot of a load
       stream), ``perturbed``
   * - DR-6
     - Root gates reset closed, so gated flops never see the synchronous
       reset.
     - serious
     - Gates forced open in reset; enable flops reset open; minimum reset
       length.
     - every run checks that no control output is unknown after reset;
       ``resets`` at minimum length from random traffic
   * - DR-7
     - A descriptor write during core reset waits forever.
     - serious
     - Two-cycle ERROR from a synchronized core-reset flag.
     - ``resets`` (write during core reset, access in the first cycle after
       it), ``crossing``
   * - DR-8
     - Mode registers in both domains disagree after a fabric reset.
     - serious
     - One copy in the core domain, every access through the handshake.
     - ``resets`` (fabric reset in mid-traffic, then readback and use)
   * - DR-9
     - The centre holds most cells and would place near 71% and more.
     - serious
     - Centre region extends through the north strip; its density is held
       by the floorplan check.
     - placement run (``runs/``), ``flow/check_floorplan.tcl`` in CI
   * - DR-10
     - One source point a bump reads about 4.6% static drop.
     - serious
     - Each bump is a set of source points under its pad; wider M8 and M9
       straps over the banks.
     - sign-off IR run (``signoff/vdsp_tile.toml`` power sources)
   * - DR-11
     - Enable flops clocked from the trunk arrive 200 to 250 ps early and
       break the skew limit.
     - serious
     - Enable flops on an ungated branch padded to leaf depth.
     - skew script on the routed design at each corner (``make skew``)
   * - DR-12
     - Two-entry stream buffers give 2 words in 3 cycles at full rate.
     - minor
     - Sample buffer of 4 and result buffer of 12 entries.
     - ``stalls`` (full-rate streams in and out)
   * - DR-13
     - ``smp_ready`` is high in the first cycle of a reset and a word is
       dropped.
     - minor
     - The domain is in reset from the edge after reset is first sampled
       low; ready outputs low from that edge.
     - the reset monitor in every run; ``resets``
   * - DR-14
     - Channel rows are too short for the tap pattern.
     - minor
     - A script places a tap in every channel row segment.
     - sign-off placement check and the early run in CI
   * - R2-1
     - A gap on the bundle port lets loads move while MACs wait, so a MAC
       uses the wrong column.
     - serious
     - A cycle without a valid bundle is a global stall; the sequencer sends
       NOPs to drain.
     - ``stalls`` (gap sweep), ``perturbed``, case ``latency_gaps``
   * - R2-2
     - Result words in flight overflow a three-entry result buffer under
       backpressure.
     - serious
     - An entry is reserved at the slot of a pushing bundle; 12 entries.
     - ``stalls`` (24 pushes with ``res_ready`` held low), ``perturbed``
   * - R2-3
     - A short core reset lets a pending AHB write take effect after the
       fabric has answered ERROR.
     - serious
     - The core serves no request until it has seen the request low after
       reset; minimum lengths of 16 core and 8 fabric cycles.
     - ``crossing`` (reset started at every cycle of a transfer, both
       domains)
   * - R2-4
     - With ``hready`` from another slave, an address phase in the first
       cycle after ``hresetn`` rises is lost.
     - serious
     - The AHB front end is reset directly by ``hresetn`` and keeps
       ``hreadyout`` high in reset.
     - ``crossing`` (accesses in the first cycle after the fabric reset,
       half of them with ``hready`` held low by another slave)
   * - D-1
     - A bundle with two or three losers on a load path, after two loads on
       the same path, has three words waiting at once, and a two-entry
       buffer loses one.
     - serious
     - A third (hold) register in each load path slice.
     - ``conflicts``, case ``conflict``
   * - E1-1
     - Software reads SAT and writes the value back to clear it. The write
       reaches the core more than 20 core cycles later, after two readouts of
       the sustained workload, and a plain write-clears register loses a clip
       of a third element that one of them set.
     - serious
     - SAT is write one to clear: a write clears only the bits written as 1,
       and a set in the clearing cycle wins.
     - ``saturation`` (a clip between a read and its clearing write survives;
       a write with mixed ones and zeros clears only the ones)
   * - E1-2
     - New SAT flops hooked to the nearest leaf clock gate, the readout
       word's, see no edge in the stall cycle in which a clear is applied, so
       the clear is lost.
     - serious
     - Each new flop goes on the clock net that the patched netlist gives it;
       SAT sits behind the configuration counters' gate.
     - ECO layout log (each new flop and the gate it is clocked below), the
       sign-off ``equiv`` check of the ECO netlist, and ``saturation`` in the
       sign-off gate-level runs
   * - E1-3
     - SAT stitched into chain 15 beside the fabric flops: an ``hclk`` flop
       then feeds a ``clk`` flop, whose hold nothing times, and the chain
       drops a bit.
     - serious
     - New flops join only the core-clock chains 0 to 14, and the chain table
       gives the new lengths.
     - ``make eco1-checks`` (scan shift through every chain of the ECO
       layout)
   * - E1-4
     - The fabric half of the slave maps core offsets up to word 41, so 0x0A8
       gets ERROR whatever the core does.
     - minor
     - The patch changes the fabric decode too; 0x0AC still gets ERROR.
     - ``saturation`` and ``registers`` (0x0A8 served, 0x0AC ERROR)
   * - E1-5
     - A clear is applied only in a cycle without a slot start, so a set and
       a clear never meet in one cycle, and the boundary that matters is a
       readout issued before the clear whose bit lands after it.
     - minor
     - The interface note defines, in issue slots, which readouts a clearing
       write covers.
     - ``saturation`` (readouts issued 1 to 16 slots before the first slot
       that sees a clear, one element each)
   * - R3-1
     - The hand-off has no timing model of the shift mode, so the top cannot
       time scan shift through the tile.
     - minor
     - The hand-off adds Liberty models of the shift mode at SS and FF,
       checked as the functional ones are.
     - ``make handoff`` (arc check per clock and a read without a warning
       in a fresh timer session, for each model)
