include tools/tools.mk
SHELL = /bin/bash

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

.PHONY: all kit synth floorplan scan place cts global_route route final eco picture doc-picture check skew slvt flow-check \
    early power_sources clean FORCE
all: final picture check

# Each stage records the content of its inputs, and runs again only when that changes. The
# scratch file is the shell's own, since CI runs two makes side by side.
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum >$@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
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

# Small copy for the README, from the final layout. Cells vanish when drawn below about
# a pixel each, so the picture is drawn fine and then scaled down.
doc-picture: doc/layout.png
doc/layout.png: flow/picture.tcl flow/scale_picture.py $(RUN)/7_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(RUN)/7_final.def IMAGE=$(RUN)/layout.final.png RESOLUTION=0.25 \
	    $(OPENROAD) flow/picture.tcl >$(RUN)/picture.final.log 2>&1
	klayout -zz -rd source=$(RUN)/layout.final.png -rd target=$(RUN)/layout.small.png -rd width=560 \
	    -r flow/scale_picture.py
	@size=$$(stat -c %s $(RUN)/layout.small.png); \
	    if [ $$size -gt 300000 ]; then echo "picture: $$size bytes, over 300 KB"; exit 1; fi
	cp $(RUN)/layout.small.png $@

# CHECKS
check: $(RUN)/1_floorplan.odb $(RUN)/3_place.odb
	$(OPENROAD) flow/check_outline.tcl
	$(OPENROAD) flow/check_floorplan.tcl

# Core-clock arrival at every register and SRAM clock pin, each mode at each corner.
# DB names another layout (the ECO's, or a test case).
SKEW_RUNS = func/SS func/FF shift/SS shift/FF
skew: $(RUN)/7_final.odb
	@status=0; for run in $(SKEW_RUNS); do \
	    mode=$${run%/*}; corner=$${run#*/}; log=$(RUN)/skew.$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner $(PNR) flow/skew.tcl >$$log 2>&1 || status=1; \
	    grep '^skew' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

slvt: $(RUN)/7_final.odb
	tclsh flow/slvt_share.tcl

# Constraints, macros, supplies, routing and the flow's own final timing, in both modes.
flow-check: $(RUN)/7_final.odb
	@status=0; for mode in func shift; do \
	    log=$(RUN)/flow_check.$$mode.log; \
	    MODE=$$mode $(PNR) flow/flow_check.tcl >$$log 2>&1 || status=1; \
	    grep -E '^(PASS|OPEN|FAIL) |^flow check' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

early: $(RUN)/3_place.odb $(CONSTRAINTS)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(RUN)/3_place.def

# Bump sources for the IR check, from the floorplan's M9 straps.
power_sources: $(RUN)/1_floorplan.odb
	$(OPENROAD) flow/power_sources.tcl

# EQUIVALENCE
# Scan is stitched after synthesis, so the final netlist is compared with scan_en held low
# and without scan_out.
EQUIV_DIR ?= build/equiv/$(notdir $(RUN))
EQUIV_STAGES ?= $(RUN)/synth/stages
CLOCK_PORTS ?= $(shell python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('design.json'))['clocks']))")
EQUIV_ENV = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" CLOCK_PORTS="$(CLOCK_PORTS)" EQUIV_THREADS=4

.PHONY: equiv-synth equiv
equiv-synth: $(RUN)/0_synth.v
	$(EQUIV_ENV) tools/equiv.sh $(RUN)/0_synth.v $(EQUIV_STAGES) $(EQUIV_DIR)/equiv_synth

equiv: $(RUN)/0_synth.v $(RUN)/7_final.odb
	$(EQUIV_ENV) HOLD=scan_en=0 REMOVE_PORTS=scan_out \
	    tools/equiv.sh $(RUN)/7_final.v $(EQUIV_STAGES) $(EQUIV_DIR)/equiv_final

