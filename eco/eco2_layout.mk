# METAL-ONLY LAYOUT OF ECO 2
# The spare-cell base's final layout is only read. The netlist change is written onto its
# spares, the changed nets are routed in a scratch session with every other net held, and
# their wiring is spliced into the patched layout.
ECO2_LAYOUT = $(ECO2)/layout
ECO2_BASE = $(G115S_RUN)/8_eco
ECO2_LEF = $(KIT)/lef/tech.lef
ECO2_ENV = KIT=$(KIT) RUN=$(ECO2_LAYOUT) THREADS=$(THREADS) ECO2_BASE=$(ECO2_BASE).odb ECO2_OUT=$(ECO2_LAYOUT)
ECO2_PYTHON = eco/eco2/def_reader.py eco/eco2/scratch_def.py eco/eco2/splice.py

.PHONY: eco2-edits eco2-layout eco2-check eco2-compare eco2-compare-bad eco2-equiv eco2-signoff-draft eco2-checks

# NETLIST CHANGE
# Spares chosen on the base's placement, the edit list and its summaries. The base is built
# by its own targets alone: its files are hashed here but are no prerequisite, so that no
# target of this file starts a stage of the base.
eco2-edits: $(ECO2_LAYOUT)/edits.tcl
$(ECO2_LAYOUT)/edits.sha: eco/eco2/netlist_change.tcl eco/eco2/edit_procs.tcl g115s/settings.tcl flow/load.tcl \
    g115s/constraints/func.sdc FORCE
	@for file in $(ECO2_BASE).odb $(ECO2_BASE).def; do \
	    [ -f $$file ] || { echo "eco2: no base layout $$file; build it with its own target first"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(ECO2_BASE).odb | sha256sum >$@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
$(ECO2_LAYOUT)/edits.tcl: $(ECO2_LAYOUT)/edits.sha
	$(ECO2_ENV) $(PNR) eco/eco2/netlist_change.tcl >$(ECO2_LAYOUT)/netlist_change.log 2>&1 \
	    || (tail -20 $(ECO2_LAYOUT)/netlist_change.log; exit 1)
	grep '^netlist change:' $(ECO2_LAYOUT)/netlist_change.log
	cat $(ECO2_LAYOUT)/netlist_change.rpt

# PATCHED LAYOUT
# The base with the edits: new nets unrouted, nets that lost a pin unwired, tapped nets as
# they were.
$(ECO2_LAYOUT)/patched.def: $(ECO2_LAYOUT)/edits.tcl eco/eco2/patch.tcl
	$(ECO2_ENV) $(PNR) eco/eco2/patch.tcl >$(ECO2_LAYOUT)/patch.log 2>&1 || (tail -20 $(ECO2_LAYOUT)/patch.log; exit 1)
	grep '^patch:' $(ECO2_LAYOUT)/patch.log

# BASE CHECK
# The router's check and the wiring check of the base, read from its DEF.
$(ECO2_LAYOUT)/base_check.drc.rpt: $(ECO2_LAYOUT)/edits.tcl eco/eco2/base_check.tcl
	$(ECO2_ENV) $(PNR) eco/eco2/base_check.tcl >$(ECO2_LAYOUT)/base_check.log 2>&1 \
	    || (tail -20 $(ECO2_LAYOUT)/base_check.log; exit 1)
	grep '^base check:' $(ECO2_LAYOUT)/base_check.log

# ROUTING, SPLICE AND FINAL LAYOUT
# Only the changed nets are routed, on M2 to M4, and each tapped net through a branch net
# to an anchor pin. Where the final check finds a violation that the base lacks, the
# anchors of the tapped nets in it are avoided and the round runs again, three at most.
ECO2_ROUND = python3 eco/eco2/scratch_def.py --def $(ECO2_LAYOUT)/patched.def --lef $(ECO2_LEF) \
	    --pins $(ECO2_LAYOUT)/tapped_pins.txt --out $(ECO2_LAYOUT)/scratch.def --tcl $(ECO2_LAYOUT)/scratch.tcl \
	    --avoid $(ECO2_LAYOUT)/avoid.txt --anchors $(ECO2_LAYOUT)/anchors.txt >$(ECO2_LAYOUT)/scratch.log \
	&& { $(ECO2_ENV) $(PNR) eco/eco2/route.tcl >$(ECO2_LAYOUT)/route.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/route.log; exit 1; }; } \
	&& grep '^route:' $(ECO2_LAYOUT)/route.log \
	&& python3 eco/eco2/splice.py --patched $(ECO2_LAYOUT)/patched.def --scratch $(ECO2_LAYOUT)/scratch.def \
	    --routed $(ECO2_LAYOUT)/routed.def --nets $(ECO2_LAYOUT)/nets.tcl --pins $(ECO2_LAYOUT)/tapped_pins.txt \
	    --lef $(ECO2_LEF) --out $(ECO2_LAYOUT)/8_eco2.def >$(ECO2_LAYOUT)/splice.log \
	&& tail -1 $(ECO2_LAYOUT)/splice.log \
	&& { $(ECO2_ENV) $(PNR) eco/eco2/final.tcl >$(ECO2_LAYOUT)/final.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/final.log; exit 1; }; }
