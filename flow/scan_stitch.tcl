# SCAN STITCHING
# Chains 0 to 14 take the core clock's flops and chain 15 the fabric clock's, so no chain
# changes clock. Each core chain is one vertical band of the placed flops, run south along
# its west half and back north along its east half, so both ends lie near the scan ports.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The port that a clock pin's net comes from, through buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop whose output feeds a net, through buffers and inverters.
proc data_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set chain_flops {}
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
        clk  { dict set domain $inst core }
        hclk { dict set domain $inst fabric }
        default { error "scan: no clock port found for [$inst getName]" }
    }
}

# A synchronizer's first stage, by its wrapper's name or by data straight from the other
# clock's flop, must not end a chain.
set first_stage {}
dict for {inst kind} $domain {
    set source [data_source [[$inst findITerm D] getNet]]
    if {[string match $sync_first_stages [$inst getName]]
        || ($source ne "NULL" && [dict get $domain $source] ne $kind)} {
        dict set first_stage $inst 1
    }
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts} {
    set points [lmap inst $insts { list {*}[centre_of $inst] $inst }]
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $points $half end]]
    lmap point [concat $down $up] { lindex $point 2 }
}

proc end_off_first_stage {chain} {
    global first_stage
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stage [lindex $chain $index]]} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer first stages" }
    set last [lindex $chain $index]
    concat [lreplace $chain $index $index] [list $last]
}

set core_flops [lsort -integer -index 0 [lmap inst [dict keys [dict filter $domain value core]] {
    list [lindex [centre_of $inst] 0] $inst
}]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [end_off_first_stage [serpentine [lmap item [lrange $core_flops $first $last] { lindex $item 1 }]]]
}
lappend chains [end_off_first_stage [serpentine [dict keys [dict filter $domain value fabric]]]]

# CONNECTIONS
# SDFH has only QN, so every chain inverts at each stage; the shift test allows for it.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low; the tie gives way to a buffer from the chain's last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    set out [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out findITerm A] connect $previous
    [$out findITerm Y] connect $port_net
    puts "scan chain $chain: [llength $flops] flops, [dict get $domain [lindex $flops 0]] clock"
}
global_connect
