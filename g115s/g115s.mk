# SPARE-CELL BASE G115S
# The grade's function and synthesis, implemented again with spare-cell clusters after the
# first placement, the sample port held to the west strip and scan_en timed in the shift
# mode. The stages run in a generated tree, as the grade's do, and start from the grade's
# scan database, which holds the same netlist, floorplan and scan flops.
G115S = build/g115s
G115S_TREE = $(G115S)/tree
G115S_RUN = $(G115S)/flow
G115S_ABS = $(abspath $(G115S_RUN))
G115S_OWN = g115s/settings.tcl g115s/constraints/func.sdc g115s/constraints/shift.sdc
G115S_COPIED = rtl model tests tools flow eco g115 g115s design.json Makefile
G115S_SOURCES = $(shell find $(G115S_COPIED) -type f -not -path '*/__pycache__/*' | sort)
G115S_ENV = KIT=$(KIT) RUN=$(G115S_ABS) THREADS=$(THREADS)
G115S_IN = cd $(G115S_TREE) && $(G115S_ENV)
G115S_COMMON = g115s/settings.tcl flow/load.tcl flow/reports.tcl g115s/constraints/func.sdc

.PHONY: g115s-tree g115s-global g115s-spares g115s-place g115s-cts g115s-global-route g115s-route g115s-final g115s g115s-doc-picture \
    g115s-picture g115s-early g115s-paths

# GENERATED TREE
g115s-tree: $(G115S)/tree.done
$(G115S)/tree.sha: g115s/g115s.mk g115/design_json.py $(G115_PATCHES) $(G115S_OWN) $(G115S_SOURCES) doc/pins.rst FORCE
	$(inputs_hash)
$(G115S)/tree.done: $(G115S)/tree.sha
	rm -rf $(G115S_TREE)
	mkdir -p $(G115S_TREE)/constraints
	cp -r $(G115S_COPIED) $(G115S_TREE)/
	for patch in $(G115_PATCHES); do patch -p1 -s -d $(G115S_TREE) <$$patch || exit 1; done
	cp g115s/settings.tcl $(G115S_TREE)/flow/settings.tcl
	cp g115s/constraints/func.sdc g115s/constraints/shift.sdc $(G115S_TREE)/constraints/
	mkdir -p $(G115S_TREE)/doc
	cp doc/pins.rst $(G115S_TREE)/doc/
	mkdir -p $(G115S_TREE)/build
	ln -s $(abspath $(KIT)) $(G115S_TREE)/build/kit
	python3 g115/design_json.py --source $(G115S_TREE)/design.json --period $(G115_PERIOD) \
	    --out $(G115S_TREE)/design.json
	python3 g115/design_json.py --source $(G115S_TREE)/design.json --period $(G115_PERIOD) --prefix $(G115S_TREE) \
	    --out $(G115S)/design.json
	cp $(G115S)/tree.sha $@

# SCAN DATABASE OF THE GRADE
$(G115S_RUN)/2_scan.odb: $(G115_RUN)/2_scan.odb
	mkdir -p $(G115S_RUN)
	cp $< $@

# FIRST PLACEMENT
g115s-global: $(G115S_RUN)/3s_global.odb
$(G115S_RUN)/3s_global.sha: $(G115S_COMMON) g115s/global_place.tcl $(G115S_RUN)/2_scan.odb FORCE | $(G115S)/tree.done
	$(inputs_hash)
$(G115S_RUN)/3s_global.odb: $(G115S_RUN)/3s_global.sha
	$(G115S_IN) $(PNR) $(abspath g115s/global_place.tcl) >$(G115S_ABS)/3s_global.log 2>&1 \
	    || (tail -20 $(G115S_ABS)/3s_global.log; exit 1)

# SPARE CLUSTERS AND ENTRY GATES
g115s-spares: $(G115S_RUN)/3s_spares.odb
$(G115S_RUN)/3s_spares.sha: $(G115S_COMMON) g115s/spares.tcl $(G115S_RUN)/3s_global.odb FORCE | $(G115S)/tree.done
	$(inputs_hash)
