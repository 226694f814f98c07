# FUNCTIONAL ECO 2: SAT BIT 8
# ECO 2 changes the G115 grade's function. Its patches go onto a copy of the grade's sources,
# and the copy is synthesized with the grade's script and constraints as the reference of
# the metal-only change.
ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
# The model and bench patches join the copy once they are in eco/eco2/.
ECO2_PATCHES = eco/eco2/rtl.patch $(wildcard eco/eco2/model.patch eco/eco2/tb.patch)
ECO2_COPIED = rtl model tests tools design.json
ECO2_SOURCES = $(shell find $(ECO2_COPIED) -type f -not -path '*/__pycache__/*' | sort)
ECO2_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO2)/design.json'))['files']))")

.PHONY: eco2-src eco2-synth eco2-equiv-synth eco2-bench eco2-assertion-mutant

# PATCHED SOURCES
# The copy is built as the grade's tree is, from the project's sources with the grade's
# patches, and then takes ECO 2's. Its design file gives the grade's period, so the bench
# in the copy runs at 0.869 ns.
eco2-src: $(ECO2)/src.done
$(ECO2)/src.sha: eco/eco2.mk g115/g115.mk g115/design_json.py $(G115_PATCHES) $(ECO2_PATCHES) $(ECO2_SOURCES) FORCE
	$(inputs_hash)
$(ECO2)/src.done: $(ECO2)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	for patch in $(G115_PATCHES) $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) <$$patch || exit 1; done
	python3 g115/design_json.py --source $(ECO2_SRC)/design.json --period $(G115_PERIOD) --add $(G115_ADDED) \
	    --out $(ECO2_SRC)/design.json
	python3 g115/design_json.py --source $(ECO2_SRC)/design.json --period $(G115_PERIOD) --prefix $(ECO2_SRC) \
	    --out $(ECO2)/design.json
	@sha256sum $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO2)/design.json'))['files']))") \
	    | sed 's| .*/src/| |' | sha256sum >$(ECO2)/rtl.sha.new
	@if cmp -s $(ECO2)/rtl.sha.new $(ECO2)/rtl.sha; then rm $(ECO2)/rtl.sha.new; else mv $(ECO2)/rtl.sha.new $(ECO2)/rtl.sha; fi
	cp $(ECO2)/src.sha $@

# Synthesis follows the content of the patched RTL alone, not of the bench or the model.
$(ECO2)/rtl.sha: $(ECO2)/src.done ;

# SYNTHESIS OF THE PATCHED RTL
eco2-synth: $(ECO2)/0_synth.v
$(ECO2)/0_synth.sha: $(SYNTH_SCRIPT) $(ECO2)/rtl.sha g115/constraints/func.sdc $(KIT)/kit.tcl FORCE
	$(inputs_hash)
$(ECO2)/0_synth.v: $(ECO2)/0_synth.sha
	mkdir -p $(ECO2)/synth
	SYNTH_DIR=$(ECO2)/synth TOP=$(TOP) RTL_FILES="$(ECO2_RTL)" SDC=g115/constraints/func.sdc \
	    $(SYNTH) $(SYNTH_SCRIPT) >$(ECO2)/0_synth.log 2>&1 || (tail -20 $(ECO2)/0_synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(ECO2)/synth/results.rpt
	@period=$$(tools/synth_period.sh $(ECO2)/0_synth.log) && echo "synthesis period: $$period ns" && \
	    [ "$$period" = "$(G115_PERIOD)" ] || { echo "eco2-synth: not at the grade's period of $(G115_PERIOD) ns"; exit 1; }
	cp $(ECO2)/synth/vdsp_tile.v $@

# EQUIVALENCE
eco2-equiv-synth: $(ECO2)/0_synth.v
	$(EQUIV_ENV) RTL_FILES="$(ECO2_RTL)" tools/equiv.sh $(ECO2)/0_synth.v $(ECO2)/synth/stages $(ECO2)/equiv_synth

# BENCH
# The patched bench on the patched RTL at the grade's period, at 8 lanes in both simulators
# and at 4 lanes.
eco2-bench: $(ECO2)/src.done
	cd $(ECO2_SRC) && tests/run_bench.sh both
	cd $(ECO2_SRC) && LANES=4 tests/run_bench.sh sim

# The gate assertion must fail on a SAT bit 8 that toggles in every cycle: a copy of the
# patched sources with that next state, and one bench run in the simulator.
eco2-assertion-mutant: $(ECO2)/src.done
	rm -rf $(ECO2)/mutant
	mkdir -p $(ECO2)/mutant
	cp -r $(addprefix $(ECO2_SRC)/,$(ECO2_COPIED)) $(ECO2)/mutant/
	sed -i 's/^  assign again_next = .*/  assign again_next = !again;/' $(ECO2)/mutant/rtl/ctrl/vdsp_config.sv
	grep -q '^  assign again_next = !again;' $(ECO2)/mutant/rtl/ctrl/vdsp_config.sv
	@if (cd $(ECO2)/mutant && tests/run_bench.sh sim '+test=registers') >$(ECO2)/mutant.log 2>&1; then \
	    echo "eco2-assertion-mutant: FAIL the bench passed a toggling SAT bit 8"; exit 1; fi
	@grep -q again_gated $(ECO2)/mutant/build/tb/logs/*.sim.log \
	    || { echo "eco2-assertion-mutant: FAIL the bench failed, but not on again_gated"; exit 1; }
	@echo "eco2-assertion-mutant: PASS the bench failed on again_gated"