# SIMULATION CHECKS
# Scan shift through every chain of the final netlist, a four-state start from unknown on the
# RTL and the synthesized netlist, and the bench at four lanes.
.PHONY: scan-sim xcheck bench-lanes4
scan-sim: $(RUN)/7_final.odb
	python3 tests/scan/run_scan.py --netlist $(RUN)/7_final.v --record $(RUN)/3_place.log --work build/scan

xcheck: $(RUN)/0_synth.v
	python3 tests/xcheck/run_xcheck.py --netlist $(RUN)/0_synth.v --work build/xcheck

bench-lanes4:
	LANES=4 tests/run_bench.sh sim

# HAND-OFF VIEWS
# GDS, abstract, netlist, one SPEF, the constraints of each mode and corner, a timing
# model of the functional mode at each corner and one of the shift mode at SS and FF.
# Every timer session loads one corner, since with several corners loaded the fast model
# takes the slow clock-to-output. The constraints are written from the sign-off ones with
# the port budgets resolved on the routed tile. Each model comes from the constraints of
# its mode without set_driving_cell, because the model would count the driver into every
# arc. The open timer then reads each constraint file with the netlist and the SPEF, and
# each model with the constraints of its mode, for the read check and the comparison of
# the models with the netlist.
HANDOFF = build/handoff
HANDOFF_LAYOUT = $(RUN)/7_final
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SHIFT_CORNERS = $(filter SS FF,$(HANDOFF_CORNERS))
HANDOFF_SPEF = $(HANDOFF)/$(TOP)_asap7_rcx_patterns.spef
HANDOFF_SCRIPTS = flow/handoff_parasitics.tcl flow/handoff_sdc.tcl flow/handoff.tcl flow/handoff_timing.tcl \
    flow/handoff_arcs.py flow/handoff_compare.py flow/handoff_insertion.py flow/check_handoff.py
STA = sta -no_splash -exit -threads $(THREADS)