$(G115S_RUN)/3s_spares.odb: $(G115S_RUN)/3s_spares.sha
	$(G115S_IN) $(PNR) $(abspath g115s/spares.tcl) >$(G115S_ABS)/3s_spares.log 2>&1 \
	    || (tail -20 $(G115S_ABS)/3s_spares.log; exit 1)
	grep -E '^(spares|entry gates):' $(G115S_RUN)/3s_spares.log

# PLACEMENT WITH SCAN STITCHING
g115s-place: $(G115S_RUN)/3_place.odb
$(G115S_RUN)/3_place.sha: $(G115S_COMMON) g115s/place.tcl flow/scan_stitch.tcl $(G115S_RUN)/3s_spares.odb FORCE \
    | $(G115S)/tree.done
	$(inputs_hash)
$(G115S_RUN)/3_place.odb: $(G115S_RUN)/3_place.sha
	$(G115S_IN) $(PNR) $(abspath g115s/place.tcl) >$(G115S_ABS)/3_place.log 2>&1 || (tail -20 $(G115S_ABS)/3_place.log; exit 1)
	cat $(G115S_RUN)/3_place.rpt

# CLOCK TREE
g115s-cts: $(G115S_RUN)/4_cts.odb
$(G115S_RUN)/4_cts.sha: $(G115S_COMMON) g115s/cts.tcl $(G115S_RUN)/3_place.odb FORCE | $(G115S)/tree.done
	$(inputs_hash)
$(G115S_RUN)/4_cts.odb: $(G115S_RUN)/4_cts.sha
	$(G115S_IN) $(PNR) $(abspath g115s/cts.tcl) >$(G115S_ABS)/4_cts.log 2>&1 || (tail -20 $(G115S_ABS)/4_cts.log; exit 1)
	cat $(G115S_RUN)/4_cts.rpt

# GLOBAL ROUTE
g115s-global-route: $(G115S_RUN)/5_global_route.odb
$(G115S_RUN)/5_global_route.sha: $(G115S_COMMON) g115s/global_route.tcl $(G115S_RUN)/4_cts.odb FORCE | $(G115S)/tree.done
	$(inputs_hash)
$(G115S_RUN)/5_global_route.odb: $(G115S_RUN)/5_global_route.sha
	$(G115S_IN) $(PNR) $(abspath g115s/global_route.tcl) >$(G115S_ABS)/5_global_route.log 2>&1 \
	    || (tail -20 $(G115S_ABS)/5_global_route.log; exit 1)
	cat $(G115S_RUN)/5_global_route.rpt

# DETAILED ROUTE
g115s-route: $(G115S_RUN)/6_route.odb
$(G115S_RUN)/6_route.sha: $(G115S_COMMON) flow/detailed_route.tcl $(G115S_RUN)/5_global_route.odb FORCE | $(G115S)/tree.done
	$(inputs_hash)
$(G115S_RUN)/6_route.odb: $(G115S_RUN)/6_route.sha
	$(G115S_IN) $(PNR) flow/detailed_route.tcl >$(G115S_ABS)/6_route.log 2>&1 || (tail -20 $(G115S_ABS)/6_route.log; exit 1)
	cat $(G115S_RUN)/6_route.rpt

# FINAL LAYOUT AND GDS
g115s-final: $(G115S_RUN)/7_final.odb
$(G115S_RUN)/7_final.sha: $(G115S_COMMON) flow/final.tcl $(G115S_RUN)/6_route.odb FORCE | $(G115S)/tree.done
	$(inputs_hash)
$(G115S_RUN)/7_final.odb: $(G115S_RUN)/7_final.sha
	$(G115S_IN) $(PNR) flow/final.tcl >$(G115S_ABS)/7_final.log 2>&1 || (tail -20 $(G115S_ABS)/7_final.log; exit 1)

# ECO ON THE ROUTED LAYOUT
# Slew repair and hold padding on the extracted wires, with only the touched nets routed again.
g115s: $(G115S_RUN)/8_eco.odb
$(G115S_RUN)/8_eco.sha: $(G115S_COMMON) g115s/eco.tcl $(G115S_RUN)/7_final.odb FORCE | $(G115S)/tree.done
	$(inputs_hash)
