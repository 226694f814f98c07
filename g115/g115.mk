# SPEED GRADE G115
# The function of release 1.1 at a core clock of 869 ps, implemented from synthesis in the
# outline and with the pins of release 1.1. The stage scripts of release 1.0 run unchanged
# in a generated tree, in which the grade's constraints and settings take their paths.
G115 = build/g115
G115_TREE = $(G115)/tree
G115_RUN = $(G115)/flow
G115_ABS = $(abspath $(G115_RUN))
G115_PERIOD = 0.869
G115_RTL_PATCH ?= g115/rtl.patch
G115_PATCHES = $(ECO1_PATCHES) $(G115_RTL_PATCH)
G115_ADDED =
G115_OWN = g115/settings.tcl g115/constraints/func.sdc g115/constraints/shift.sdc
# The tree holds what make's own targets read, so that the hand-off runs in it as well; of
# the documents, only the pin table of the integration notes.
G115_COPIED = rtl model tests tools flow eco g115 design.json Makefile
G115_SOURCES = $(shell find $(G115_COPIED) -type f -not -path '*/__pycache__/*' | sort)
G115_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G115)/design.json'))['files']))")
G115_TREE_RTL = $(patsubst $(G115_TREE)/%,%,$(G115_RTL))
G115_ENV = KIT=$(KIT) RUN=$(G115_ABS) THREADS=$(THREADS)
G115_IN = cd $(G115_TREE) && $(G115_ENV)
g115_scripts = $(patsubst flow/settings.tcl,g115/settings.tcl,$(1)) g115/constraints/func.sdc

.PHONY: g115-handoff g115-paths g115-flow-check-bad-log g115-doc-picture g115-result-port
.PHONY: g115-tree g115-synth g115-floorplan g115-scan g115-place g115-cts g115-global-route g115-route g115-final g115 \
    g115-picture g115-equiv g115-equiv-synth g115-bench g115-checks g115-flow-check g115-early g115-buffer-proof

# GENERATED TREE
g115-tree: $(G115)/tree.done
$(G115)/tree.sha: g115/g115.mk g115/design_json.py $(G115_PATCHES) $(G115_OWN) $(G115_SOURCES) doc/pins.rst FORCE
	$(inputs_hash)
$(G115)/tree.done: $(G115)/tree.sha
	rm -rf $(G115_TREE)
	mkdir -p $(G115_TREE)/constraints
	cp -r $(G115_COPIED) $(G115_TREE)/
	for patch in $(G115_PATCHES); do patch -p1 -s -d $(G115_TREE) <$$patch || exit 1; done
	cp g115/settings.tcl $(G115_TREE)/flow/settings.tcl
	cp g115/constraints/func.sdc g115/constraints/shift.sdc $(G115_TREE)/constraints/
	mkdir -p $(G115_TREE)/doc
	cp doc/pins.rst $(G115_TREE)/doc/
	mkdir -p $(G115_TREE)/build
	ln -s $(abspath $(KIT)) $(G115_TREE)/build/kit
	python3 g115/design_json.py --source $(G115_TREE)/design.json --period $(G115_PERIOD) --add $(G115_ADDED) \
	    --out $(G115_TREE)/design.json
	python3 g115/design_json.py --source $(G115_TREE)/design.json --period $(G115_PERIOD) --prefix $(G115_TREE) \
	    --out $(G115)/design.json
	@cd $(G115_TREE) && sha256sum $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	    | sha256sum >$(abspath $(G115))/rtl.sha.new
	@if cmp -s $(G115)/rtl.sha.new $(G115)/rtl.sha; then rm $(G115)/rtl.sha.new; else mv $(G115)/rtl.sha.new $(G115)/rtl.sha; fi
	cp $(G115)/tree.sha $@

# Synthesis follows the content of the grade's RTL alone.
$(G115)/rtl.sha: $(G115)/tree.done ;

