# FUNCTIONAL ECO 1: SATURATION STATUS REGISTER
# The release 1.0 sources and layout stay as they are. The patches go onto a copy of the
# sources, the copy is synthesized with the frozen script, and the routed 1.0 database is
# edited into the ECO layout.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_COPIED = rtl model tests tools design.json
ECO1_SOURCES = $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | sort)
ECO1_LIBS = $(KIT)/lib/SS/*_L.lib $(KIT)/lib/SS/*_SL.lib $(KIT)/lib/fakeram_256x64.lib
ECO1_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1)/design.json'))['files']))")

.PHONY: eco1-src eco1-synth eco1-edits eco1 eco1-equiv eco1-bench eco1-checks eco1-early

# PATCHED SOURCES
eco1-src: $(ECO1)/src.done
$(ECO1)/src.sha: eco/eco1.mk $(ECO1_PATCHES) eco/design_json.py $(ECO1_SOURCES) FORCE
	$(inputs_hash)
$(ECO1)/src.done: $(ECO1)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) <$$patch || exit 1; done
	python3 eco/design_json.py --source $(ECO1_SRC)/design.json --prefix $(ECO1_SRC) --out $(ECO1)/design.json
	@sha256sum $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO1)/design.json'))['files']))") \
	    | sed 's| .*/src/| |' | sha256sum >$(ECO1)/rtl.sha.new
	@if cmp -s $(ECO1)/rtl.sha.new $(ECO1)/rtl.sha; then rm $(ECO1)/rtl.sha.new; else mv $(ECO1)/rtl.sha.new $(ECO1)/rtl.sha; fi
	cp $(ECO1)/src.sha $@

# Synthesis follows the content of the patched RTL alone, not of the bench or the model.
$(ECO1)/rtl.sha: $(ECO1)/src.done ;

# SYNTHESIS OF THE PATCHED RTL
eco1-synth: $(ECO1)/0_synth.v
$(ECO1)/0_synth.sha: $(SYNTH_SCRIPT) $(ECO1)/rtl.sha constraints/func.sdc $(KIT)/kit.tcl FORCE
	$(inputs_hash)