$(G115S_RUN)/8_eco.odb: $(G115S_RUN)/8_eco.sha
	$(G115S_IN) $(PNR) $(abspath g115s/eco.tcl) >$(G115S_ABS)/8_eco.log 2>&1 || (tail -20 $(G115S_ABS)/8_eco.log; exit 1)
	grep '^eco:' $(G115S_RUN)/8_eco.log
	cat $(G115S_RUN)/8_eco.rpt

g115s-picture: $(G115S_RUN)/8_eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(G115S_RUN)/8_eco.def IMAGE=$(G115S_RUN)/layout.png RESOLUTION=0.25 \
	    $(OPENROAD) flow/picture.tcl >$(G115S_RUN)/picture.log 2>&1

# PATH CLASSES
G115S_STAGE ?= 5_global_route
g115s-paths: $(G115S_RUN)/$(G115S_STAGE).odb
	($(G115S_IN) STAGE=$(G115S_STAGE) OUT=$(G115S_ABS)/$(G115S_STAGE).endpoints.rpt $(PNR) $(abspath g115/endpoints.tcl)) \
	    >$(G115S_RUN)/$(G115S_STAGE).endpoints.log 2>&1 || (tail -20 $(G115S_RUN)/$(G115S_STAGE).endpoints.log; exit 1)
	python3 g115/path_classes.py $(G115S_RUN)/$(G115S_STAGE).endpoints.rpt

# SPARE CELLS
G115S_SPARE_DEF ?= $(G115S_RUN)/8_eco.def
G115S_SPARE_WORK ?= $(G115S)/spare_check
G115S_SPARE_CHECK = python3 g115s/check_spares.py --kit $(KIT) --settings g115s/settings.tcl

.PHONY: g115s-spare-check g115s-spare-check-bad g115s-spare-map g115s-equiv g115s-declone-bad g115s-flow-check g115s-checks
g115s-spare-check: $(G115S_RUN)/8_eco.odb
	$(G115S_SPARE_CHECK) --def $(G115S_SPARE_DEF)

# A cluster of the west strip deleted leaves a 60 um gap, and a gate input moved to the next
# cluster's tie net must fail the check on the item concerned.
g115s-spare-check-bad: $(G115S_RUN)/8_eco.odb
	mkdir -p $(G115S_SPARE_WORK)
	python3 g115s/spare_faults.py --def $(G115S_SPARE_DEF) --drop-cluster 002 --out $(G115S_SPARE_WORK)/dropped.def
	$(G115S_SPARE_CHECK) --def $(G115S_SPARE_WORK)/dropped.def >$(G115S_SPARE_WORK)/dropped.log; test $$? -eq 1
	cat $(G115S_SPARE_WORK)/dropped.log
	grep -q '^spares: reach: FAIL' $(G115S_SPARE_WORK)/dropped.log
	python3 g115s/spare_faults.py --def $(G115S_SPARE_DEF) --move-input spare_c003_06_aoi22x1/B2 --to spare_c004_tie_lo \
	    --out $(G115S_SPARE_WORK)/rewired.def
	$(G115S_SPARE_CHECK) --def $(G115S_SPARE_WORK)/rewired.def >$(G115S_SPARE_WORK)/rewired.log; test $$? -eq 1
	cat $(G115S_SPARE_WORK)/rewired.log
	grep -q '^spares: ties: FAIL' $(G115S_SPARE_WORK)/rewired.log
	rm $(G115S_SPARE_WORK)/dropped.def $(G115S_SPARE_WORK)/rewired.def
	@echo "spare check: fails on both bad layouts"

# The spare map is committed with the base and written again whenever its layout changes.
g115s-spare-map: $(G115S_RUN)/8_eco.odb
	python3 g115s/spare_map.py --def $(G115S_SPARE_DEF) --kit $(KIT) --out g115s/spare_map.csv

