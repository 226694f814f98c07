# HAND-OFF VIEWS OF THE BASE AND ECO 2
# The views of release 1.2's hand-off, written from a finished layout of the base or of
# ECO 2 with the base's settings and constraints. The stage scripts read those by fixed
# path, so they run in a small tree inside the output folder. The arc check and the read
# check are the base's own, because scan_en has a delay against both clocks in shift mode.
# No target here builds a layout: each one only checks that the layout's files are there.
G115S_HANDOFF_DIR ?= build/handoff_g115s
G115S_HANDOFF_LAYOUT ?= $(G115S_RUN)/8_eco
ECO2_HANDOFF_DIR ?= build/handoff_eco2
ECO2_HANDOFF_LAYOUT ?= build/eco2/layout/8_eco2
RELEASE12_LEF = $(G115_HANDOFF_DIR)/$(TOP).lef

G115S_VIEWS_LAYOUT ?= $(ECO2_HANDOFF_LAYOUT)
G115S_VIEWS_DIR ?= $(ECO2_HANDOFF_DIR)
G115S_VIEWS = $(abspath $(G115S_VIEWS_DIR))
G115S_VIEWS_FROM = $(abspath $(G115S_VIEWS_LAYOUT))
G115S_VIEWS_TREE = $(G115S_VIEWS)/work/tree
G115S_VIEWS_SPEF = $(G115S_VIEWS)/$(TOP)_asap7_rcx_patterns.spef
G115S_VIEWS_IN = cd $(G115S_VIEWS_TREE) && LAYOUT=$(G115S_VIEWS_FROM)

.PHONY: g115s-handoff-views g115s-handoff-read eco2-handoff g115s-handoff g115s-handoff-arcs-bad g115s-handoff-read-bad
g115s-handoff-views g115s-handoff-read eco2-handoff g115s-handoff g115s-handoff-read-bad: THREADS = 4

# Files that a target reads and that no rule here may build.
define require_files
	@for file in $(1); do \
	    test -s $$file || { echo "$@: FAIL $$file missing; $(2)"; exit 1; }; \
	done
endef

# HAND-OFF TREE
# The flow scripts of the checkout, with the base's settings and both modes' constraints at
# the paths that the scripts read, the pin table of the integration notes and the kit.
define handoff_tree
	rm -rf $(1)
	mkdir -p $(1)/work/tree/constraints $(1)/work/tree/doc $(1)/work/tree/build
	cp -rL flow $(1)/work/tree/
	cp g115s/settings.tcl $(1)/work/tree/flow/settings.tcl
	cp g115s/constraints/func.sdc g115s/constraints/shift.sdc $(1)/work/tree/constraints/
	cp doc/pins.rst $(1)/work/tree/doc/
	ln -s $(abspath $(KIT)) $(1)/work/tree/build/kit
endef