.PHONY: handoff handoff-read
handoff: THREADS = 4
handoff: export LAYOUT = $(HANDOFF_LAYOUT)
handoff: $(HANDOFF_LAYOUT).odb $(CONSTRAINTS) $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF)/$(TOP).gds
	CORNER=$(firstword $(HANDOFF_CORNERS)) CORNERS="$(HANDOFF_CORNERS)" OUT=$(HANDOFF) SPEF=$(HANDOFF_SPEF) \
	    $(PNR) flow/handoff_parasitics.tcl >$(HANDOFF)/work/parasitics.log 2>&1 || { tail -20 $(HANDOFF)/work/parasitics.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(HANDOFF)/work/sdc_$${mode}_$$corner.log; \
	        CORNER=$$corner MODE=$$mode SPEF=$(HANDOFF_SPEF) SDC=$(HANDOFF)/$${mode}_$$corner.sdc \
	            $(PNR) flow/handoff_sdc.tcl >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        grep '^handoff-sdc: .* mean arrival' $$log; \
	    done; \
	    sed '/^set_driving_cell/d' $(HANDOFF)/func_$$corner.sdc >$(HANDOFF)/work/model_func_$$corner.sdc; \
	    ! grep -n driving_cell $(HANDOFF)/work/model_func_$$corner.sdc || exit 1; \
	    log=$(HANDOFF)/work/model_$$corner.log; \
	    CORNER=$$corner OUT=$(HANDOFF) SPEF=$(HANDOFF_SPEF) SDC=$(HANDOFF)/work/model_func_$$corner.sdc \
	        INSERTION=$(HANDOFF)/work/insertion_$$corner.tsv LIBRARY=$(TOP)_$$corner \
	        $(PNR) flow/handoff.tcl >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^worst slack' $$log | sed "s/^/$$corner: /"; \
	done
	@for corner in $(HANDOFF_SHIFT_CORNERS); do \
	    sed '/^set_driving_cell/d' $(HANDOFF)/shift_$$corner.sdc >$(HANDOFF)/work/model_shift_$$corner.sdc; \
	    ! grep -n driving_cell $(HANDOFF)/work/model_shift_$$corner.sdc || exit 1; \
	    log=$(HANDOFF)/work/model_shift_$$corner.log; \
	    CORNER=$$corner OUT=$(HANDOFF) SPEF=$(HANDOFF_SPEF) SDC=$(HANDOFF)/work/model_shift_$$corner.sdc \
	        INSERTION=$(HANDOFF)/work/insertion_shift_$$corner.tsv LIBRARY=$(TOP)_shift_$$corner \
	        $(PNR) flow/handoff.tcl >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^worst slack' $$log | sed "s/^/shift $$corner: /"; \
	done
	python3 flow/handoff_insertion.py --dir $(HANDOFF) --top $(TOP) --corners $(HANDOFF_CORNERS) \
	    --out $(HANDOFF)/clock_insertion.txt
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	    python3 flow/handoff_arcs.py --lib $(HANDOFF)/$(TOP)_$$corner.lib --sdc $(HANDOFF)/func_$$corner.sdc \
	        --top $(TOP) --out $(HANDOFF)/work/arcs_$$corner.tsv || status=1; \
	done; \
	for corner in $(HANDOFF_SHIFT_CORNERS); do \
	    python3 flow/handoff_arcs.py --lib $(HANDOFF)/$(TOP)_shift_$$corner.lib --sdc $(HANDOFF)/shift_$$corner.sdc \
	        --top $(TOP) --out $(HANDOFF)/work/arcs_shift_$$corner.tsv || status=1; \
	done; exit $$status
	$(MAKE) --no-print-directory handoff-read HANDOFF=$(HANDOFF) THREADS=$(THREADS)

# Read check and model comparison on the views of a hand-off folder.
handoff-read: THREADS = 4
handoff-read:
	python3 flow/handoff_compare.py wrapper --netlist $(HANDOFF)/$(TOP).v --top $(TOP) --out $(HANDOFF)/work/model_wrapper.v
	@for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(HANDOFF)/work/read_$${mode}_$$corner.log; \
	        CORNER=$$corner MODE=$$mode VIEW=netlist SDC=$(HANDOFF)/$${mode}_$$corner.sdc NETLIST=$(HANDOFF)/$(TOP).v \
	            SPEF=$(HANDOFF_SPEF) REPORT=$(HANDOFF)/work/netlist_$${mode}_$$corner.tsv \
	            $(STA) flow/handoff_timing.tcl >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done; \
	    log=$(HANDOFF)/work/model_read_func_$$corner.log; \
	    CORNER=$$corner MODE=func VIEW=model SDC=$(HANDOFF)/func_$$corner.sdc NETLIST=$(HANDOFF)/work/model_wrapper.v \
	        MODEL=$(HANDOFF)/$(TOP)_$$corner.lib REPORT=$(HANDOFF)/work/model_func_$$corner.tsv \
	        $(STA) flow/handoff_timing.tcl >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for corner in $(HANDOFF_SHIFT_CORNERS); do \
	    log=$(HANDOFF)/work/model_read_shift_$$corner.log; \
	    CORNER=$$corner MODE=shift VIEW=model SDC=$(HANDOFF)/shift_$$corner.sdc NETLIST=$(HANDOFF)/work/model_wrapper.v \
	        MODEL=$(HANDOFF)/$(TOP)_shift_$$corner.lib REPORT=$(HANDOFF)/work/model_shift_$$corner.tsv \
	        $(STA) flow/handoff_timing.tcl >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	python3 flow/handoff_compare.py table --dir $(HANDOFF) --corners $(HANDOFF_CORNERS) \
	    --out $(HANDOFF)/work/model_comparison.tsv
	python3 flow/handoff_compare.py table --dir $(HANDOFF) --corners $(HANDOFF_SHIFT_CORNERS) --mode shift \
	    --out $(HANDOFF)/work/model_comparison_shift.tsv
	python3 flow/check_handoff.py --dir $(HANDOFF) --top $(TOP) --corners $(HANDOFF_CORNERS) \
	    --modes $(HANDOFF_MODES) --shift-corners $(HANDOFF_SHIFT_CORNERS) \
	    --spef $(notdir $(HANDOFF_SPEF)) --routed $(HANDOFF_LAYOUT).v \
	    --left-out 'FILLER*' 'DECAP*' 'TAPCELL*'
	python3 flow/check_gds_cells.py --gds $(HANDOFF)/$(TOP).gds --top $(TOP) --kit $(KIT) \
	    --def $(HANDOFF_LAYOUT).def --macro fakeram_256x64
	python3 flow/check_pin_access.py --lef $(HANDOFF)/$(TOP).lef --tech $(KIT)/lef/tech.lef
	cp flow/release/setup_kit.sh $(HANDOFF)/
	python3 flow/pin_table.py --lef $(HANDOFF)/$(TOP).lef --netlist $(HANDOFF)/$(TOP).v --top $(TOP) \
	    --out $(HANDOFF)/work/pins.rst
	@# The pin table of the integration notes must be the one of this abstract.
	@diff <(tail -n +2 doc/pins.rst) <(tail -n +2 $(HANDOFF)/work/pins.rst) >/dev/null \
	    || { echo "handoff: FAIL doc/pins.rst differs from the abstract; make doc-pins"; exit 1; }
	@echo "handoff: doc/pins.rst equals the table of the abstract"

# Pin table of the integration notes, from the hand-off abstract.
.PHONY: doc-pins
doc-pins:
	python3 flow/pin_table.py --lef $(HANDOFF)/$(TOP).lef --netlist $(HANDOFF)/$(TOP).v --top $(TOP) \
	    --out doc/pins.rst

# IDLE POWER
# Standard-cell power in the idle window over that in the full-load window, each from
# the sign-off power check on the final layout; the two windows run side by side
# (signoff/power_windows.sh).
.PHONY: idle-power
idle-power:
	SIGNOFF=$(SIGNOFF) signoff/power_windows.sh $(TOP) ""

# SIGN-OFF
# Release 1.4's layout from the checked-out files, its whole sign-off run, then the
# project's own checks on it. The grade's layout is built too, since its hand-off abstract
# is the reference of the pins.
.PHONY: signoff release signoff-layouts
# The layouts, the sign-off run and the hand-offs write about 20 GB, so the disk is checked
# first.
.PHONY: signoff-space
signoff-space:
	CI_MIN_FREE_GB=24 bash .ci/free_space.sh
signoff-layouts: signoff-space g115
	$(MAKE) --no-print-directory eco3-src
	$(MAKE) --no-print-directory g115r
signoff: signoff-layouts
	signoff/run_all.sh

# A release run: the same with the release bars, then the grade's hand-off, whose abstract
# is the pins' reference, and every view of release 1.4's.
release: signoff-layouts
	SIGNOFF_FLAGS=--release signoff/run_all.sh
	$(MAKE) --no-print-directory g115-handoff
	$(MAKE) --no-print-directory g115r-handoff

# CONTINUOUS INTEGRATION
# Every step of a landing's check, with one summary line at the end.
.PHONY: ci
ci:
	bash .ci/checks.sh

clean:
	rm -rf $(RUN)

FORCE:

# Functional ECOs on the release 1.0 layout.
include eco/eco1.mk
include g115/g115.mk
# The grade's generated tree copies this Makefile but not g115s/ (g115/g115.mk), and its
# hand-off runs make there; the base's and ECO 2's rules are read where g115s/ is.
ifneq ($(wildcard g115s/g115s.mk),)
include g115s/g115s.mk
include eco/eco2.mk
include eco/eco2_layout.mk
include g115s/handoff.mk
include eco/eco3.mk
endif
# Release 1.4's rules are read where g115r/ is, since its own copy of the project has none.
ifneq ($(wildcard g115r/g115r.mk),)
include g115r/g115r.mk
endif
# The respin's rules are read where g115p/ is, since the grade's and the base's trees copy
# this Makefile without it.
ifneq ($(wildcard g115p/g115p.mk),)
include g115p/g115p.mk
include g115p/checks.mk
endif
