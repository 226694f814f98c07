# FUNCTIONAL CHANGE ECO 3: REGISTER-FILE ROWS KEPT ACROSS A CORE RESET
# ECO 3 takes reset out of the enable of each row's clock gate, so that a core reset no
# longer writes the rows. Its patches go onto a copy of ECO 2's sources. Release 1.4's layout
# (g115r/g115r.mk) is built from the same patches, and its sign-off reads this copy's design
# file and bench.
ECO3 = build/eco3
ECO3_SRC = $(ECO3)/src
ECO3_PATCHES = eco/eco3/rtl.patch $(wildcard eco/eco3/model.patch eco/eco3/tb.patch)
ECO3_SOURCES = $(shell find $(ECO2_COPIED) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco3-src eco3-bench eco3-bench-before

# PATCHED SOURCES
# The copy is built as ECO 2's is, from the project's sources with the grade's and ECO 2's
# patches, and then takes ECO 3's. Its design file gives the grade's period.
eco3-src: $(ECO3)/src.done
$(ECO3)/src.sha: eco/eco3.mk eco/eco2.mk g115/g115.mk g115/design_json.py $(G115_PATCHES) $(ECO2_PATCHES) \
    $(ECO3_PATCHES) $(ECO3_SOURCES) FORCE
	$(inputs_hash)
$(ECO3)/src.done: $(ECO3)/src.sha
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO2_COPIED) $(ECO3_SRC)/
	for patch in $(G115_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SRC) <$$patch || exit 1; done
	python3 g115/design_json.py --source $(ECO3_SRC)/design.json --period $(G115_PERIOD) --add $(G115_ADDED) \
	    --out $(ECO3_SRC)/design.json
	python3 g115/design_json.py --source $(ECO3_SRC)/design.json --period $(G115_PERIOD) --prefix $(ECO3_SRC) \
	    --out $(ECO3)/design.json
	cp $(ECO3)/src.sha $@

# BENCH
# The patched bench on the patched RTL at the grade's period, at 8 lanes in both simulators
# and at 4 lanes.
eco3-bench: $(ECO3)/src.done
	cd $(ECO3_SRC) && tests/run_bench.sh both
	cd $(ECO3_SRC) && LANES=4 tests/run_bench.sh sim

# The bench's row check must fail on ECO 2's RTL: a copy of the patched sources without ECO
# 3's RTL patch, whose resets run is run at 8 and at 4 lanes in the simulator.
ECO3_BEFORE = $(ECO3)/before
ECO3_ROW_CHECK = rows after a core reset of 16 cycles: row
eco3-bench-before: $(ECO3)/src.done
	rm -rf $(ECO3_BEFORE)
	mkdir -p $(ECO3_BEFORE)
	cp -r $(addprefix $(ECO3_SRC)/,$(ECO2_COPIED)) $(ECO3_BEFORE)/
	patch -p1 -R -s -d $(ECO3_BEFORE) <eco/eco3/rtl.patch
	grep -q -F '.enable      (reset || port0_hit || port1_hit),' $(ECO3_BEFORE)/rtl/ctrl/vdsp_register_file.sv
	@for lanes in 8 4; do \
	    if (cd $(ECO3_BEFORE) && LANES=$$lanes tests/run_bench.sh sim '+test=resets') \
	        >$(ECO3_BEFORE)/lanes$$lanes.log 2>&1; then \
	        echo "eco3-bench-before: FAIL the bench passed ECO 2's rows at $$lanes lanes"; exit 1; fi; \
	    grep -q '$(ECO3_ROW_CHECK)' $(ECO3_BEFORE)/lanes$$lanes.log \
	        || { echo "eco3-bench-before: FAIL the bench failed at $$lanes lanes, but not on the rows"; exit 1; }; \
	    grep -m 2 '$(ECO3_ROW_CHECK)' $(ECO3_BEFORE)/lanes$$lanes.log; \
	    echo "eco3-bench-before: PASS the bench fails ECO 2's rows after a core reset at $$lanes lanes"; \
	done