# VIEWS OF ONE LAYOUT
g115s-handoff-views: g115s/settings.tcl g115s/constraints/func.sdc g115s/constraints/shift.sdc \
    $(HANDOFF_SCRIPTS) g115s/handoff_arcs.py g115s/handoff_timing.tcl g115s/check_handoff.py
	$(call require_files,$(addprefix $(G115S_VIEWS_LAYOUT).,odb def v gds),the layout is not finished)
	$(call handoff_tree,$(G115S_VIEWS))
	cp $(G115S_VIEWS_FROM).gds $(G115S_VIEWS)/$(TOP).gds
	$(G115S_VIEWS_IN) CORNER=$(firstword $(HANDOFF_CORNERS)) CORNERS="$(HANDOFF_CORNERS)" OUT=$(G115S_VIEWS) \
	    SPEF=$(G115S_VIEWS_SPEF) $(PNR) flow/handoff_parasitics.tcl >$(G115S_VIEWS)/work/parasitics.log 2>&1 \
	    || { tail -20 $(G115S_VIEWS)/work/parasitics.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(G115S_VIEWS)/work/sdc_$${mode}_$$corner.log; \
	        ($(G115S_VIEWS_IN) CORNER=$$corner MODE=$$mode SPEF=$(G115S_VIEWS_SPEF) SDC=$(G115S_VIEWS)/$${mode}_$$corner.sdc \
	            $(PNR) flow/handoff_sdc.tcl) >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        grep '^handoff-sdc: .* mean arrival' $$log; \
	    done; \
	    sed '/^set_driving_cell/d' $(G115S_VIEWS)/func_$$corner.sdc >$(G115S_VIEWS)/work/model_func_$$corner.sdc; \
	    ! grep -n driving_cell $(G115S_VIEWS)/work/model_func_$$corner.sdc || exit 1; \
	    log=$(G115S_VIEWS)/work/model_$$corner.log; \
	    ($(G115S_VIEWS_IN) CORNER=$$corner OUT=$(G115S_VIEWS) SPEF=$(G115S_VIEWS_SPEF) \
	        SDC=$(G115S_VIEWS)/work/model_func_$$corner.sdc INSERTION=$(G115S_VIEWS)/work/insertion_$$corner.tsv \
	        LIBRARY=$(TOP)_$$corner $(PNR) flow/handoff.tcl) >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^worst slack' $$log | sed "s/^/$$corner: /"; \
	done
	@for corner in $(HANDOFF_SHIFT_CORNERS); do \
	    sed '/^set_driving_cell/d' $(G115S_VIEWS)/shift_$$corner.sdc >$(G115S_VIEWS)/work/model_shift_$$corner.sdc; \
	    ! grep -n driving_cell $(G115S_VIEWS)/work/model_shift_$$corner.sdc || exit 1; \
	    log=$(G115S_VIEWS)/work/model_shift_$$corner.log; \
	    ($(G115S_VIEWS_IN) CORNER=$$corner OUT=$(G115S_VIEWS) SPEF=$(G115S_VIEWS_SPEF) \
	        SDC=$(G115S_VIEWS)/work/model_shift_$$corner.sdc INSERTION=$(G115S_VIEWS)/work/insertion_shift_$$corner.tsv \
	        LIBRARY=$(TOP)_shift_$$corner $(PNR) flow/handoff.tcl) >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^worst slack' $$log | sed "s/^/shift $$corner: /"; \
	done
	python3 flow/handoff_insertion.py --dir $(G115S_VIEWS) --top $(TOP) --corners $(HANDOFF_CORNERS) \
	    --out $(G115S_VIEWS)/clock_insertion.txt
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	    python3 g115s/handoff_arcs.py --lib $(G115S_VIEWS)/$(TOP)_$$corner.lib --sdc $(G115S_VIEWS)/func_$$corner.sdc \
	        --top $(TOP) --out $(G115S_VIEWS)/work/arcs_$$corner.tsv || status=1; \
	done; \
	for corner in $(HANDOFF_SHIFT_CORNERS); do \
	    python3 g115s/handoff_arcs.py --lib $(G115S_VIEWS)/$(TOP)_shift_$$corner.lib \
	        --sdc $(G115S_VIEWS)/shift_$$corner.sdc --top $(TOP) --out $(G115S_VIEWS)/work/arcs_shift_$$corner.tsv \
	        || status=1; \
	done; exit $$status
	$(MAKE) --no-print-directory g115s-handoff-read G115S_VIEWS_LAYOUT=$(G115S_VIEWS_LAYOUT) \
	    G115S_VIEWS_DIR=$(G115S_VIEWS_DIR)

# READ CHECK
# Every constraint file with the netlist and the SPEF, and every model under its wrapper
# with the constraints of its mode, in fresh sessions of the open timer.
g115s-handoff-read:
	python3 flow/handoff_compare.py wrapper --netlist $(G115S_VIEWS)/$(TOP).v --top $(TOP) \
	    --out $(G115S_VIEWS)/work/model_wrapper.v
	@for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(G115S_VIEWS)/work/read_$${mode}_$$corner.log; \
	        ($(G115S_VIEWS_IN) CORNER=$$corner MODE=$$mode VIEW=netlist SDC=$(G115S_VIEWS)/$${mode}_$$corner.sdc \
	            NETLIST=$(G115S_VIEWS)/$(TOP).v SPEF=$(G115S_VIEWS_SPEF) \
	            REPORT=$(G115S_VIEWS)/work/netlist_$${mode}_$$corner.tsv \
	            $(STA) $(abspath g115s/handoff_timing.tcl)) >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done; \
	    log=$(G115S_VIEWS)/work/model_read_func_$$corner.log; \
	    ($(G115S_VIEWS_IN) CORNER=$$corner MODE=func VIEW=model SDC=$(G115S_VIEWS)/func_$$corner.sdc \
	        NETLIST=$(G115S_VIEWS)/work/model_wrapper.v MODEL=$(G115S_VIEWS)/$(TOP)_$$corner.lib \
	        REPORT=$(G115S_VIEWS)/work/model_func_$$corner.tsv \
	        $(STA) $(abspath g115s/handoff_timing.tcl)) >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for corner in $(HANDOFF_SHIFT_CORNERS); do \
	    log=$(G115S_VIEWS)/work/model_read_shift_$$corner.log; \
	    ($(G115S_VIEWS_IN) CORNER=$$corner MODE=shift VIEW=model SDC=$(G115S_VIEWS)/shift_$$corner.sdc \
	        NETLIST=$(G115S_VIEWS)/work/model_wrapper.v MODEL=$(G115S_VIEWS)/$(TOP)_shift_$$corner.lib \
	        REPORT=$(G115S_VIEWS)/work/model_shift_$$corner.tsv \
	        $(STA) $(abspath g115s/handoff_timing.tcl)) >$$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	python3 flow/handoff_compare.py table --dir $(G115S_VIEWS) --corners $(HANDOFF_CORNERS) \
	    --out $(G115S_VIEWS)/work/model_comparison.tsv
	python3 flow/handoff_compare.py table --dir $(G115S_VIEWS) --corners $(HANDOFF_SHIFT_CORNERS) --mode shift \
	    --out $(G115S_VIEWS)/work/model_comparison_shift.tsv
	python3 g115s/check_handoff.py --dir $(G115S_VIEWS) --top $(TOP) --corners $(HANDOFF_CORNERS) \
	    --modes $(HANDOFF_MODES) --shift-corners $(HANDOFF_SHIFT_CORNERS) \
	    --spef $(notdir $(G115S_VIEWS_SPEF)) --routed $(G115S_VIEWS_FROM).v \
	    --left-out 'FILLER*' 'DECAP*' 'TAPCELL*'
	python3 flow/check_gds_cells.py --gds $(G115S_VIEWS)/$(TOP).gds --top $(TOP) --kit $(KIT) \
	    --def $(G115S_VIEWS_FROM).def --macro fakeram_256x64
	python3 flow/check_pin_access.py --lef $(G115S_VIEWS)/$(TOP).lef --tech $(KIT)/lef/tech.lef
	cp flow/release/setup_kit.sh $(G115S_VIEWS)/
	python3 flow/pin_table.py --lef $(G115S_VIEWS)/$(TOP).lef --netlist $(G115S_VIEWS)/$(TOP).v --top $(TOP) \
	    --out $(G115S_VIEWS)/work/pins.rst
	@diff <(tail -n +2 doc/pins.rst) <(tail -n +2 $(G115S_VIEWS)/work/pins.rst) >/dev/null \
	    || { echo "handoff: FAIL doc/pins.rst differs from the abstract"; exit 1; }
	@echo "handoff: doc/pins.rst equals the table of the abstract"

# ECO 2
# Every view of release 1.2's hand-off, and the abstract's pins against release 1.2's. Until
# ECO 2's layout is written, ECO2_HANDOFF_LAYOUT=$(G115S_RUN)/8_eco runs this on the base.
eco2-handoff:
	$(call require_files,$(RELEASE12_LEF),make g115-handoff writes it)
	$(MAKE) --no-print-directory g115s-handoff-views G115S_VIEWS_LAYOUT=$(ECO2_HANDOFF_LAYOUT) \
	    G115S_VIEWS_DIR=$(ECO2_HANDOFF_DIR)
	python3 flow/compare_pins.py --lef $(RELEASE12_LEF) $(ECO2_HANDOFF_DIR)/$(TOP).lef

# BASE
# The base is not delivered for timing: its views are the GDS, the netlist, the abstract,
# whose pins must equal release 1.2's, and the spare map. The committed map must be the one
# of this layout; only the name of the DEF that it was read from may differ.
g115s-handoff: g115s/settings.tcl g115s/spare_map.csv g115s/spare_map.py
	$(call require_files,$(addprefix $(G115S_HANDOFF_LAYOUT).,odb def v gds),the layout is not finished)
	$(call require_files,$(RELEASE12_LEF),make g115-handoff writes it)
	$(call handoff_tree,$(G115S_HANDOFF_DIR))
	cp $(G115S_HANDOFF_LAYOUT).gds $(G115S_HANDOFF_DIR)/$(TOP).gds
	cd $(G115S_HANDOFF_DIR)/work/tree && LAYOUT=$(abspath $(G115S_HANDOFF_LAYOUT)) CORNER=SS CORNERS=SS \
	    OUT=$(abspath $(G115S_HANDOFF_DIR)) SPEF=$(abspath $(G115S_HANDOFF_DIR))/work/$(TOP).spef \
	    $(PNR) flow/handoff_parasitics.tcl >$(abspath $(G115S_HANDOFF_DIR))/work/abstract.log 2>&1 \
	    || { tail -20 $(abspath $(G115S_HANDOFF_DIR))/work/abstract.log; exit 1; }
	python3 g115s/spare_map.py --def $(G115S_HANDOFF_LAYOUT).def --kit $(KIT) --out $(G115S_HANDOFF_DIR)/work/spare_map.csv
	@diff <(sed '1s/ from [^ ]* / /' g115s/spare_map.csv) <(sed '1s/ from [^ ]* / /' $(G115S_HANDOFF_DIR)/work/spare_map.csv) \
	    >/dev/null || { echo "g115s-handoff: FAIL g115s/spare_map.csv is not the map of $(G115S_HANDOFF_LAYOUT).def;" \
	    "make g115s-spare-map"; exit 1; }
	cp g115s/spare_map.csv $(G115S_HANDOFF_DIR)/
	python3 flow/check_gds_cells.py --gds $(G115S_HANDOFF_DIR)/$(TOP).gds --top $(TOP) --kit $(KIT) \
	    --def $(G115S_HANDOFF_LAYOUT).def --macro fakeram_256x64
	python3 flow/check_pin_access.py --lef $(G115S_HANDOFF_DIR)/$(TOP).lef --tech $(KIT)/lef/tech.lef
	python3 flow/compare_pins.py --lef $(RELEASE12_LEF) $(G115S_HANDOFF_DIR)/$(TOP).lef

# BAD INPUTS
# Both checks are run on views made bad on purpose, from ECO 2's hand-off or from another
# folder of views given as G115S_CHECKED_VIEWS.
G115S_CHECKED_VIEWS ?= $(ECO2_HANDOFF_DIR)

# The arc check must fail on a shift model with the first scan_en arc removed, and on one with
# that arc repeated under another timing type.
G115S_ARCS_BAD = $(G115S)/handoff_arcs_bad
g115s-handoff-arcs-bad: g115s/handoff_arcs.py $(G115S_CHECKED_VIEWS)/$(TOP)_shift_SS.lib $(G115S_CHECKED_VIEWS)/shift_SS.sdc
	rm -rf $(G115S_ARCS_BAD)
	mkdir -p $(G115S_ARCS_BAD)/removed $(G115S_ARCS_BAD)/added
	awk '/^    pin\("scan_en"\)/ { state = 1 } state == 1 && /^      timing\(\) \{/ { state = 2 } \
	    state == 2 { if ($$0 ~ /^      \}$$/) state = 3; next } { print }' \
	    $(G115S_CHECKED_VIEWS)/$(TOP)_shift_SS.lib >$(G115S_ARCS_BAD)/removed/$(TOP)_shift_SS.lib
	awk '/^    pin\("scan_en"\)/ { state = 1 } state == 1 && /^      timing\(\) \{/ { state = 2 } \
	    state == 2 { group = group $$0 "\n"; print; if ($$0 ~ /^      \}$$/) { state = 3; \
	    sub(/timing_type : [a-z_]+;/, "timing_type : hold_falling;", group); printf "%s", group }; next } { print }' \
	    $(G115S_CHECKED_VIEWS)/$(TOP)_shift_SS.lib >$(G115S_ARCS_BAD)/added/$(TOP)_shift_SS.lib
	@for bad in removed added; do \
	    if python3 g115s/handoff_arcs.py --lib $(G115S_ARCS_BAD)/$$bad/$(TOP)_shift_SS.lib \
	        --sdc $(G115S_CHECKED_VIEWS)/shift_SS.sdc --top $(TOP) --out $(G115S_ARCS_BAD)/$$bad/arcs.tsv \
	        >$(G115S_ARCS_BAD)/$$bad/check.log; then \
	        echo "g115s-handoff-arcs-bad: FAIL the check passed a shift model with a scan_en arc $$bad"; exit 1; \
	    fi; \
	    grep '^handoff-arcs: FAIL' $(G115S_ARCS_BAD)/$$bad/check.log; \
	done
	@echo "g115s-handoff-arcs-bad: PASS the check failed on a scan_en arc removed and on one added"

# The read check must fail on shift constraints in which rst_n also has its budget against
# fab_clk, because its paths into the core then cross the clocks at a port. A copy of the
# views takes those constraints, and the shift model's session at SS is run again on them.
G115S_READ_BAD = $(G115S)/handoff_read_bad
G115S_CHECKED = $(abspath $(G115S_CHECKED_VIEWS))
g115s-handoff-read-bad: g115s/handoff_timing.tcl g115s/check_handoff.py
	$(call require_files,$(addprefix $(G115S_CHECKED_VIEWS)/,shift_SS.sdc $(TOP)_shift_SS.lib work/model_wrapper.v \
	    work/tree/flow/settings.tcl),make eco2-handoff writes it)
	rm -rf $(G115S_READ_BAD)
	mkdir -p $(G115S_READ_BAD)/work
	ln -s $(wildcard $(G115S_CHECKED)/*.*) $(G115S_READ_BAD)/
	ln -s $(wildcard $(G115S_CHECKED)/work/*read*.log) $(G115S_READ_BAD)/work/
	rm $(G115S_READ_BAD)/shift_SS.sdc $(G115S_READ_BAD)/work/model_read_shift_SS.log
	cp $(G115S_CHECKED_VIEWS)/shift_SS.sdc $(G115S_READ_BAD)/shift_SS.sdc
	sed -n 's/^\(set_input_delay -clock fab_clk .* -add_delay\) \[get_ports scan_en\]$$/\1 [get_ports rst_n]/p' \
	    $(G115S_CHECKED_VIEWS)/shift_SS.sdc >>$(G115S_READ_BAD)/shift_SS.sdc
	test $$(grep -c -- '-add_delay \[get_ports rst_n\]$$' $(G115S_READ_BAD)/shift_SS.sdc) -eq 2
	(cd $(G115S_CHECKED)/work/tree && CORNER=SS MODE=shift VIEW=model SDC=$(abspath $(G115S_READ_BAD))/shift_SS.sdc \
	    NETLIST=$(G115S_CHECKED)/work/model_wrapper.v MODEL=$(G115S_CHECKED)/$(TOP)_shift_SS.lib \
	    REPORT=$(abspath $(G115S_READ_BAD))/work/model_shift_SS.tsv $(STA) $(abspath g115s/handoff_timing.tcl)) \
	    >$(G115S_READ_BAD)/work/model_read_shift_SS.log 2>&1
	@if python3 g115s/check_handoff.py --dir $(G115S_READ_BAD) --top $(TOP) --corners $(HANDOFF_CORNERS) \
	    --modes $(HANDOFF_MODES) --shift-corners $(HANDOFF_SHIFT_CORNERS) --spef $(TOP)_asap7_rcx_patterns.spef \
	    --routed $(G115S_READ_BAD)/$(TOP).v --left-out 'FILLER*' 'DECAP*' 'TAPCELL*' >$(G115S_READ_BAD)/check.log; then \
	    echo "g115s-handoff-read-bad: FAIL the check passed rst_n timed against both clocks"; exit 1; \
	fi
	@grep '^handoff: FAIL work/model_read_shift_SS.log: [0-9]* paths from fab_clk inputs to core_clk endpoints' \
	    $(G115S_READ_BAD)/check.log || { echo "g115s-handoff-read-bad: FAIL the check failed, but not on rst_n"; exit 1; }
	@echo "g115s-handoff-read-bad: PASS the check failed on rst_n timed against both clocks"
