# POWER-RECOVERED RESPIN G115P
# ECO 2's function synthesized from RTL at the grade's period, implemented in release 1.3's
# outline and pins with the base's spare clusters and shift timing, and with the clock and
# register changes of the plan's power levers. The stages run in a generated tree of their
# own, which takes the grade's patches, ECO 2's patches and the respin's own RTL patch.
# The tree holds the sources, the bench and the flow scripts, which the stages read from it;
# the respin's own scripts and settings are read from the project's root, and each stage
# follows their content.
G115P = build/g115p
G115P_TREE = $(G115P)/tree
G115P_RUN = $(G115P)/flow
G115P_ABS = $(abspath $(G115P_RUN))
G115P_RTL_PATCH = g115p/rtl.patch
G115P_PATCHES = $(G115_PATCHES) $(ECO2_PATCHES) $(G115P_RTL_PATCH)
G115P_OWN = g115s/constraints/func.sdc g115s/constraints/shift.sdc
G115P_COPIED = rtl model tests tools flow design.json
G115P_SOURCES = $(shell find $(G115P_COPIED) -type f -not -path '*/__pycache__/*' | sort)
G115P_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G115P)/design.json'))['files']))")
G115P_TREE_RTL = $(patsubst $(G115P_TREE)/%,%,$(G115P_RTL))
G115P_ENV = KIT=$(KIT) RUN=$(G115P_ABS) THREADS=$(THREADS)
G115P_IN = cd $(G115P_TREE) && $(G115P_ENV)
G115P_COMMON = g115p/settings.tcl flow/load.tcl flow/reports.tcl g115s/constraints/func.sdc

.PHONY: g115p-tree g115p-synth g115p-floorplan g115p-scan g115p-global g115p-spares g115p-place g115p-cts \
    g115p-global-route g115p-route g115p-final g115p g115p-picture g115p-doc-picture g115p-paths

# GENERATED TREE
g115p-tree: $(G115P)/tree.done
$(G115P)/tree.sha: g115p/g115p.mk g115/design_json.py $(G115P_PATCHES) $(G115P_OWN) $(G115P_SOURCES) doc/pins.rst FORCE
	$(inputs_hash)
$(G115P)/tree.done: $(G115P)/tree.sha
	rm -rf $(G115P_TREE)
	mkdir -p $(G115P_TREE)/constraints
	cp -r $(G115P_COPIED) $(G115P_TREE)/
	for patch in $(G115P_PATCHES); do patch -p1 -s -d $(G115P_TREE) <$$patch || exit 1; done
	ln -sfn $(abspath g115p/settings.tcl) $(G115P_TREE)/flow/settings.tcl
	cp g115s/constraints/func.sdc g115s/constraints/shift.sdc $(G115P_TREE)/constraints/
	mkdir -p $(G115P_TREE)/doc
	cp doc/pins.rst $(G115P_TREE)/doc/
	mkdir -p $(G115P_TREE)/build
	ln -s $(abspath $(KIT)) $(G115P_TREE)/build/kit
	python3 g115/design_json.py --source $(G115P_TREE)/design.json --period $(G115_PERIOD) --add $(G115_ADDED) \
	    --out $(G115P_TREE)/design.json
	python3 g115/design_json.py --source $(G115P_TREE)/design.json --period $(G115_PERIOD) --prefix $(G115P_TREE) \
	    --out $(G115P)/design.json
	@cd $(G115P_TREE) && sha256sum $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	    | sha256sum >$(abspath $(G115P))/rtl.sha.new
	@if cmp -s $(G115P)/rtl.sha.new $(G115P)/rtl.sha; then rm $(G115P)/rtl.sha.new; else mv $(G115P)/rtl.sha.new $(G115P)/rtl.sha; fi
	cp $(G115P)/tree.sha $@

# Synthesis follows the content of the respin's RTL alone.
$(G115P)/rtl.sha: $(G115P)/tree.done ;

# SYNTHESIS
g115p-synth: $(G115P_RUN)/0_synth.v
$(G115P_RUN)/0_synth.sha: $(SYNTH_SCRIPT) $(G115P)/rtl.sha g115s/constraints/func.sdc $(KIT)/kit.tcl FORCE
	$(inputs_hash)