# SYNTHESIS
g115-synth: $(G115_RUN)/0_synth.v
$(G115_RUN)/0_synth.sha: $(SYNTH_SCRIPT) $(G115)/rtl.sha g115/constraints/func.sdc $(KIT)/kit.tcl FORCE
	$(inputs_hash)
$(G115_RUN)/0_synth.v: $(G115_RUN)/0_synth.sha
	mkdir -p $(G115_RUN)/synth
	$(G115_IN) SYNTH_DIR=$(G115_ABS)/synth TOP=$(TOP) RTL_FILES="$(G115_TREE_RTL)" SDC=constraints/func.sdc \
	    $(SYNTH) $(SYNTH_SCRIPT) >$(G115_ABS)/0_synth.log 2>&1 || (tail -20 $(G115_RUN)/0_synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(G115_RUN)/synth/results.rpt
	cp $(G115_RUN)/synth/vdsp_tile.v $@

# FLOORPLAN
# The result port's word registers, select flops and selects are then held to the east
# strip at the rows of their pins.
g115-floorplan: $(G115_RUN)/1_floorplan.odb
$(G115_RUN)/1_floorplan.sha: $(call g115_scripts,$(FLOOR_SCRIPTS)) g115/result_port.tcl $(G115_RUN)/0_synth.v FORCE | $(G115)/tree.done
	$(inputs_hash)
$(G115_RUN)/1_floorplan.odb: $(G115_RUN)/1_floorplan.sha
	$(G115_IN) NETLIST=$(G115_ABS)/0_synth.v $(PNR) flow/floorplan.tcl >$(G115_ABS)/1_floorplan.log 2>&1 \
	    || (tail -20 $(G115_RUN)/1_floorplan.log; exit 1)
	grep -E '^(floorplan|centre|channel)' $(G115_RUN)/1_floorplan.log
	$(G115_IN) $(PNR) $(abspath g115/result_port.tcl) >$(G115_ABS)/1_floorplan.port.log 2>&1 \
	    || (tail -20 $(G115_RUN)/1_floorplan.port.log; exit 1)
	grep -E '^result port' $(G115_RUN)/1_floorplan.port.log

# SCAN SWAP
g115-scan: $(G115_RUN)/2_scan.odb
$(G115_RUN)/2_scan.sha: $(call g115_scripts,$(SCAN_SCRIPTS)) $(G115_RUN)/1_floorplan.odb FORCE | $(G115)/tree.done
	$(inputs_hash)
$(G115_RUN)/2_scan.odb: $(G115_RUN)/2_scan.sha
	$(G115_IN) $(PNR) flow/scan_swap.tcl >$(G115_ABS)/2_scan.log 2>&1 || (tail -20 $(G115_RUN)/2_scan.log; exit 1)
	grep '^scan' $(G115_RUN)/2_scan.log

# PLACEMENT WITH SCAN STITCHING
g115-place: $(G115_RUN)/3_place.odb
$(G115_RUN)/3_place.sha: $(call g115_scripts,$(PLACE_SCRIPTS)) $(G115_RUN)/2_scan.odb FORCE | $(G115)/tree.done
	$(inputs_hash)
$(G115_RUN)/3_place.odb: $(G115_RUN)/3_place.sha
	$(G115_IN) $(PNR) flow/place.tcl >$(G115_ABS)/3_place.log 2>&1 || (tail -20 $(G115_RUN)/3_place.log; exit 1)
	cat $(G115_RUN)/3_place.rpt

# CLOCK TREE
g115-cts: $(G115_RUN)/4_cts.odb
$(G115_RUN)/4_cts.sha: $(call g115_scripts,$(CTS_SCRIPTS)) $(G115_RUN)/3_place.odb FORCE | $(G115)/tree.done
	$(inputs_hash)
$(G115_RUN)/4_cts.odb: $(G115_RUN)/4_cts.sha
	$(G115_IN) $(PNR) flow/cts.tcl >$(G115_ABS)/4_cts.log 2>&1 || (tail -20 $(G115_RUN)/4_cts.log; exit 1)
	cat $(G115_RUN)/4_cts.rpt

# GLOBAL ROUTE
g115-global-route: $(G115_RUN)/5_global_route.odb
$(G115_RUN)/5_global_route.sha: $(call g115_scripts,$(GRT_SCRIPTS)) $(G115_RUN)/4_cts.odb FORCE | $(G115)/tree.done
	$(inputs_hash)
$(G115_RUN)/5_global_route.odb: $(G115_RUN)/5_global_route.sha
	$(G115_IN) $(PNR) flow/global_route.tcl >$(G115_ABS)/5_global_route.log 2>&1 \
	    || (tail -20 $(G115_RUN)/5_global_route.log; exit 1)
	cat $(G115_RUN)/5_global_route.rpt

# DETAILED ROUTE
g115-route: $(G115_RUN)/6_route.odb
$(G115_RUN)/6_route.sha: $(call g115_scripts,$(DRT_SCRIPTS)) $(G115_RUN)/5_global_route.odb FORCE | $(G115)/tree.done
	$(inputs_hash)
$(G115_RUN)/6_route.odb: $(G115_RUN)/6_route.sha
	$(G115_IN) $(PNR) flow/detailed_route.tcl >$(G115_ABS)/6_route.log 2>&1 || (tail -20 $(G115_RUN)/6_route.log; exit 1)
	cat $(G115_RUN)/6_route.rpt

# FINAL LAYOUT AND GDS
g115-final: $(G115_RUN)/7_final.odb
$(G115_RUN)/7_final.sha: $(call g115_scripts,$(FINAL_SCRIPTS)) $(G115_RUN)/6_route.odb FORCE | $(G115)/tree.done
	$(inputs_hash)
$(G115_RUN)/7_final.odb: $(G115_RUN)/7_final.sha
	$(G115_IN) $(PNR) flow/final.tcl >$(G115_ABS)/7_final.log 2>&1 || (tail -20 $(G115_RUN)/7_final.log; exit 1)

# ECO ON THE ROUTED LAYOUT
# The last hold misses on the extracted wires are repaired on the routed database, and only
# the nets that the repair touches are routed again.
g115: $(G115_RUN)/8_eco.odb
$(G115_RUN)/8_eco.sha: g115/eco.tcl g115/settings.tcl flow/load.tcl flow/reports.tcl g115/constraints/func.sdc \
    $(G115_RUN)/7_final.odb FORCE | $(G115)/tree.done
	$(inputs_hash)
$(G115_RUN)/8_eco.odb: $(G115_RUN)/8_eco.sha
	$(G115_IN) $(PNR) $(abspath g115/eco.tcl) >$(G115_ABS)/8_eco.log 2>&1 || (tail -20 $(G115_RUN)/8_eco.log; exit 1)
	grep '^eco:' $(G115_RUN)/8_eco.log
	cat $(G115_RUN)/8_eco.rpt

g115-picture: $(G115_RUN)/8_eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(G115_RUN)/8_eco.def IMAGE=$(G115_RUN)/layout.png RESOLUTION=0.25 \
	    $(OPENROAD) flow/picture.tcl >$(G115_RUN)/picture.log 2>&1

# Small copy for the README, drawn fine and scaled down as the release 1.0 picture is.
g115-doc-picture: doc/layout_g115.png
doc/layout_g115.png: flow/picture.tcl flow/scale_picture.py $(G115_RUN)/8_eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(G115_RUN)/8_eco.def IMAGE=$(G115_RUN)/layout.final.png RESOLUTION=0.25 \
	    $(OPENROAD) flow/picture.tcl >$(G115_RUN)/picture.final.log 2>&1
	klayout -zz -rd source=$(G115_RUN)/layout.final.png -rd target=$(G115_RUN)/layout.small.png -rd width=560 \
	    -r flow/scale_picture.py
	@size=$$(stat -c %s $(G115_RUN)/layout.small.png); \
	    if [ $$size -gt 300000 ]; then echo "picture: $$size bytes, over 300 KB"; exit 1; fi
	cp $(G115_RUN)/layout.small.png $@

# EQUIVALENCE
# The final netlist against the grade's RTL, with scan_en held low and without scan_out.
g115-equiv: $(G115_RUN)/8_eco.odb
	$(EQUIV_ENV) RTL_FILES="$(G115_RTL)" HOLD=scan_en=0 REMOVE_PORTS=scan_out \
	    tools/equiv.sh $(G115_RUN)/8_eco.v $(G115_RUN)/synth/stages build/equiv/g115/equiv_final

g115-equiv-synth: $(G115_RUN)/0_synth.v
	$(EQUIV_ENV) RTL_FILES="$(G115_RTL)" tools/equiv.sh $(G115_RUN)/0_synth.v $(G115_RUN)/synth/stages \
	    build/equiv/g115/equiv_synth

# BENCH
# The locked bench on the grade's RTL at the grade's period, at 8 lanes in both simulators
# and at 4 lanes.
g115-bench: $(G115)/tree.done
	cd $(G115_TREE) && tests/run_bench.sh both
	cd $(G115_TREE) && LANES=4 tests/run_bench.sh sim

# FLOW CHECK
# Every stage log and the hand-off's functional constraints at the grade's period, then the
# flow's own check of constraints, supplies and routing in both modes.
G115_HANDOFF ?=
g115-flow-check: $(G115_RUN)/8_eco.odb
	python3 g115/check_period.py --run $(G115_RUN) --period $(G115_PERIOD) \
	    --synthesis "$$(tools/synth_period.sh $(G115_RUN)/0_synth.log)" $(if $(G115_HANDOFF),--handoff $(G115_HANDOFF))
	@status=0; for mode in func shift; do \
	    log=$(G115_ABS)/flow_check.$$mode.log; \
	    ($(G115_IN) PENDING=$(abspath signoff/pending) STAGE=8_eco MODE=$$mode $(PNR) flow/flow_check.tcl) >$$log 2>&1 || status=1; \
	    grep -E '^(PASS|OPEN|FAIL) |^flow check' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

# PROJECT CHECKS ON THE GRADE'S LAYOUT
g115-checks: $(G115_RUN)/8_eco.odb
	@status=0; \
	($(G115_IN) $(OPENROAD) flow/check_outline.tcl) || status=1; \
	($(G115_IN) $(OPENROAD) flow/check_floorplan.tcl) || status=1; \
	for run in $(SKEW_RUNS); do \
	    mode=$${run%/*}; corner=$${run#*/}; log=$(G115_ABS)/skew.$${mode}_$$corner.log; \
	    ($(G115_IN) DB=$(G115_ABS)/8_eco.odb MODE=$$mode CORNER=$$corner $(PNR) flow/skew.tcl) >$$log 2>&1 || status=1; \
	    grep '^skew' $$log || { tail -5 $$log; status=1; }; \
	done; \
	($(G115_IN) NETLIST=$(G115_ABS)/8_eco.v tclsh flow/slvt_share.tcl) || status=1; \
	python3 tests/scan/run_scan.py --netlist $(G115_RUN)/8_eco.v --record $(G115_RUN)/3_place.log \
	    --work $(G115)/scan || status=1; \
	python3 $(G115_TREE)/tests/xcheck/run_xcheck.py --only rtl --work $(abspath $(G115)/xcheck) || status=1; \
	python3 tests/xcheck/run_xcheck.py --only netlist --netlist $(G115_RUN)/0_synth.v --work $(G115)/xcheck || status=1; \
	$(SIGNOFF) run signoff/$(TOP)_g115.toml --only power -D window=load -j 4 --out build/signoff/g115_power_load || status=1; \
	$(SIGNOFF) run signoff/$(TOP)_g115.toml --only power -D window=idle -j 4 --out build/signoff/g115_power_idle || status=1; \
	python3 tests/power/idle_ratio.py --load build/signoff/g115_power_load/report.json \
	    --idle build/signoff/g115_power_idle/report.json || status=1; \
	exit $$status

g115-early: $(G115_RUN)/3_place.odb
	$(SIGNOFF) run signoff/$(TOP)_g115.toml --early $(G115_RUN)/3_place.def -j 4 --out build/signoff/g115_early

# PATH CLASSES
# Worst setup slack of each path class at a stage, for the run record.
G115_STAGE ?= 5_global_route
g115-paths: $(G115_RUN)/$(G115_STAGE).odb
	($(G115_IN) STAGE=$(G115_STAGE) OUT=$(G115_ABS)/$(G115_STAGE).endpoints.rpt $(PNR) $(abspath g115/endpoints.tcl)) \
	    >$(G115_RUN)/$(G115_STAGE).endpoints.log 2>&1 || (tail -20 $(G115_RUN)/$(G115_STAGE).endpoints.log; exit 1)
	python3 g115/path_classes.py $(G115_RUN)/$(G115_STAGE).endpoints.rpt

# HAND-OFF VIEWS
# The hand-off targets run in the grade's tree, where the constraints are the grade's. The
# tree's make keeps its own stage folder, so that no release 1.0 rule there can claim the
# grade's layout and build it again.
G115_HANDOFF_DIR = build/handoff_g115
g115-handoff: $(G115_RUN)/8_eco.odb $(G115)/tree.done
	$(MAKE) --no-print-directory -C $(G115_TREE) handoff HANDOFF=$(abspath $(G115_HANDOFF_DIR)) \
	    HANDOFF_LAYOUT=$(G115_ABS)/8_eco THREADS=4

# The flow check must fail on a stage log of the 1.05 GHz period: a copy of the grade's logs
# with one read of the constraints at 0.952 ns.
g115-flow-check-bad-log: $(G115_RUN)/8_eco.odb
	rm -rf $(G115)/bad_log
	mkdir -p $(G115)/bad_log
	cp $(G115_RUN)/*.log $(G115)/bad_log/
	sed -i '0,/^constraints: core_clk period .*/s//constraints: core_clk period 0.952 ns/' $(G115)/bad_log/4_cts.log
	@if python3 g115/check_period.py --run $(G115)/bad_log --period $(G115_PERIOD) \
	    --synthesis "$$(tools/synth_period.sh $(G115_RUN)/0_synth.log)"; then \
	    echo "g115-flow-check-bad-log: FAIL the check passed a 0.952 ns stage log"; exit 1; \
	else echo "g115-flow-check-bad-log: PASS the check failed on a 0.952 ns stage log"; fi

# RESULT BUFFER PROOF
# The grade's result buffer against release 1.1's from reset, and a mutant of its hold that
# the proof has to reject. ECO 1 leaves the buffer, the package and the clock gate as they
# are in release 1.0, so release 1.1's buffer is read from the project's own rtl/.
g115-buffer-proof: $(KIT)/kit.tcl $(G115)/tree.done
	g115/proof/run_proof.sh . $(G115_TREE) $(G115)/buffer_proof

# Clock to output of every res_data bit at SS, on the parasitics of the grade's last whole
# sign-off run.
g115-result-port: $(G115_RUN)/8_eco.odb
	NETLIST=$(G115_RUN)/8_eco.v SPEF=build/signoff/$(TOP)_g115/parasitics/SS.spef \
	    $(STA) g115/result_port_timing.tcl >$(G115_RUN)/result_port.rpt 2>&1 || (tail -20 $(G115_RUN)/result_port.rpt; exit 1)
	@grep '^res_data' $(G115_RUN)/result_port.rpt | sort -k4 -n -r | awk 'NR == 1 { worst = $$1; late = $$4 } \
	    { sum += $$4; count++ } END { if (count != 256) { print "result port: " count " bits read"; exit 1 } \
	    printf "result port: clock to output at SS, worst %.1f ps (%s), mean %.1f ps over %d bits\n", late, worst, sum / count, count }'
