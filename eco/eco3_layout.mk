# METAL-ONLY LAYOUT OF ECO 3
# ECO 2's final layout is only read. One input pin of each row gate's enable driver moves
# to another net, the tapped nets are routed in a scratch session with every other net
# held, and the nets that lost a pin lose only the vias on it, so that no wire above M1
# moves. ECO 2's routing, splice and check scripts serve unchanged.
ECO3_LAYOUT = $(ECO3)/layout
ECO3_BASE = $(ECO2_LAYOUT)/8_eco2
ECO3_ENV = KIT=$(KIT) RUN=$(ECO3_LAYOUT) THREADS=$(THREADS) ECO2_BASE=$(ECO3_BASE).odb ECO2_OUT=$(ECO3_LAYOUT)

.PHONY: eco3-layout eco3-check eco3-compare eco3-compare-bad eco3-equiv eco3-checks eco3-handoff

# LAYOUT
# The netlist change, the patch, the pruning and ECO 2's routing rounds, in passes that take
# another pin of a gate where the router finds no way into the one moved
# (eco/eco3/layout.sh). ECO 2's layout is built by its own targets alone: its files are hashed
# here but are no prerequisite.
ECO3_SCRIPTS = eco/eco3/layout.sh eco/eco3/netlist_change.tcl eco/eco3/patch.tcl eco/eco3/prune.py eco/eco3/final.tcl \
    eco/eco2/edit_procs.tcl eco/eco2/base_check.tcl eco/eco2/route.tcl eco/eco2/new_violations.py $(ECO2_PYTHON) \
    g115s/settings.tcl flow/load.tcl flow/reports.tcl g115s/constraints/func.sdc
ECO3_NEW_VIOLATIONS = python3 eco/eco2/new_violations.py --base $(ECO3_LAYOUT)/base_check.drc.rpt \
	    --eco $(ECO3_LAYOUT)/8_eco3.drc.rpt --anchors $(ECO3_LAYOUT)/anchors.txt