$(G115P_RUN)/0_synth.v: $(G115P_RUN)/0_synth.sha
	mkdir -p $(G115P_RUN)/synth
	$(G115P_IN) SYNTH_DIR=$(G115P_ABS)/synth TOP=$(TOP) RTL_FILES="$(G115P_TREE_RTL)" SDC=constraints/func.sdc \
	    $(SYNTH) $(SYNTH_SCRIPT) >$(G115P_ABS)/0_synth.log 2>&1 || (tail -20 $(G115P_RUN)/0_synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(G115P_RUN)/synth/results.rpt
	@period=$$(tools/synth_period.sh $(G115P_RUN)/0_synth.log) && echo "synthesis period: $$period ns" && \
	    [ "$$period" = "$(G115_PERIOD)" ] || { echo "g115p-synth: not at the grade's period of $(G115_PERIOD) ns"; exit 1; }
	cp $(G115P_RUN)/synth/vdsp_tile.v $@

# STAGES
# Each stage runs a script from the project's root in the tree, whose flow/settings.tcl is
# the respin's. Arguments: stage, script, stage read, report lines to print.
define g115p_stage
$(G115P_RUN)/$(1).sha: $(G115P_COMMON) $(2) $(G115P_RUN)/$(3) FORCE | $(G115P)/tree.done
	$$(inputs_hash)
$(G115P_RUN)/$(1).odb: $(G115P_RUN)/$(1).sha
	$$(G115P_IN) $(4) $$(PNR) $(abspath $(2)) >$(G115P_ABS)/$(1).log 2>&1 || (tail -20 $(G115P_ABS)/$(1).log; exit 1)
	@if [ -f $(G115P_RUN)/$(1).rpt ]; then cat $(G115P_RUN)/$(1).rpt; fi
endef

# FLOORPLAN
# The floorplan, pins, grid and result port regions are the grade's.
$(G115P_RUN)/1_floorplan.sha: $(filter-out flow/settings.tcl,$(FLOOR_SCRIPTS)) g115p/settings.tcl g115/result_port.tcl $(G115P_RUN)/0_synth.v FORCE \
    | $(G115P)/tree.done
	$(inputs_hash)
$(G115P_RUN)/1_floorplan.odb: $(G115P_RUN)/1_floorplan.sha
	$(G115P_IN) NETLIST=$(G115P_ABS)/0_synth.v $(PNR) flow/floorplan.tcl >$(G115P_ABS)/1_floorplan.log 2>&1 \
	    || (tail -20 $(G115P_RUN)/1_floorplan.log; exit 1)
	grep -E '^(floorplan|centre|channel)' $(G115P_RUN)/1_floorplan.log
	$(G115P_IN) $(PNR) $(abspath g115/result_port.tcl) >$(G115P_ABS)/1_floorplan.port.log 2>&1 \
	    || (tail -20 $(G115P_RUN)/1_floorplan.port.log; exit 1)
	grep -E '^result port' $(G115P_RUN)/1_floorplan.port.log

# LAYOUT STAGES
$(eval $(call g115p_stage,2_scan,flow/scan_swap.tcl,1_floorplan.odb))
$(eval $(call g115p_stage,3s_global,g115p/global_place.tcl,2_scan.odb))
$(eval $(call g115p_stage,3s_spares,g115p/spares.tcl,3s_global.odb))
$(eval $(call g115p_stage,3_place,g115s/place.tcl,3s_spares.odb))
$(G115P_RUN)/3_place.sha: flow/scan_stitch.tcl
$(eval $(call g115p_stage,4_cts,g115p/cts.tcl,3_place.odb))
$(eval $(call g115p_stage,5_global_route,g115p/global_route.tcl,4_cts.odb))
$(eval $(call g115p_stage,6_route,flow/detailed_route.tcl,5_global_route.odb))
$(eval $(call g115p_stage,7_final,flow/final.tcl,6_route.odb))
$(eval $(call g115p_stage,8_eco,g115p/eco.tcl,7_final.odb))

g115p-floorplan: $(G115P_RUN)/1_floorplan.odb
g115p-scan: $(G115P_RUN)/2_scan.odb
g115p-global: $(G115P_RUN)/3s_global.odb
g115p-spares: $(G115P_RUN)/3s_spares.odb
g115p-place: $(G115P_RUN)/3_place.odb
g115p-cts: $(G115P_RUN)/4_cts.odb
g115p-global-route: $(G115P_RUN)/5_global_route.odb
g115p-route: $(G115P_RUN)/6_route.odb
g115p-final: $(G115P_RUN)/7_final.odb
g115p: $(G115P_RUN)/8_eco.odb

g115p-picture: $(G115P_RUN)/8_eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(G115P_RUN)/8_eco.def IMAGE=$(G115P_RUN)/layout.png RESOLUTION=0.25 \
	    $(OPENROAD) flow/picture.tcl >$(G115P_RUN)/picture.log 2>&1

g115p-doc-picture: doc/layout_g115p.png
doc/layout_g115p.png: flow/picture.tcl flow/scale_picture.py $(G115P_RUN)/8_eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(G115P_RUN)/8_eco.def IMAGE=$(G115P_RUN)/layout.final.png RESOLUTION=0.25 \
	    $(OPENROAD) flow/picture.tcl >$(G115P_RUN)/picture.final.log 2>&1
	klayout -zz -rd source=$(G115P_RUN)/layout.final.png -rd target=$(G115P_RUN)/layout.small.png -rd width=560 \
	    -r flow/scale_picture.py
	@size=$$(stat -c %s $(G115P_RUN)/layout.small.png); \
	    if [ $$size -gt 300000 ]; then echo "picture: $$size bytes, over 300 KB"; exit 1; fi
	cp $(G115P_RUN)/layout.small.png $@

# PATH CLASSES
G115P_STAGE ?= 5_global_route
g115p-paths: $(G115P_RUN)/$(G115P_STAGE).odb
	($(G115P_IN) STAGE=$(G115P_STAGE) OUT=$(G115P_ABS)/$(G115P_STAGE).endpoints.rpt $(PNR) $(abspath g115/endpoints.tcl)) \
	    >$(G115P_RUN)/$(G115P_STAGE).endpoints.log 2>&1 || (tail -20 $(G115P_RUN)/$(G115P_STAGE).endpoints.log; exit 1)
	python3 g115/path_classes.py $(G115P_RUN)/$(G115P_STAGE).endpoints.rpt