$(ECO1)/0_synth.v: $(ECO1)/0_synth.sha
	mkdir -p $(ECO1)/synth
	SYNTH_DIR=$(ECO1)/synth TOP=$(TOP) RTL_FILES="$(ECO1_RTL)" SDC=constraints/func.sdc \
	    $(SYNTH) $(SYNTH_SCRIPT) >$(ECO1)/0_synth.log 2>&1 || (tail -20 $(ECO1)/0_synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(ECO1)/synth/results.rpt
	cp $(ECO1)/synth/vdsp_tile.v $@

# EDITS
# The cells to add and remove, from the routed 1.0 netlist and the patched one.
eco1-edits: $(ECO1)/edits.tcl
$(ECO1)/edits.sha: eco/eco_diff.py eco/eco1/registers.txt $(ECO1)/0_synth.v $(RUN)/7_final.odb FORCE
	$(inputs_hash)
$(ECO1)/edits.tcl: $(ECO1)/edits.sha
	python3 eco/eco_diff.py --routed $(RUN)/7_final.v --new $(ECO1)/0_synth.v --liberty $(ECO1_LIBS) \
	    --force eco/eco1/registers.txt --work $(ECO1)/proof --tcl $@ --summary $(ECO1)/edits.json \
	    >$(ECO1)/edits.log 2>&1 || (tail -20 $(ECO1)/edits.log; exit 1)
	cat $(ECO1)/edits.log

# ECO LAYOUT
eco1: $(ECO1)/8_eco1.odb
$(ECO1)/8_eco1.sha: eco/eco1_layout.tcl flow/settings.tcl flow/load.tcl flow/reports.tcl constraints/func.sdc \
    $(ECO1)/edits.tcl $(RUN)/7_final.odb FORCE
	$(inputs_hash)
$(ECO1)/8_eco1.odb: $(ECO1)/8_eco1.sha
	ECO_RUN=$(ECO1) ECO_STAGE=8_eco1 ECO_EDITS=$(ECO1)/edits.tcl ECO_PREFIX=eco1_ \
	    $(PNR) eco/eco1_layout.tcl >$(ECO1)/8_eco1.log 2>&1 || (tail -20 $(ECO1)/8_eco1.log; exit 1)
	grep -E '^(eco:|scan chain)' $(ECO1)/8_eco1.log
	cat $(ECO1)/8_eco1.rpt

# EQUIVALENCE
# The ECO netlist against the patched RTL, with scan_en held low and without scan_out.
eco1-equiv: $(ECO1)/8_eco1.odb
	$(EQUIV_ENV) RTL_FILES="$(ECO1_RTL)" HOLD=scan_en=0 REMOVE_PORTS=scan_out \
	    tools/equiv.sh $(ECO1)/8_eco1.v $(ECO1)/synth/stages build/equiv/eco1/equiv_final

eco1-equiv-synth: $(ECO1)/0_synth.v
	$(EQUIV_ENV) RTL_FILES="$(ECO1_RTL)" tools/equiv.sh $(ECO1)/0_synth.v $(ECO1)/synth/stages build/equiv/eco1/equiv_synth

# BENCH
# The patched bench on the patched RTL, at 8 lanes in both simulators and at 4 lanes.
eco1-bench: $(ECO1)/src.done
	cd $(ECO1_SRC) && tests/run_bench.sh both
	cd $(ECO1_SRC) && LANES=4 tests/run_bench.sh sim

# PROJECT CHECKS ON THE ECO LAYOUT
# The outline check takes a floorplan of the patched netlist, written by the frozen floorplan
# script into the ECO's own folder.
$(ECO1)/floorplan/1_floorplan.def: $(FLOOR_SCRIPTS) $(ECO1)/0_synth.v
	mkdir -p $(ECO1)/floorplan
	RUN=$(ECO1)/floorplan NETLIST=$(ECO1)/0_synth.v $(PNR) flow/floorplan.tcl >$(ECO1)/floorplan/1_floorplan.log 2>&1 \
	    || (tail -20 $(ECO1)/floorplan/1_floorplan.log; exit 1)

eco1-checks: $(ECO1)/8_eco1.odb $(ECO1)/floorplan/1_floorplan.def
	@status=0; \
	DEF=$(ECO1)/floorplan/1_floorplan.def $(OPENROAD) flow/check_outline.tcl || status=1; \
	DEF=$(ECO1)/8_eco1.unfilled.def $(OPENROAD) flow/check_floorplan.tcl || status=1; \
	for run in $(SKEW_RUNS); do \
	    mode=$${run%/*}; corner=$${run#*/}; log=$(ECO1)/skew.$${mode}_$$corner.log; \
	    DB=$(ECO1)/8_eco1.odb MODE=$$mode CORNER=$$corner $(PNR) flow/skew.tcl >$$log 2>&1 || status=1; \
	    grep '^skew' $$log || { tail -5 $$log; status=1; }; \
	done; \
	NETLIST=$(ECO1)/8_eco1.v tclsh flow/slvt_share.tcl || status=1; \
	python3 tests/scan/run_scan.py --netlist $(ECO1)/8_eco1.v --record $(ECO1)/8_eco1.log --work $(ECO1)/scan || status=1; \
	python3 $(ECO1_SRC)/tests/xcheck/run_xcheck.py --only rtl --work $(abspath $(ECO1)/xcheck) || status=1; \
	python3 tests/xcheck/run_xcheck.py --only netlist --netlist $(ECO1)/0_synth.v --work $(ECO1)/xcheck || status=1; \
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --only power -D window=load -j 4 --out build/signoff/eco1_power_load || status=1; \
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --only power -D window=idle -j 4 --out build/signoff/eco1_power_idle || status=1; \
	python3 tests/power/idle_ratio.py --load build/signoff/eco1_power_load/report.json \
	    --idle build/signoff/eco1_power_idle/report.json || status=1; \
	exit $$status

eco1-early: $(ECO1)/8_eco1.odb
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --early $(ECO1)/8_eco1.def -j 4 --out build/signoff/eco1_early
