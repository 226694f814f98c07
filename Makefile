include tools/tools.mk

export TMPDIR = /tmp
export KIT = build/kit
export RUN ?= build/flow
export THREADS

OPENROAD = openroad -exit -no_splash -threads 4
SIGNOFF = signoff
TOP = vdsp_tile

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOOR_SCRIPTS = flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
    flow/channel_taps.tcl flow/regions.tcl flow/pdn.tcl
SCAN_SCRIPTS = flow/settings.tcl flow/load.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = flow/settings.tcl flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl
CTS_SCRIPTS = flow/settings.tcl flow/load.tcl flow/cts.tcl flow/reports.tcl
GRT_SCRIPTS = flow/settings.tcl flow/load.tcl flow/global_route.tcl flow/reports.tcl
DRT_SCRIPTS = flow/settings.tcl flow/load.tcl flow/detailed_route.tcl flow/reports.tcl
FINAL_SCRIPTS = flow/settings.tcl flow/load.tcl flow/final.tcl
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc

.PHONY: all kit synth floorplan scan place cts global_route route final eco picture check early power_sources clean FORCE
all: final picture check

# Each stage records the content of its inputs, and runs again only when that changes.
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# KIT
kit: $(KIT)/kit.tcl
$(KIT).sha: flow/release/setup_kit.sh FORCE
	$(inputs_hash)
$(KIT)/kit.tcl: $(KIT).sha
	flow/release/setup_kit.sh $(KIT)

# SYNTHESIS
synth: $(RUN)/0_synth.v
$(RUN)/0_synth.sha: $(SYNTH_SCRIPT) $(RTL_FILES) constraints/func.sdc $(KIT)/kit.tcl FORCE
	$(inputs_hash)
$(RUN)/0_synth.v: $(RUN)/0_synth.sha
	mkdir -p $(RUN)/synth
	SYNTH_DIR=$(RUN)/synth TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC=constraints/func.sdc \
	    $(SYNTH) $(SYNTH_SCRIPT) >$(RUN)/0_synth.log 2>&1 || (tail -20 $(RUN)/0_synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(RUN)/synth/results.rpt
	cp $(RUN)/synth/vdsp_tile.v $@

# FLOORPLAN
floorplan: $(RUN)/1_floorplan.odb
$(RUN)/1_floorplan.sha: $(FLOOR_SCRIPTS) constraints/func.sdc $(RUN)/0_synth.v FORCE
	$(inputs_hash)
$(RUN)/1_floorplan.odb: $(RUN)/1_floorplan.sha
	NETLIST=$(RUN)/0_synth.v $(PNR) flow/floorplan.tcl >$(RUN)/1_floorplan.log 2>&1 || (tail -20 $(RUN)/1_floorplan.log; exit 1)
	grep -E '^(floorplan|centre|channel)' $(RUN)/1_floorplan.log

# SCAN SWAP
scan: $(RUN)/2_scan.odb
$(RUN)/2_scan.sha: $(SCAN_SCRIPTS) $(RUN)/1_floorplan.odb FORCE
	$(inputs_hash)
$(RUN)/2_scan.odb: $(RUN)/2_scan.sha
	$(PNR) flow/scan_swap.tcl >$(RUN)/2_scan.log 2>&1 || (tail -20 $(RUN)/2_scan.log; exit 1)
	grep '^scan' $(RUN)/2_scan.log

# PLACEMENT WITH SCAN STITCHING
place: $(RUN)/3_place.odb
$(RUN)/3_place.sha: $(PLACE_SCRIPTS) constraints/func.sdc $(RUN)/2_scan.odb FORCE
	$(inputs_hash)
$(RUN)/3_place.odb: $(RUN)/3_place.sha
	$(PNR) flow/place.tcl >$(RUN)/3_place.log 2>&1 || (tail -20 $(RUN)/3_place.log; exit 1)
	cat $(RUN)/3_place.rpt

# CLOCK TREE
cts: $(RUN)/4_cts.odb
$(RUN)/4_cts.sha: $(CTS_SCRIPTS) constraints/func.sdc $(RUN)/3_place.odb FORCE
	$(inputs_hash)
$(RUN)/4_cts.odb: $(RUN)/4_cts.sha
	$(PNR) flow/cts.tcl >$(RUN)/4_cts.log 2>&1 || (tail -20 $(RUN)/4_cts.log; exit 1)
	cat $(RUN)/4_cts.rpt

# GLOBAL ROUTE
global_route: $(RUN)/5_global_route.odb
$(RUN)/5_global_route.sha: $(GRT_SCRIPTS) constraints/func.sdc $(RUN)/4_cts.odb FORCE
	$(inputs_hash)
$(RUN)/5_global_route.odb: $(RUN)/5_global_route.sha
	$(PNR) flow/global_route.tcl >$(RUN)/5_global_route.log 2>&1 || (tail -20 $(RUN)/5_global_route.log; exit 1)
	cat $(RUN)/5_global_route.rpt

# DETAILED ROUTE
route: $(RUN)/6_route.odb
$(RUN)/6_route.sha: $(DRT_SCRIPTS) constraints/func.sdc $(RUN)/5_global_route.odb FORCE
	$(inputs_hash)
$(RUN)/6_route.odb: $(RUN)/6_route.sha
	$(PNR) flow/detailed_route.tcl >$(RUN)/6_route.log 2>&1 || (tail -20 $(RUN)/6_route.log; exit 1)
	cat $(RUN)/6_route.rpt

# FINAL LAYOUT AND GDS
final: $(RUN)/7_final.odb
$(RUN)/7_final.sha: $(FINAL_SCRIPTS) $(RUN)/6_route.odb FORCE
	$(inputs_hash)
$(RUN)/7_final.odb: $(RUN)/7_final.sha
	$(PNR) flow/final.tcl >$(RUN)/7_final.log 2>&1 || (tail -20 $(RUN)/7_final.log; exit 1)

# ECO ON THE FINAL LAYOUT
eco: $(RUN)/8_eco.odb
$(RUN)/8_eco.sha: flow/eco.tcl $(wildcard eco/*.tcl) $(RUN)/7_final.odb FORCE
	$(inputs_hash)
$(RUN)/8_eco.odb: $(RUN)/8_eco.sha
	$(PNR) flow/eco.tcl >$(RUN)/8_eco.log 2>&1 || (tail -20 $(RUN)/8_eco.log; exit 1)

# PICTURE
picture: $(RUN)/layout.png
$(RUN)/layout.png: flow/picture.tcl $(RUN)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(RUN)/3_place.def IMAGE=$@ RESOLUTION=0.25 $(OPENROAD) flow/picture.tcl >$(RUN)/picture.log 2>&1

# CHECKS
check: $(RUN)/3_place.odb
	$(OPENROAD) flow/check_floorplan.tcl

early: $(RUN)/3_place.odb $(CONSTRAINTS)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(RUN)/3_place.def

# Bump sources for the IR check, from the floorplan's M9 straps.
power_sources: $(RUN)/1_floorplan.odb
	$(OPENROAD) flow/power_sources.tcl

clean:
	rm -rf $(RUN)

FORCE:
