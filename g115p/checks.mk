# EQUIVALENCE
# The respin's synthesis against its own RTL, and the respin's RTL against ECO 2's with each
# library clock gate read as the enable of the registers behind it, so that a register group
# moved behind a gate is compared with the same group's hold multiplexer in ECO 2. That proof
# holds scan_en low, since a moved group's gate also opens in shift, where ECO 2's group holds.
g115p-equiv-synth: $(G115P_RUN)/0_synth.v
	$(EQUIV_ENV) RTL_FILES="$(G115P_RTL)" tools/equiv.sh $(G115P_RUN)/0_synth.v $(G115P_RUN)/synth/stages \
	    $(G115P)/equiv_synth

# The RTL change is proved module by module, since the whole tile against ECO 2's RTL ended
# with no answer (no relation found between the registers that moved behind gates). ECO 2's
# RTL is rebuilt here from the project's sources and patches, apart from ECO 2's own folder.
# Every other RTL file must equal ECO 2's, and the top may differ only in the scan enable
# that it gives the scalar unit, which the functional mode holds low.
G115P_REFERENCE = $(G115P)/reference
g115p-equiv-eco2: $(G115P)/tree.done
	rm -rf $(G115P_REFERENCE)
	mkdir -p $(G115P_REFERENCE)
	cp -r rtl model tests design.json $(G115P_REFERENCE)/
	for patch in $(G115_PATCHES) eco/eco2/rtl.patch; do patch -p1 -s -d $(G115P_REFERENCE) <$$patch || exit 1; done
	python3 g115p/rtl_changes.py --golden $(G115P_REFERENCE)/rtl --candidate $(G115P_TREE)/rtl \
	    --proved mem/vdsp_address_generator.sv mem/vdsp_memory.sv ctrl/vdsp_scalar.sv --top vdsp_tile.sv
	g115p/proof/run_modules.sh $(G115P_REFERENCE) $(G115P_TREE) $(G115P)/equiv_eco2

# BENCH
# The locked bench on the respin's RTL at the grade's period, at 8 lanes in both simulators
# and at 4 lanes.
g115p-bench: $(G115P)/tree.done
	cd $(G115P_TREE) && tests/run_bench.sh both
	cd $(G115P_TREE) && LANES=4 tests/run_bench.sh sim

# POWER BREAKDOWN
# Standard-cell power by sign-off group, cell class and unit in both windows, from the
# sign-off power runs of a layout. ECO 2's breakdown is the respin's starting point.
BREAKDOWN = python3 g115p/power_breakdown.py --period $(G115_PERIOD)
eco2-power-breakdown: $(ECO2_LAYOUT)/8_eco2.odb
	SIGNOFF=$(SIGNOFF) signoff/power_windows.sh $(TOP)_eco2 eco2_
	$(BREAKDOWN) --netlist $(ECO2_LAYOUT)/8_eco2.v --load build/signoff/eco2_power_load \
	    --idle build/signoff/eco2_power_idle >$(ECO2)/power_breakdown.txt || { cat $(ECO2)/power_breakdown.txt; exit 1; }
	cat $(ECO2)/power_breakdown.txt

g115p-power-breakdown: $(G115P_RUN)/8_eco.odb
	SIGNOFF=$(SIGNOFF) signoff/power_windows.sh $(TOP)_g115p g115p_
	$(BREAKDOWN) --netlist $(G115P_RUN)/8_eco.v --load build/signoff/g115p_power_load \
	    --idle build/signoff/g115p_power_idle >$(G115P)/power_breakdown.txt || { cat $(G115P)/power_breakdown.txt; exit 1; }
	cat $(G115P)/power_breakdown.txt

# The breakdown must refuse a per-instance report that lacks an instance of the netlist.
g115p-power-breakdown-bad: $(G115P_RUN)/8_eco.odb
	rm -rf $(G115P)/breakdown_bad
	mkdir -p $(G115P)/breakdown_bad
	for window in load idle; do \
	    mkdir -p $(G115P)/breakdown_bad/$$window/power $(G115P)/breakdown_bad/$$window/activity; \
	    cp build/signoff/g115p_power_$$window/report.json $(G115P)/breakdown_bad/$$window/; \
	    ln -s $(abspath build/signoff/g115p_power_$$window/activity/activity.tcl) $(G115P)/breakdown_bad/$$window/activity/; \
	    awk 'NR != 1000' build/signoff/g115p_power_$$window/power/instances.tsv >$(G115P)/breakdown_bad/$$window/power/instances.tsv; \
	done
	@if $(BREAKDOWN) --netlist $(G115P_RUN)/8_eco.v --load $(G115P)/breakdown_bad/load --idle $(G115P)/breakdown_bad/idle \
	    >$(G115P)/breakdown_bad/out.txt; then \
	    echo "g115p-power-breakdown-bad: FAIL the breakdown passed a report without an instance"; exit 1; fi
	@grep -q 'without power' $(G115P)/breakdown_bad/out.txt \
	    || { echo "g115p-power-breakdown-bad: FAIL the breakdown failed for another reason"; cat $(G115P)/breakdown_bad/out.txt; exit 1; }
	@echo "g115p-power-breakdown-bad: PASS the breakdown refused a report without an instance"