ECO2_NEW_VIOLATIONS = python3 eco/eco2/new_violations.py --base $(ECO2_LAYOUT)/base_check.drc.rpt \
	    --eco $(ECO2_LAYOUT)/8_eco2.drc.rpt --anchors $(ECO2_LAYOUT)/anchors.txt

eco2-layout: $(ECO2_LAYOUT)/8_eco2.odb
$(ECO2_LAYOUT)/8_eco2.odb: $(ECO2_LAYOUT)/patched.def $(ECO2_LAYOUT)/base_check.drc.rpt eco/eco2/route.tcl \
    eco/eco2/final.tcl flow/reports.tcl eco/eco2/new_violations.py $(ECO2_PYTHON)
	rm -f $(ECO2_LAYOUT)/avoid.txt
	for round in 1 2 3; do \
	    echo "eco2-layout: routing round $$round"; \
	    $(ECO2_ROUND) || exit 1; \
	    $(ECO2_NEW_VIOLATIONS) --avoid $(ECO2_LAYOUT)/avoid.txt && break; \
	done
	grep '^final:' $(ECO2_LAYOUT)/final.log
	cat $(ECO2_LAYOUT)/8_eco2.rpt

# The router's check of the ECO layout may report nothing that the base's lacks, and the
# wiring check may find no more faults than on the base.
eco2-check: $(ECO2_LAYOUT)/8_eco2.odb
	$(ECO2_NEW_VIOLATIONS) --avoid /dev/null
	@eco=$$(sed -n 's/^final: check_wiring finds \([0-9]*\) faults/\1/p' $(ECO2_LAYOUT)/final.log); \
	    base=$$(sed -n 's/^base check: check_wiring finds \([0-9]*\) faults/\1/p' $(ECO2_LAYOUT)/base_check.log); \
	    [ -n "$$eco" ] && [ -n "$$base" ] && [ "$$eco" -le "$$base" ] \
	    || { echo "eco2-check: FAIL the wiring check finds $$eco faults, the base's $$base"; exit 1; }; \
	    echo "eco2-check: PASS no new routing violation, wiring faults $$eco as in the base ($$base)"

# COMPARISON WITH THE BASE
eco2-compare: $(ECO2_LAYOUT)/8_eco2.odb eco/eco2/compare_layout.py eco/eco2/def_reader.py
	python3 eco/eco2/compare_layout.py --base $(ECO2_BASE).def --eco $(ECO2_LAYOUT)/8_eco2.def --lef $(ECO2_LEF) \
	    --report $(ECO2_LAYOUT)/compare.rpt

# The comparison must reject a copy with one M5 wire moved, of a tapped net and of an
# untouched one.
eco2-compare-bad: $(ECO2_LAYOUT)/8_eco2.odb eco/eco2/compare_layout.py eco/eco2/bad_layout.py
	@for tapped in $$(sed -n 's/^set eco2_tapped_nets {\([^ ]*\).*/\1/p' $(ECO2_LAYOUT)/nets.tcl) ""; do \
	    net=$$(python3 eco/eco2/bad_layout.py --def $(ECO2_LAYOUT)/8_eco2.def $${tapped:+--net $$tapped} \
	        --out $(ECO2_LAYOUT)/bad.def | sed -n 's/^bad layout: moved an M5 wire of \([^ ]*\):.*/\1/p'); \
	    [ -n "$$net" ] || { echo "eco2-compare-bad: no M5 wire to move"; exit 1; }; \
	    if python3 eco/eco2/compare_layout.py --base $(ECO2_BASE).def --eco $(ECO2_LAYOUT)/bad.def --lef $(ECO2_LEF) \
	        >$(ECO2_LAYOUT)/compare_bad.log; then \
	        echo "eco2-compare-bad: FAIL the comparison passed a moved M5 wire of $$net"; exit 1; fi; \
	    grep -q "net $$net: wiring on V4 and above differs" $(ECO2_LAYOUT)/compare_bad.log \
	        || { echo "eco2-compare-bad: FAIL the comparison failed, but not on $$net"; exit 1; }; \
	    echo "eco2-compare-bad: PASS the comparison rejects a moved M5 wire of $$net"; \
	done
	rm -f $(ECO2_LAYOUT)/bad.def