# EQUIVALENCE
# The base's final netlist against the grade's RTL, with scan_en held low and without
# scan_out. The spare cells drive nothing. The equivalence checker relates no registers
# behind a cloned clock gate, so each clone is first folded into its original. A clone is
# folded only with its original's master, clock and test enable, and with an enable that is
# the original's or is proved equal to it for every register state and input.
G115S_FOLD = python3 g115s/declone.py
g115s-equiv: $(G115S_RUN)/8_eco.odb $(G115_RUN)/0_synth.v
	mkdir -p $(G115S)/equiv
	$(G115S_FOLD) --netlist $(G115S_RUN)/8_eco.v --out $(G115S)/equiv/8_eco.folded.v --pairs $(G115S)/equiv/pairs.txt
	g115s/prove_pairs.sh $(G115S_RUN)/8_eco.v $(G115S)/equiv/pairs.txt $(G115S)/equiv/pairs
	$(EQUIV_ENV) RTL_FILES="$(G115_RTL)" HOLD=scan_en=0 REMOVE_PORTS=scan_out \
	    tools/equiv.sh $(G115S)/equiv/8_eco.folded.v $(G115_RUN)/synth/stages build/equiv/g115s/equiv_final

# The folding must not go through for a clone that takes another entry's enable.
g115s-declone-bad: $(G115S_RUN)/8_eco.odb
	mkdir -p $(G115S)/equiv_bad
	python3 g115s/declone_fault.py --netlist $(G115S_RUN)/8_eco.v --out $(G115S)/equiv_bad/bad.v
	@if $(G115S_FOLD) --netlist $(G115S)/equiv_bad/bad.v --out $(G115S)/equiv_bad/bad.folded.v \
	    --pairs $(G115S)/equiv_bad/pairs.txt && g115s/prove_pairs.sh $(G115S)/equiv_bad/bad.v \
	    $(G115S)/equiv_bad/pairs.txt $(G115S)/equiv_bad/pairs; then \
	    echo "g115s-declone-bad: FAIL a clone on another entry's enable was folded"; exit 1; \
	else echo "g115s-declone-bad: PASS the folding refused a clone on another entry's enable"; fi
	rm -f $(G115S)/equiv_bad/bad.v $(G115S)/equiv_bad/bad.folded.v

g115s-early: $(G115S_RUN)/3_place.odb
	$(SIGNOFF) run signoff/$(TOP)_g115s.toml --early $(G115S_RUN)/3_place.def -j 4 --out build/signoff/g115s_early

# FLOW CHECK
# Every stage log at the grade's period (the floorplan and scan stages are the grade's),
# then the flow's own check of constraints, supplies and routing in both modes.
g115s-flow-check: $(G115S_RUN)/8_eco.odb
	rm -rf $(G115S)/period
	mkdir -p $(G115S)/period
	cp $(G115_RUN)/1_floorplan.log $(G115_RUN)/2_scan.log $(G115S)/period/
	cd $(G115S_RUN) && cp 3_place.log 4_cts.log 5_global_route.log 6_route.log 7_final.log 8_eco.log $(abspath $(G115S))/period/
	python3 g115/check_period.py --run $(G115S)/period --period $(G115_PERIOD) \
	    --synthesis "$$(tools/synth_period.sh $(G115_RUN)/0_synth.log)"
	@status=0; for mode in func shift; do \
	    log=$(G115S_ABS)/flow_check.$$mode.log; \
	    ($(G115S_IN) PENDING=$(abspath signoff/pending) STAGE=8_eco MODE=$$mode $(PNR) flow/flow_check.tcl) >$$log 2>&1 || status=1; \
	    grep -E '^(PASS|OPEN|FAIL) |^flow check' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