# SPARE CELLS
# The base's spare check with the spare flops' clock taken from the control root gate.
G115P_SPARE_DEF ?= $(G115P_RUN)/8_eco.def
G115P_SPARE_CHECK = python3 g115p/check_spares.py --kit $(KIT) --settings g115p/settings.tcl
g115p-spare-check: $(G115P_RUN)/8_eco.odb
	$(G115P_SPARE_CHECK) --def $(G115P_SPARE_DEF)

# The spare map is committed with the respin and written again whenever its layout changes.
g115p-spare-map: $(G115P_RUN)/8_eco.odb
	python3 g115s/spare_map.py --def $(G115P_SPARE_DEF) --kit $(KIT) --out g115p/spare_map.csv

# EQUIVALENCE OF THE LAYOUT
# The final netlist against the respin's RTL, with scan_en held low and without scan_out,
# after the cloned sample entry gates are folded into their originals as in the base.
g115p-equiv: $(G115P_RUN)/8_eco.odb $(G115P_RUN)/0_synth.v
	mkdir -p $(G115P)/equiv
	$(G115S_FOLD) --netlist $(G115P_RUN)/8_eco.v --out $(G115P)/equiv/8_eco.folded.v --pairs $(G115P)/equiv/pairs.txt
	g115s/prove_pairs.sh $(G115P_RUN)/8_eco.v $(G115P)/equiv/pairs.txt $(G115P)/equiv/pairs
	$(EQUIV_ENV) RTL_FILES="$(G115P_RTL)" HOLD=scan_en=0 REMOVE_PORTS=scan_out \
	    tools/equiv.sh $(G115P)/equiv/8_eco.folded.v $(G115P_RUN)/synth/stages $(G115P)/equiv/final

g115p-early: $(G115P_RUN)/3_place.odb
	$(SIGNOFF) run signoff/$(TOP)_g115p.toml --early $(G115P_RUN)/3_place.def -j 4 --out build/signoff/g115p_early

# FLOW CHECK
# Every stage log at the grade's period, then the flow's own check of constraints, supplies
# and routing in both modes.
g115p-flow-check: $(G115P_RUN)/8_eco.odb
	python3 g115/check_period.py --run $(G115P_RUN) --period $(G115_PERIOD) \
	    --synthesis "$$(tools/synth_period.sh $(G115P_RUN)/0_synth.log)"
	@status=0; for mode in func shift; do \
	    log=$(G115P_ABS)/flow_check.$$mode.log; \
	    ($(G115P_IN) PENDING=$(abspath signoff/pending) STAGE=8_eco MODE=$$mode $(PNR) flow/flow_check.tcl) >$$log 2>&1 || status=1; \
	    grep -E '^(PASS|OPEN|FAIL) |^flow check' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

# PROJECT CHECKS ON THE RESPIN'S LAYOUT
g115p-checks: $(G115P_RUN)/8_eco.odb
	@status=0; \
	($(G115P_IN) DEF=$(G115P_ABS)/1_floorplan.def $(OPENROAD) flow/check_outline.tcl) || status=1; \
	($(G115P_IN) $(OPENROAD) $(abspath g115s/check_floorplan.tcl)) || status=1; \
	for run in $(SKEW_RUNS); do \
	    mode=$${run%/*}; corner=$${run#*/}; log=$(G115P_ABS)/skew.$${mode}_$$corner.log; \
	    ($(G115P_IN) DB=$(G115P_ABS)/8_eco.odb MODE=$$mode CORNER=$$corner $(PNR) flow/skew.tcl) >$$log 2>&1 || status=1; \
	    grep '^skew' $$log || { tail -5 $$log; status=1; }; \
	done; \
	($(G115P_IN) NETLIST=$(G115P_ABS)/8_eco.v tclsh flow/slvt_share.tcl) || status=1; \
	python3 tests/scan/run_scan.py --netlist $(G115P_RUN)/8_eco.v --record $(G115P_RUN)/3_place.log \
	    --work $(G115P)/scan || status=1; \
	$(G115P_SPARE_CHECK) --def $(G115P_SPARE_DEF) || status=1; \
	SIGNOFF=$(SIGNOFF) signoff/power_windows.sh $(TOP)_g115p g115p_ || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Every view of ECO 2's hand-off, written from the respin's layout with the base's settings