eco3-layout: $(ECO3_LAYOUT)/8_eco3.odb
$(ECO3_LAYOUT)/8_eco3.sha: $(ECO3_SCRIPTS) FORCE
	@for file in $(ECO3_BASE).odb $(ECO3_BASE).def; do \
	    [ -f $$file ] || { echo "eco3: no ECO 2 layout $$file; build it with make eco2-layout first"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(ECO3_BASE).odb | sha256sum >$@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
$(ECO3_LAYOUT)/8_eco3.odb: $(ECO3_LAYOUT)/8_eco3.sha
	$(ECO3_ENV) $(PNR) eco/eco2/base_check.tcl >$(ECO3_LAYOUT)/base_check.log 2>&1 \
	    || (tail -20 $(ECO3_LAYOUT)/base_check.log; exit 1)
	grep '^base check:' $(ECO3_LAYOUT)/base_check.log
	$(ECO3_ENV) PNR="$(PNR)" eco/eco3/layout.sh
	cat $(ECO3_LAYOUT)/netlist_change.rpt
	grep '^final:' $(ECO3_LAYOUT)/final.log
	cat $(ECO3_LAYOUT)/8_eco3.rpt

# The router's check of the ECO layout may report nothing that ECO 2's lacks, and the
# wiring check may find no more faults than on ECO 2's layout.
eco3-check: $(ECO3_LAYOUT)/8_eco3.odb
	$(ECO3_NEW_VIOLATIONS) --avoid /dev/null
	@eco=$$(sed -n 's/^final: check_wiring finds \([0-9]*\) faults/\1/p' $(ECO3_LAYOUT)/final.log); \
	    base=$$(sed -n 's/^base check: check_wiring finds \([0-9]*\) faults/\1/p' $(ECO3_LAYOUT)/base_check.log); \
	    [ -n "$$eco" ] && [ -n "$$base" ] && [ "$$eco" -le "$$base" ] \
	    || { echo "eco3-check: FAIL the wiring check finds $$eco faults, ECO 2's $$base"; exit 1; }; \
	    echo "eco3-check: PASS no new routing violation, wiring faults $$eco as in ECO 2's layout ($$base)"

# COMPARISON
# Against ECO 2's layout and against the base: V4 and above stay as they are.
eco3-compare: $(ECO3_LAYOUT)/8_eco3.odb eco/eco2/compare_layout.py eco/eco2/def_reader.py
	python3 eco/eco2/compare_layout.py --base $(ECO3_BASE).def --eco $(ECO3_LAYOUT)/8_eco3.def --lef $(ECO2_LEF) \
	    --report $(ECO3_LAYOUT)/compare_eco2.rpt
	python3 eco/eco2/compare_layout.py --base $(ECO2_BASE).def --eco $(ECO3_LAYOUT)/8_eco3.def --lef $(ECO2_LEF) \
	    --report $(ECO3_LAYOUT)/compare_base.rpt

# The comparison must reject a copy with one M5 wire moved, of a pruned net and of an
# untouched one.
eco3-compare-bad: $(ECO3_LAYOUT)/8_eco3.odb eco/eco2/compare_layout.py eco/eco2/bad_layout.py
	@for pruned in $$(sed -n 's/^set eco3_pruned_nets {\([^ }]*\).*/\1/p' $(ECO3_LAYOUT)/nets.tcl) ""; do \
	    net=$$(python3 eco/eco2/bad_layout.py --def $(ECO3_LAYOUT)/8_eco3.def $${pruned:+--net $$pruned} \
	        --out $(ECO3_LAYOUT)/bad.def | sed -n 's/^bad layout: moved an M5 wire of \([^ ]*\):.*/\1/p'); \
	    [ -n "$$net" ] || { echo "eco3-compare-bad: no M5 wire to move"; exit 1; }; \
	    if python3 eco/eco2/compare_layout.py --base $(ECO3_BASE).def --eco $(ECO3_LAYOUT)/bad.def --lef $(ECO2_LEF) \
	        >$(ECO3_LAYOUT)/compare_bad.log; then \
	        echo "eco3-compare-bad: FAIL the comparison passed a moved M5 wire of $$net"; exit 1; fi; \
	    grep -q "net $$net: wiring on V4 and above differs" $(ECO3_LAYOUT)/compare_bad.log \
	        || { echo "eco3-compare-bad: FAIL the comparison failed, but not on $$net"; exit 1; }; \
	    echo "eco3-compare-bad: PASS the comparison rejects a moved M5 wire of $$net"; \
	done
	rm -f $(ECO3_LAYOUT)/bad.def

# EQUIVALENCE
# The ECO netlist against the patched RTL, with scan_en held low and without scan_out.
eco3-equiv: $(ECO3_LAYOUT)/8_eco3.odb $(ECO3)/0_synth.v
	mkdir -p $(ECO3_LAYOUT)/equiv
	$(G115S_FOLD) --netlist $(ECO3_LAYOUT)/8_eco3.v --out $(ECO3_LAYOUT)/equiv/8_eco3.folded.v \
	    --pairs $(ECO3_LAYOUT)/equiv/pairs.txt \
	    --rename "$$(python3 -c "import json; \
	    print([s['instance'] for s in json.load(open('$(ECO2_LAYOUT)/edits.json'))['spares'] if s['role'] == 'again'][0])")=\u_config.again\$$_DFF_P_"
	g115s/prove_pairs.sh $(ECO3_LAYOUT)/8_eco3.v $(ECO3_LAYOUT)/equiv/pairs.txt $(ECO3_LAYOUT)/equiv/pairs
	$(EQUIV_ENV) RTL_FILES="$(ECO3_RTL)" HOLD=scan_en=0 REMOVE_PORTS=scan_out \
	    tools/equiv.sh $(ECO3_LAYOUT)/equiv/8_eco3.folded.v $(ECO3)/synth/stages build/equiv/eco3/equiv_layout

# PROJECT CHECKS ON THE ECO LAYOUT
# Skew, SLVT share, scan shift through all 16 chains and the idle ratio, as on ECO 2.
eco3-checks: $(ECO3_LAYOUT)/8_eco3.odb
	@status=0; \
	for run in $(SKEW_RUNS); do \
	    mode=$${run%/*}; corner=$${run#*/}; log=$(abspath $(ECO3_LAYOUT))/skew.$${mode}_$$corner.log; \
	    ($(G115S_IN) DB=$(abspath $(ECO3_LAYOUT))/8_eco3.odb MODE=$$mode CORNER=$$corner $(PNR) flow/skew.tcl) >$$log 2>&1 || status=1; \
	    grep '^skew' $$log || { tail -5 $$log; status=1; }; \
	done; \
	($(G115S_IN) NETLIST=$(abspath $(ECO3_LAYOUT))/8_eco3.v tclsh flow/slvt_share.tcl) || status=1; \
	python3 tests/scan/run_scan.py --netlist $(ECO3_LAYOUT)/8_eco3.v --record $(G115S_RUN)/3_place.log \
	    --work $(ECO3)/scan || status=1; \
	SIGNOFF=$(SIGNOFF) signoff/power_windows.sh $(TOP)_eco3 eco3_ || status=1; \
	exit $$status

# HAND-OFF
# Every view of release 1.2's hand-off, from ECO 3's layout, and the abstract's pins against
# release 1.2's.
ECO3_HANDOFF_DIR ?= build/handoff_eco3
eco3-handoff: THREADS = 4
eco3-handoff:
	$(call require_files,$(RELEASE12_LEF),make g115-handoff writes it)
	$(MAKE) --no-print-directory g115s-handoff-views G115S_VIEWS_LAYOUT=$(ECO3_LAYOUT)/8_eco3 \
	    G115S_VIEWS_DIR=$(ECO3_HANDOFF_DIR)
	python3 flow/compare_pins.py --lef $(RELEASE12_LEF) $(ECO3_HANDOFF_DIR)/$(TOP).lef