# EQUIVALENCE
# The ECO netlist against the patched RTL, with scan_en held low and without scan_out.
eco2-equiv: $(ECO2_LAYOUT)/8_eco2.odb $(ECO2)/0_synth.v
	mkdir -p $(ECO2_LAYOUT)/equiv
	$(G115S_FOLD) --netlist $(ECO2_LAYOUT)/8_eco2.v --out $(ECO2_LAYOUT)/equiv/8_eco2.folded.v \
	    --pairs $(ECO2_LAYOUT)/equiv/pairs.txt --rename "$$(python3 -c "import json; \
	    print([s['instance'] for s in json.load(open('$(ECO2_LAYOUT)/edits.json'))['spares'] if s['role'] == 'again'][0])")=\u_config.again\$$_DFF_P_"
	g115s/prove_pairs.sh $(ECO2_LAYOUT)/8_eco2.v $(ECO2_LAYOUT)/equiv/pairs.txt $(ECO2_LAYOUT)/equiv/pairs
	$(EQUIV_ENV) RTL_FILES="$(ECO2_RTL)" HOLD=scan_en=0 REMOVE_PORTS=scan_out \
	    tools/equiv.sh $(ECO2_LAYOUT)/equiv/8_eco2.folded.v $(ECO2)/synth/stages build/equiv/eco2/equiv_layout

# SIGN-OFF DRAFT
# Only the frozen and equivalence checks, each run in its own folder.
eco2-signoff-draft: $(ECO2_LAYOUT)/8_eco2.odb
	$(SIGNOFF) validate eco/eco2/signoff_draft.toml
	$(SIGNOFF) run eco/eco2/signoff_draft.toml --only frozen,equiv -j 4 --out build/signoff/eco2_draft

# PROJECT CHECKS ON THE ECO LAYOUT
# Skew, SLVT share, scan shift through all 16 chains and the idle ratio, as on the base.
eco2-checks: $(ECO2_LAYOUT)/8_eco2.odb
	@status=0; \
	for run in $(SKEW_RUNS); do \
	    mode=$${run%/*}; corner=$${run#*/}; log=$(abspath $(ECO2_LAYOUT))/skew.$${mode}_$$corner.log; \
	    ($(G115S_IN) DB=$(abspath $(ECO2_LAYOUT))/8_eco2.odb MODE=$$mode CORNER=$$corner $(PNR) flow/skew.tcl) >$$log 2>&1 || status=1; \
	    grep '^skew' $$log || { tail -5 $$log; status=1; }; \
	done; \
	($(G115S_IN) NETLIST=$(abspath $(ECO2_LAYOUT))/8_eco2.v tclsh flow/slvt_share.tcl) || status=1; \
	python3 tests/scan/run_scan.py --netlist $(ECO2_LAYOUT)/8_eco2.v --record $(G115S_RUN)/3_place.log \
	    --work $(ECO2)/scan || status=1; \
	SIGNOFF=$(SIGNOFF) signoff/power_windows.sh $(TOP)_eco2 eco2_ || status=1; \
	exit $$status

# PORT HOLD TRACE
# ECO 2's worst hold path (scan_in[5] in shift at FF) against the base's: the clock arrival at
# every register and the path in both signed-off layouts, from the folders of their whole
# sign-off runs (signoff/run_all.sh writes both), and the worst hold path of each run's own
# report. Only a trace: it fails when an input is missing or unparsed, and judges nothing.
ECO2_TRACE_BASE ?= build/signoff/vdsp_tile_g115s
ECO2_TRACE_ECO ?= build/signoff/vdsp_tile_eco2
ECO2_TRACE_PORT ?= scan_in[5]
ECO2_TRACE = build/eco2/port_hold_trace
.PHONY: eco2-port-hold-trace
eco2-port-hold-trace: THREADS = 4
eco2-port-hold-trace: eco/eco2/port_hold_trace.tcl eco/eco2/port_hold_trace.py g115s/constraints/shift.sdc
	rm -rf $(ECO2_TRACE)
	mkdir -p $(ECO2_TRACE)
	@for side in base eco; do \
	    run=$$([ $$side = base ] && echo $(ECO2_TRACE_BASE) || echo $(ECO2_TRACE_ECO)); \
	    RUN_DIR=$$run MODE=shift CORNER=FF SDC=g115s/constraints/shift.sdc PORT='$(ECO2_TRACE_PORT)' \
	        OUT=$(ECO2_TRACE)/$$side.tsv PATHS=$(ECO2_TRACE)/$$side.rpt \
	        $(PNR) eco/eco2/port_hold_trace.tcl >$(ECO2_TRACE)/$$side.log 2>&1 \
	        || { tail -5 $(ECO2_TRACE)/$$side.log; exit 1; }; \
	    grep '^port-hold-trace: .* mean arrival' $(ECO2_TRACE)/$$side.log | sed "s/^port-hold-trace:/port-hold-trace: $$side:/"; \
	done
	python3 eco/eco2/port_hold_trace.py --base $(ECO2_TRACE)/base.tsv $(ECO2_TRACE)/base.rpt \
	    --eco $(ECO2_TRACE)/eco.tsv $(ECO2_TRACE)/eco.rpt \
	    --signoff $(ECO2_TRACE_BASE)/timing/shift/FF/hold.rpt $(ECO2_TRACE_ECO)/timing/shift/FF/hold.rpt
