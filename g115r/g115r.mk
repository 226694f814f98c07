# RELEASE 1.4 LAYOUT G115R
# The spare-cell base's flow, stage for stage, on the grade's RTL with ECO 2's and ECO 3's
# patches: SAT bit 8 and the register-file rows kept across a core reset, both in the RTL
# and laid out from synthesis. The base's make rules run unchanged in a copy of the project,
# which takes those patches after the grade's own. Every script, setting and constraint is
# the one that built release 1.3 but for one change to the ECO stage (g115r/eco.patch): slew
# is repaired again on the routed wires, since legalization left a hold buffer on a long wire
# past the slow corner's limit in the first layout.
G115R = build/g115r
G115R_TREE = $(G115R)/tree
G115R_COPIED = Makefile rtl model tests tools flow eco g115 g115s constraints signoff design.json
G115R_SOURCES = $(shell find $(G115R_COPIED) -type f -not -path '*/__pycache__/*' | sort)
G115R_RTL_PATCH = g115/rtl.patch eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch eco/eco3/rtl.patch \
    eco/eco3/tb.patch
G115R_MAKE = $(MAKE) --no-print-directory -C $(G115R_TREE) THREADS=$(THREADS) G115_RTL_PATCH="$(G115R_RTL_PATCH)"
G115R_RUN = $(G115R_TREE)/build/g115s/flow
G115R_SYNTH = $(G115R_TREE)/build/g115/flow

.PHONY: g115r-tree g115r g115r-checks g115r-doc-picture g115r-handoff g115r-sample-port g115r-result-port \
    g115r-spare-map

# COPY OF THE PROJECT
# The copy's build folder reads the project's kit, with its record, so that no rule there
# builds the kit again.
g115r-tree: $(G115R)/tree.done
$(G115R)/tree.sha: g115r/g115r.mk g115r/eco.patch $(G115R_SOURCES) doc/pins.rst FORCE
	$(inputs_hash)
$(G115R)/tree.done: $(G115R)/tree.sha $(KIT)/kit.tcl
	rm -rf $(G115R_TREE)/[!b]* $(G115R_TREE)/build/kit $(G115R_TREE)/build/kit.sha
	mkdir -p $(G115R_TREE)/doc $(G115R_TREE)/build
	cp -r $(G115R_COPIED) $(G115R_TREE)/
	patch -p1 -s -d $(G115R_TREE) <g115r/eco.patch
	cp doc/pins.rst $(G115R_TREE)/doc/
	ln -s $(abspath $(KIT)) $(G115R_TREE)/build/kit
	cp -p $(KIT).sha $(G115R_TREE)/build/kit.sha
	cp $(G115R)/tree.sha $@

# LAYOUT
# Every stage of the grade up to the scan swap, then every stage of the base. The copy's
# make keeps its own stage records, so a stage runs again only when its inputs change.
g115r: $(G115R)/tree.done
	$(G115R_MAKE) g115s

# PROJECT CHECKS
# The base's own checks on this layout, each run by the copy's make: spare cells and their
# bad layouts, the flow check, equivalence with the folding of cloned gates and its bad
# netlist, and outline, floorplan, skew, SLVT share, scan shift and spares. The power
# windows are this layout's configuration's, run from here.
G115R_PASSED = spare-check spare-check-bad flow-check equiv declone-bad paths
.PHONY: $(addprefix g115r-,$(G115R_PASSED))
$(addprefix g115r-,$(G115R_PASSED)): g115r-%: $(G115R)/tree.done
	$(G115R_MAKE) g115s-$*
g115r-checks: $(G115R)/tree.done
	$(G115R_MAKE) g115s-checks G115S_POWER_WINDOWS=
	SIGNOFF=$(SIGNOFF) signoff/power_windows.sh $(TOP)_g115r g115r_

# Setup from smp_valid and clock to output of res_data at SS, on the parasitics of the whole
# sign-off run of this layout.
g115r-sample-port g115r-result-port: $(G115R)/tree.done
	$(G115R_MAKE) $(patsubst g115r-%,g115s-%,$@) SAMPLE_RUN=$(abspath build/signoff/$(TOP)_g115r)

# SPARE MAP
# Every spare cell of this layout, written by the base's script. The committed map must be
# the one of this layout; only the name of the DEF that it was read from may differ.
g115r-spare-map: $(G115R)/tree.done
	python3 g115s/spare_map.py --def $(G115R_RUN)/8_eco.def --kit $(KIT) --out g115r/spare_map.csv

# HAND-OFF
# Every view of ECO 2's hand-off, written from this layout with the base's settings, the
# abstract's pins against release 1.2's, and the spare map.
G115R_HANDOFF_DIR ?= build/handoff_g115r
g115r-handoff: THREADS = 4
g115r-handoff: $(G115R)/tree.done g115r/spare_map.csv g115s/spare_map.py
	$(call require_files,$(RELEASE12_LEF),make g115-handoff writes it)
	$(MAKE) --no-print-directory g115s-handoff-views G115S_VIEWS_LAYOUT=$(G115R_RUN)/8_eco \
	    G115S_VIEWS_DIR=$(G115R_HANDOFF_DIR)
	python3 flow/compare_pins.py --lef $(RELEASE12_LEF) $(G115R_HANDOFF_DIR)/$(TOP).lef
	python3 g115s/spare_map.py --def $(G115R_RUN)/8_eco.def --kit $(KIT) --out $(G115R_HANDOFF_DIR)/work/spare_map.csv
	@diff <(sed '1s/ from [^ ]* / /' g115r/spare_map.csv) <(sed '1s/ from [^ ]* / /' $(G115R_HANDOFF_DIR)/work/spare_map.csv) \
	    >/dev/null || { echo "g115r-handoff: FAIL g115r/spare_map.csv is not the map of this layout; make g115r-spare-map"; \
	    exit 1; }
	cp g115r/spare_map.csv $(G115R_HANDOFF_DIR)/

# Small copy of the layout's picture for the README.
g115r-doc-picture: $(G115R)/tree.done
	$(G115R_MAKE) g115s-doc-picture
	cp $(G115R_TREE)/doc/layout_g115s.png doc/layout_g115r.png