# and constraints, and the spare map. The abstract's pins must equal ECO 2's shape for shape,
# and the clock arrivals and the result port's clock to output must lie within 10 ps of
# ECO 2's hand-off, which make eco2-handoff writes first.
G115P_HANDOFF_DIR = build/handoff_g115p
g115p-handoff: THREADS = 4
g115p-handoff: g115p/spare_map.csv g115s/spare_map.py g115p/compare_handoff.py
	$(call require_files,$(ECO2_HANDOFF_DIR)/$(TOP).lef $(ECO2_HANDOFF_DIR)/clock_insertion.txt,make eco2-handoff writes it)
	$(MAKE) --no-print-directory g115s-handoff-views G115S_VIEWS_LAYOUT=$(G115P_RUN)/8_eco \
	    G115S_VIEWS_DIR=$(G115P_HANDOFF_DIR)
	python3 g115s/spare_map.py --def $(G115P_RUN)/8_eco.def --kit $(KIT) --out $(G115P_HANDOFF_DIR)/work/spare_map.csv
	@diff <(sed '1s/ from [^ ]* / /' g115p/spare_map.csv) <(sed '1s/ from [^ ]* / /' $(G115P_HANDOFF_DIR)/work/spare_map.csv) \
	    >/dev/null || { echo "g115p-handoff: FAIL g115p/spare_map.csv is not the map of $(G115P_RUN)/8_eco.def;" \
	    "make g115p-spare-map"; exit 1; }
	cp g115p/spare_map.csv $(G115P_HANDOFF_DIR)/
	python3 flow/compare_pins.py --lef $(ECO2_HANDOFF_DIR)/$(TOP).lef $(G115P_HANDOFF_DIR)/$(TOP).lef
	python3 g115p/compare_handoff.py --reference $(ECO2_HANDOFF_DIR) --respin $(G115P_HANDOFF_DIR)

# The comparison must fail on a copy of ECO 2's hand-off whose register mean at SS is 11 ps
# later, and on one that lacks a res_data bit.
g115p-compare-handoff-bad: g115p/compare_handoff.py
	$(call require_files,$(ECO2_HANDOFF_DIR)/clock_insertion.txt $(ECO2_HANDOFF_DIR)/work/netlist_func_SS.tsv,make eco2-handoff writes it)
	rm -rf $(G115P)/compare_bad
	mkdir -p $(G115P)/compare_bad/late/work $(G115P)/compare_bad/short/work
	awk '$$1 == "core_clk" && $$3 == "SS" { $$7 = sprintf("%.1f", $$7 + 11) } { print }' \
	    $(ECO2_HANDOFF_DIR)/clock_insertion.txt >$(G115P)/compare_bad/late/clock_insertion.txt
	cp $(ECO2_HANDOFF_DIR)/work/netlist_func_SS.tsv $(ECO2_HANDOFF_DIR)/work/netlist_func_FF.tsv $(G115P)/compare_bad/late/work/
	cp $(ECO2_HANDOFF_DIR)/clock_insertion.txt $(G115P)/compare_bad/short/
	grep -v '^res_data\[17\]' $(ECO2_HANDOFF_DIR)/work/netlist_func_SS.tsv >$(G115P)/compare_bad/short/work/netlist_func_SS.tsv
	cp $(ECO2_HANDOFF_DIR)/work/netlist_func_FF.tsv $(G115P)/compare_bad/short/work/
	@for bad in late short; do \
	    if python3 g115p/compare_handoff.py --reference $(ECO2_HANDOFF_DIR) --respin $(G115P)/compare_bad/$$bad \
	        >$(G115P)/compare_bad/$$bad.log; then \
	        echo "g115p-compare-handoff-bad: FAIL the comparison passed the $$bad copy"; exit 1; fi; \
	    grep 'compare-handoff: FAIL' $(G115P)/compare_bad/$$bad.log; \
	done
	@echo "g115p-compare-handoff-bad: PASS the comparison failed on both bad copies"

# SECOND PLACEMENT
# The respin's stages from its scan database again, in a tree of their own whose settings
# differ from the respin's in the placement density alone, through detailed routing and the
# ECO stage. The run record names the setting; the released layout is the first.
G115P_SECOND = $(G115P)/second
G115P_SECOND_DENSITY = 0.66
G115P_SECOND_STAGES = g115p/global_place.tcl g115p/spares.tcl g115s/place.tcl g115p/cts.tcl g115p/global_route.tcl \
    flow/detailed_route.tcl flow/final.tcl g115p/eco.tcl