# PROJECT CHECKS ON THE BASE'S LAYOUT
# The outline check reads the grade's floorplan, which the base shares. A copy of the project
# that builds another layout with these rules empties G115S_POWER_WINDOWS and runs the power
# windows of its own configuration itself.
G115S_POWER_WINDOWS ?= $(TOP)_g115s g115s_
g115s-checks: $(G115S_RUN)/8_eco.odb
	@status=0; \
	($(G115S_IN) DEF=$(G115_ABS)/1_floorplan.def $(OPENROAD) flow/check_outline.tcl) || status=1; \
	($(G115S_IN) $(OPENROAD) $(abspath g115s/check_floorplan.tcl)) || status=1; \
	for run in $(SKEW_RUNS); do \
	    mode=$${run%/*}; corner=$${run#*/}; log=$(G115S_ABS)/skew.$${mode}_$$corner.log; \
	    ($(G115S_IN) DB=$(G115S_ABS)/8_eco.odb MODE=$$mode CORNER=$$corner $(PNR) flow/skew.tcl) >$$log 2>&1 || status=1; \
	    grep '^skew' $$log || { tail -5 $$log; status=1; }; \
	done; \
	($(G115S_IN) NETLIST=$(G115S_ABS)/8_eco.v tclsh flow/slvt_share.tcl) || status=1; \
	python3 tests/scan/run_scan.py --netlist $(G115S_RUN)/8_eco.v --record $(G115S_RUN)/3_place.log \
	    --work $(G115S)/scan || status=1; \
	$(G115S_SPARE_CHECK) --def $(G115S_SPARE_DEF) || status=1; \
	if [ -n "$(G115S_POWER_WINDOWS)" ]; then \
	    SIGNOFF=$(SIGNOFF) signoff/power_windows.sh $(G115S_POWER_WINDOWS) || status=1; \
	else echo "g115s-checks: the power windows are run by the caller"; fi; \
	exit $$status

# Small copy of the base's picture for the README, drawn as the grade's is.
g115s-doc-picture: doc/layout_g115s.png
doc/layout_g115s.png: flow/picture.tcl flow/scale_picture.py $(G115S_RUN)/8_eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(G115S_RUN)/8_eco.def IMAGE=$(G115S_RUN)/layout.final.png RESOLUTION=0.25 \
	    $(OPENROAD) flow/picture.tcl >$(G115S_RUN)/picture.final.log 2>&1
	klayout -zz -rd source=$(G115S_RUN)/layout.final.png -rd target=$(G115S_RUN)/layout.small.png -rd width=560 \
	    -r flow/scale_picture.py
	@size=$$(stat -c %s $(G115S_RUN)/layout.small.png); \
	    if [ $$size -gt 300000 ]; then echo "picture: $$size bytes, over 300 KB"; exit 1; fi
	cp $(G115S_RUN)/layout.small.png $@

# Setup from smp_valid at SS, on the parasitics of a sign-off run of the base (SAMPLE_RUN).
SAMPLE_RUN ?= build/signoff/$(TOP)_g115s
g115s-sample-port: $(G115S_RUN)/8_eco.odb
	NETLIST=$(G115S_RUN)/8_eco.v SPEF=$(SAMPLE_RUN)/parasitics/SS.spef SDC=g115s/constraints/func.sdc \
	    $(STA) g115s/sample_port_timing.tcl >$(G115S_RUN)/sample_port.rpt 2>&1 || (tail -20 $(G115S_RUN)/sample_port.rpt; exit 1)
	@grep -E '^(u_sample_buffer|smp_ready)' $(G115S_RUN)/sample_port.rpt | sort -k5 -n | head -4

# Clock to output of every res_data bit at SS, on the parasitics of a sign-off run of the
# base (SAMPLE_RUN), with the grade's script.
g115s-result-port: $(G115S_RUN)/8_eco.odb
	NETLIST=$(G115S_RUN)/8_eco.v SPEF=$(SAMPLE_RUN)/parasitics/SS.spef \
	    $(STA) g115/result_port_timing.tcl >$(G115S_RUN)/result_port.rpt 2>&1 || (tail -20 $(G115S_RUN)/result_port.rpt; exit 1)
	@grep '^res_data' $(G115S_RUN)/result_port.rpt | sort -k4 -n -r | awk 'NR == 1 { worst = $$1; late = $$4 } \
	    { sum += $$4; count++ } END { if (count != 256) { print "result port: " count " bits read"; exit 1 } \
	    printf "result port: clock to output at SS, worst %.1f ps (%s), mean %.1f ps over %d bits\n", late, worst, sum / count, count }'
