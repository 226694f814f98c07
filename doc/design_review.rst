Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below was shown
with a failing case, and the plan carries its fix. A second reading of the
plan and the requirements added cases R2-1 to R2-4, and the RTL work added
D-1. The plan of functional ECO 1 (the SAT register of release 1.1) was
reviewed the same way, by a reviewer who had no part in it, and gave E1-1 to
E1-5. R3-1 is a finding on the hand-off of release 1.0. The plan of the speed
grade G115 (release 1.2) was reviewed the same way and gave G1-1 to G1-5. B-1
to B-3 are weaknesses of the release 1.1 bench found while the grade was
built; the bench is locked, so each is covered outside it. The plan of the
spare-cell base and ECO 2 (release 1.3) was reviewed the same way and gave
M1-1 to M1-5, and the plan of the power-recovered respin gave P1-1 to P1-5.
R4-1 is a fault of the released RTL, mended in release 1.4.
The last column names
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
   * - G1-1
     - The word at the result port in cycle t+1 depends on ``res_ready`` in
       cycle t, so keeping ``res_ready`` off the 256-bit loads puts a select
       on ``res_data``, and clock to output (628.2 ps at SS in release 1.0)
       has to fit 694.6 ps at 869 ps.
     - serious
     - Two word registers, the 2:1 select and one select flop for each 16
       bits stand in the east strip at the rows of their pins (the grade's
       floorplan step, ``g115/result_port.tcl``).
     - clock to output in ``runs/g115.rst``: 632.6 ps at SS on the routed
       grade (flow extraction), and the sign-off figure of the recorded run
   * - G1-2
     - A select that shows the next word and then the head word again while
       ``res_ready`` is low passes every locked run, since the bench reads
       ``res_data`` only at a transfer, yet it breaks the stream rule.
     - serious
     - The assertions ``valid_held`` and ``data_held`` in the grade's
       buffer, and a sequential equivalence proof of the grade's buffer
       against release 1.1's.
     - ``make g115-buffer-proof`` (equal from reset; the hold mutant
       ``g115/proof/hold_mutant.patch`` is rejected), the assertions in
       every locked run of the grade
   * - G1-3
     - The stage scripts read ``constraints/func.sdc``,
       ``constraints/shift.sdc`` and ``flow/settings.tcl`` by fixed path, so
       run unchanged they repair to 952 ps and write 952 ps hand-off views.
     - serious
     - The grade runs the unchanged scripts in a generated tree under
       ``build/g115/tree``, where its own constraints and settings take those
       paths. Each read of the constraints prints the core clock's period.
     - ``make g115-flow-check`` (every stage log, the synthesis summary and
       the hand-off constraints at 0.869 ns) and ``make
       g115-flow-check-bad-log``, which must see it fail on a stage log at
       0.952 ns; both in CI
   * - G1-4
     - The bench script fixed the period at 0.952 ns, so the grade's 4-lane
       and simulator runs would run at 1.05 GHz.
     - minor
     - ``tests/run_bench.sh`` takes the period from the design file that it
       runs and prints it.
     - ``make g115-bench`` (8 lanes in both simulators, 4 lanes in the
       simulator, each printing 0.869 ns)
   * - G1-5
     - The minimum ``rst_n`` length of 16 cycles rested on about 13.9 ns of
       fabric handshake, 16.0 cycles at 869 ps.
     - minor
     - Derived again (interface note, Resets): the sum is 4 core and 4
       fabric cycles, 13.5 ns or 15.5 cycles at 869 ps, and the bound traced
       through the RTL is 10.6 cycles. The minimum stays 16 cycles.
     - ``resets`` seeds 1 and 2 and ``crossing`` seeds 4 and 9 at 0.869 ns
       in both simulators (``make g115-bench``)
   * - B-1
     - The release 1.1 bench reads ``res_data`` only at a transfer, so a
       buffer that changes the word while ``res_ready`` is low passes every
       run.
     - weakness
     - Not changed in the bench, which is locked. The grade's assertions
       check the hold in every run, and the proof covers every cycle.
     - as G1-2; release 1.1 itself has no assertion of the hold
   * - B-2
     - The bench script judged a simulator run by its last line only, so a
       failed assertion in the simulator passed when the bench still printed
       ``BENCH PASS``. Verilator stops at the assertion, so sign-off's bench
       was not affected.
     - weakness
     - A non-zero exit of the simulator now fails the run.
     - ``tests/run_bench.sh``; the G1-2 mutant of the buffer fired
       ``data_held`` in both simulators
   * - B-3
     - With both resets, a fabric write that the bench queued before the
       resets can be issued in the first cycle after ``hresetn`` rises, when
       the core is already out of reset, so the write lands and the bench
       reports a wrong register. A sweep of seeds and fabric phases outside
       the locked runs, on a scratch copy of the bench, showed it at both
       periods (19 of 360 runs at 0.869 ns, 23 of 360 at 0.952 ns).
     - weakness
     - Not changed, since the bench is locked. The locked seeds do not hit
       it at either period.
     - open; listed in the README
   * - M1-1
     - ECO 2 adds loads to existing nets (the clip flags, SAT bits, the
       SAT write term). Routing a tapped net again whole, as ECO 1's layout
       script does, removes its M5 to M7 wires and V4 vias, so the held
       upper masks change.
     - serious
     - ECO 2's routing holds every other net's wiring. A tapped net keeps
       all of its wires and gains only a branch from one of its M1 to M4
       shapes or pins.
     - ``[frozen]`` of ``signoff/vdsp_tile_eco2.toml`` with V4 to V8 and M5
       to M9 held; ``make eco2-compare`` (every tapped net's shapes on V4
       and above equal to the base's) and ``make eco2-compare-bad``
   * - M1-2
     - SAT bits 7:0 are clocked behind the control root gate and every
       spare flop sits on an ungated leaf. Written in the same process as
       bits 7:0, bit 8's reference next state is ``enable ? f : q`` and the
       netlist's is ``f``, so the equivalence proof fails whenever a readout
       lands with the gate closed.
     - serious
     - The patched RTL writes bit 8 on the ungated core clock with its hold
       in its next state. The assertion ``again_gated`` checks that it
       changes only while the control gate's enable is high.
     - ``make eco2-equiv`` and ``make eco2-equiv-synth``; ``again_gated``
       in every run of ``make eco2-bench``; ``make eco2-assertion-mutant``
   * - M1-3
     - The ECO 1 diff tool copies the resynthesized cone until a net that
       is proved equal, about 180 gates a bit at the read mux, far beyond
       one cluster of spares, and it draws on the whole library.
     - serious
     - ECO 2's change is written from the patched RTL in spare masters (the
       flop, its next-state gates and one OR ahead of read data bit 8) and
       proved equal to the patched synthesis. It was mapped onto a trial
       of the base before the base was frozen.
     - the mapping trial in ``runs/g115s.rst``; ``make eco2-equiv``
   * - M1-4
     - With ``scan_en`` free in ``shift``, chain 15's SE pins on ``hclk``
       fall under the core-to-fabric bound and the false hold path, so
       their hold is never checked. The functional crossings appear in
       ``shift``, where none is listed, and the shift models gain
       ``scan_en`` arcs that the hand-off arc check rejects.
     - serious
     - ``scan_en`` has the shift budget against ``core_clk`` and, added,
       against ``fab_clk``. The shift mode's crossings are listed. The
       integration notes name the four ``scan_en`` arcs of the shift
       models, and the base's arc check allows exactly those.
     - the base's and ECO 2's sign-off at SS and FF in ``shift``; their
       crossings check; ``make eco2-handoff`` and
       ``make g115s-handoff-arcs-bad``
   * - M1-5
     - The locked ``saturation`` run clips element 5 again after its
       clearing write, so on ECO 2 SAT reads 0x120 where the run expects
       0x20, and the run fails.
     - serious
     - ECO 2's bench patch takes the expected SAT values of the existing
       runs from the patched bench model. ``eco/eco2/bench_changes.rst``
       lists every check that changes (eight in ``saturation``, not one).
     - ``saturation`` with the bit 8 cases in ``make eco2-bench``; the base
       runs the locked bench unchanged
   * - P1-1
     - A lighter tree moves the mean insertion delay, while the array
       balances against ECO 2's arrivals and the stand-alone constraints
       count input budgets from the mean; trimming hold to 0 leaves nothing
       for a flat hold check at the top.
     - serious
     - Arrivals (earliest, mean, latest) at SS, TT and FF and the budgets'
       reference within 10 ps of ECO 2's hand-off, the root buffer beside
       the clock port, ``res_data`` clock to output within 10 ps, hold
       between registers at FF +6 ps or more (8 ps of margin in the ECO
       stage).
     - ``make g115p-handoff`` (``g115p/compare_handoff.py`` against ECO 2's
       hand-off; ``make g115p-compare-handoff-bad``); the respin's sign-off
       hold at FF
   * - P1-2
     - An enable written in the RTL alone builds a hold multiplexer on every
       bit, so the clock pins still toggle.
     - serious
     - Register groups clocked without need move behind the gated-register
       wrapper, each at least 11 bits wide, with the breakdown line as the
       reason.
     - ``make eco2-power-breakdown`` and ``make g115p-power-breakdown``;
       ``make g115p-equiv-eco2`` (module proofs against ECO 2, a mutant
       that must fail, ``make g115p-rtl-changes-bad``); ``make g115p-bench``
   * - P1-3
     - The spare flops explain only 0.19 mW of their own; one tied gate per
       flop adds power, a gate enable tied to 1 leaves flops untimed, and a
       gate closed in shift stops the chain.
     - serious
     - The breakdown takes the spares', clones' and trunk's idle shares;
       the spare flops take the control root gate's clock, which is closed
       at idle and open in shift and reset; no enable is tied.
     - the breakdowns; ``g115p/check_spares.py`` (clock behind the control
       gate, enable driven by logic); the scan shift of ``make
       g115p-checks``; the respin's ECO guide in the integration notes
   * - P1-4
     - At 42.12 mW of full load the 15% ratio leaves idle 0.07 mW above ECO
       2's, and gates moved toward the leaves spend that room.
     - serious
     - Every lever judged in both windows, idle levers first; the idle
       target 5.62 mW.
     - the idle ratio of every kept run (``signoff/power_windows.sh`` in
       ``make g115p-checks``) and the attempts' table in the run record
   * - P1-5
     - A missed locked power goal fails the respin's sign-off with the
       release bars, and ``make release`` stops before any hand-off.
     - serious
     - A listed miss in ``signoff/pending`` lets the respin end SIGNOFF OPEN
       without the release bars (``signoff/run_all.sh``), and the other
       configurations' runs and hand-offs go on.
     - g115p-whole2, the respin's whole run with its pending row (SIGNOFF
       OPEN); the respin is not released, so no release run covers it
   * - R4-1
     - A core reset writes every register-file row: each row's gate takes
       the reset into its enable while the row groups' root gates are held
       open, so the rows load load path 0's crossbar word, which the
       interface note's Resets section forbids.
     - serious
     - The rows' gates open for a write alone (ECO 3's RTL patch); the root
       gates and the buffers' gates stay forced open in reset. Release 1.4 is
       laid out from that RTL.
     - ``resets`` with ECO 3's bench patch (eight rows written, ``rst_n`` low
       for 16 cycles, every row read back) at 8 and 4 lanes;
       ``make eco3-bench-before`` fails it on ECO 2's RTL at both sizes
