# FLOW
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set top vdsp_tile
set kit $::env(KIT)
set run $::env(RUN)

# CONSTRAINTS RECORD
# Each read of the constraints prints the core clock's period as the timer holds it, so
# that the grade's flow check can find the grade's period in every stage log.
proc report_core_period {args} {
    set clock [get_clocks -quiet core_clk]
    if {[llength $clock]} {
        puts [format "constraints: core_clk period %.3f ns" [expr {[get_property $clock period] / 1000.0}]]
    }
}
if {[llength [info commands read_sdc]] && ![info exists ::core_period_traced]} {
    trace add execution read_sdc leave report_core_period
    set ::core_period_traced 1
}

# CELLS
# DFFHQx4 has no scan twin, scan flops and clock gates are placed by scripts, and the
# smallest cells are left out for pin access. SLVT is kept for timing repair after the tree
# and for the clock tree's buffers and gates.
set dont_use_cells {*DFFHQx4* *DFFASRHQN* *DFFLQ* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set slvt_cells {*_ASAP7_75t_SL}
set slvt_share_max 0.35        ;# of all instances in the final netlist

# FLOORPLAN
# The outline was fixed at RTL freeze from that netlist at 63% and 1.3:1. A later netlist
# keeps it, and the floorplan check reports the starting utilization that it gives.
set core_width 272.808
set core_height 209.520
set core_margin 2.16           ;# die edge to core, a multiple of rows and M4 tracks
set utilization 0.63           ;# cells, scan flops and macros over the core
set utilization_tolerance 0.02 ;# a later netlist in the fixed core
set aspect 1.3                 ;# width over height
set macro_master fakeram_256x64
set macro_pitch_y 44.16        ;# one macro a row, with a 2.16 um routing gap between macros
set pin_channel 10.0           ;# between the pin edges of a column pair
set pair_gap 0.54              ;# between the back edges of two pairs
set edge_strip 8.64            ;# stream registers west and east of the bank groups
set north_strip_min 21.6       ;# least height above the macro rows
set macro_halo 1.08
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Held by the floorplan check on every placed layout.
set centre_density_max 0.72
set placed_utilization_max 0.75
set channel_density_max 0.50

# POWER GRID
set strap_pitch_m7 8.64
set strap_pitch_top 6.48       ;# M8 and M9, each net, so two or three lie under a pad
set strap_width_top 1.2
set strap_width_banks 2.0      ;# M8 and M9 over the bank columns

# PLACEMENT
set place_density 0.68          ;# at 0.70 the router stopped over the bottom of the east inner bank column
set signal_layers M2-M7        ;# M1 holds the cells' pins and rails
set clock_layers M4-M7
set max_fanout 24              ;# splits the stream-ready and advance nets into trees
set slew_margin 15             ;# percent of each limit kept for the wires to come
set cap_margin 15
set place_setup_margin 10      ;# ps aimed past zero, for legalization and the tree

# SCAN
set scan_chains 16
set fabric_chain 15
set sync_first_stages {*first_stage*}   ;# synchronizer wrappers' first flops

# CLOCK TREE
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 15
set clock_max_slew 70          ;# ps aimed at register clock pins
set clock_wire_layer M5
set core_skew_limit 60         ;# ps, every core-clock register and SRAM clock pin
set hold_margin 10             ;# ps at both corners
set hold_cells {HB*xp67_ASAP7_75t_L}

# ECO
# Timing comes from extracted wires there, so a smaller hold margin serves.
set eco_hold_margin 8            ;# the array's flat hold check takes 6 ps of a block's margin
set eco_slew_margin 5           ;# percent, for the base's ECO stage
set eco_setup_margin 5          ;# ps

# ROUTING
# Each flavour needs its own fillers, since its implant must continue into the gaps.
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# SPARE CELLS
# Identical clusters on a regular grid of each standard-cell area. The vertical strips
# (west and east edges and the four pin channels) get one column of clusters, the centre
# columns no more than 26 um apart and the north strip two staggered rows. The pitches keep
# every row point within 25 um (x plus y) of a cluster. Every cell is LVT.
set spare_masters {
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
    AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L
    BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_reach 25.0           ;# um, x plus y, from any row point to a cluster
set spare_share_min 0.01       ;# of the base's instances
set spare_row_width 4.4        ;# um, each cluster fills two rows
set spare_strip_pitch 30.0     ;# um along a vertical strip
set spare_centre_pitch {26.0 20.0}
set spare_north_pitch 26.0

# LEAF GATES
# Gates of the register groups moved behind a gate in the respin. They stay beside their
# registers instead of joining the root gates at the core centre.
set leaf_gate_cells {
    u_memory.g_generator*.u_gate.u_cell u_memory.u_issue_address.u_gate.u_cell
    u_memory.g_pending*.u_pending_address.u_gate.u_cell
}

# SAMPLE BUFFER ENTRY GATES
# Each entry's gate is cloned for every group of at most this many of its registers, and
# the clones sit among their registers at the tree's leaves instead of at its root.
set entry_gate_group 32
set sample_port_budget 430      ;# ps, smp_valid's input delay in func.sdc
set sample_port_aim 60          ;# ps past it for placement, the tree and global routing
set sample_read_levels 3        ;# gate levels of the entries' read multiplexer held in the region
set sample_region_cells {
    u_sample_buffer.g_entry* u_sample_buffer.count* u_sample_buffer.write_pointer*
    u_sample_buffer.smp_ready* u_sample_buffer.read_pointer*
}

# Placement, the tree and global routing aim past the sample port's budget on smp_valid, so
# that the entry gates' enables keep their margin on any placement. Reports and sign-off
# take the budget itself.
proc aim_sample_port {extra} {
    global sample_port_budget
    set_input_delay {*}[at_mean_arrival core_clk] -max [expr {$sample_port_budget + $extra}] [get_ports smp_valid]
}