g115p-second: $(G115P_RUN)/2_scan.odb
	rm -rf $(G115P_SECOND)
	mkdir -p $(G115P_SECOND)/flow
	cp -r $(G115P_TREE) $(G115P_SECOND)/tree
	rm $(G115P_SECOND)/tree/flow/settings.tcl
	sed 's/^set place_density .*/set place_density $(G115P_SECOND_DENSITY)/' g115p/settings.tcl >$(G115P_SECOND)/tree/flow/settings.tcl
	@test "$$(diff g115p/settings.tcl $(G115P_SECOND)/tree/flow/settings.tcl | grep -c '^[<>]')" = 2 \
	    || { echo "g115p-second: FAIL the settings differ in more than the density"; exit 1; }
	cp $(G115P_RUN)/2_scan.odb $(G115P_SECOND)/flow/
	@for script in $(G115P_SECOND_STAGES); do \
	    log=$(abspath $(G115P_SECOND))/flow/$$(basename $$script .tcl).log; \
	    (cd $(G115P_SECOND)/tree && KIT=$(KIT) RUN=$(abspath $(G115P_SECOND))/flow THREADS=$(THREADS) \
	        $(PNR) $(abspath $$script)) >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    echo "g115p-second: $$script done"; \
	done
	@for stage in 3_place 4_cts 5_global_route 8_eco; do echo "== $$stage"; head -7 $(G115P_SECOND)/flow/$$stage.rpt; done
	grep -E '^routability|Number of violations' $(G115P_SECOND)/flow/global_route.log $(G115P_SECOND)/flow/eco.log | tail -3

# The file comparison must fail on a copy of the respin's RTL with one more changed file.
g115p-rtl-changes-bad: $(G115P)/tree.done
	rm -rf $(G115P)/rtl_bad
	cp -r $(G115P_TREE)/rtl $(G115P)/rtl_bad
	sed -i '$$a // changed' $(G115P)/rtl_bad/lane/vdsp_lane.sv
	@if python3 g115p/rtl_changes.py --golden $(G115P_REFERENCE)/rtl --candidate $(G115P)/rtl_bad \
	    --proved mem/vdsp_address_generator.sv mem/vdsp_memory.sv ctrl/vdsp_scalar.sv --top vdsp_tile.sv \
	    >$(G115P)/rtl_bad.log; then echo "g115p-rtl-changes-bad: FAIL the check passed a changed lane"; exit 1; fi
	@grep -q 'lane/vdsp_lane.sv: changed and not proved' $(G115P)/rtl_bad.log \
	    || { echo "g115p-rtl-changes-bad: FAIL the check failed for another reason"; cat $(G115P)/rtl_bad.log; exit 1; }
	@echo "g115p-rtl-changes-bad: PASS the check failed on a changed lane"

# The spare check must fail on a copy with one spare flop clocked from an ungated leaf of
# the core clock instead of the control root gate.
g115p-spare-check-bad: $(G115P_RUN)/8_eco.odb
	mkdir -p $(G115P)/spare_check
	python3 g115s/spare_faults.py --def $(G115P_SPARE_DEF) --move-input spare_c003_14_sdfhx1/CLK --to clknet_leaf_0_clk \
	    --out $(G115P)/spare_check/ungated.def
	$(G115P_SPARE_CHECK) --def $(G115P)/spare_check/ungated.def >$(G115P)/spare_check/ungated.log; test $$? -eq 1
	cat $(G115P)/spare_check/ungated.log
	grep -q '^spares: flops: FAIL' $(G115P)/spare_check/ungated.log
	rm $(G115P)/spare_check/ungated.def
	@echo "spare check: fails on a spare flop on the ungated clock"

# SAMPLE PORT
# The worst paths from smp_valid at global route, on the released placement, or on the second
# one with G115P_SAMPLE_RUN=$(G115P_SECOND) after make g115p-second.
G115P_SAMPLE_RUN ?= $(G115P)
g115p-sample-port: $(G115P_SAMPLE_RUN)/flow/5_global_route.odb
	(cd $(G115P_SAMPLE_RUN)/tree && KIT=$(KIT) RUN=$(abspath $(G115P_SAMPLE_RUN))/flow THREADS=$(THREADS) \
	    $(PNR) $(abspath g115p/sample_port.tcl)) >$(G115P_SAMPLE_RUN)/flow/sample_port.rpt 2>&1 \
	    || (tail -20 $(G115P_SAMPLE_RUN)/flow/sample_port.rpt; exit 1)
	@grep -E '^u_sample_buffer|^smp_ready' $(G115P_SAMPLE_RUN)/flow/sample_port.rpt | sort -k5 -n | head -3
