# EDIT COMMANDS
# The edit list names instances and nets of the base and new nets of its own. Every change
# of a pin is logged, and the nets are sorted into tapped (a pin gained), cut (a pin lost)
# and new ones.
set eco2_log {}
set eco2_new {}
set eco2_tapped {}
set eco2_cut {}
set eco2_released {}

proc eco2_net {name} {
    global block eco2_new
    if {[$block findNet $name] ne "NULL"} { error "eco2: net $name exists" }
    odb::dbNet_create $block $name
    dict set eco2_new $name 1
}

proc eco2_connect {inst_name pin net_name {signal ""}} {
    global block eco2_log eco2_new eco2_tapped eco2_cut eco2_released
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco2: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: $inst_name has no pin $pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco2: no net $net_name" }
    # Spares and their tie nets are dont_touch in the base. The mark is lifted for the edit
    # and set again, so that later steps still leave them alone.
    set old [$iterm getNet]
    set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} { lappend marks $old [$old isDoNotTouch] }
    foreach {object mark} $marks { $object setDoNotTouch 0 }
    set old_name ""
    if {$old ne "NULL"} {
        set old_name [$old getName]
        if {$old eq $net} { error "eco2: $inst_name/$pin is on $net_name already" }
        if {[string match spare_c*_tie_lo $old_name]} {
            lappend eco2_released "$inst_name/$pin"
        }
        if {![dict exists $eco2_new $old_name]} { dict set eco2_cut $old_name 1 }
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object mark} $marks { $object setDoNotTouch $mark }
    if {![dict exists $eco2_new $net_name]} { dict set eco2_tapped $net_name 1 }
    lappend eco2_log [list $inst_name $pin $old_name $net_name $signal]
}

proc eco2_apply {edits} {
    foreach edit $edits {
        switch [lindex $edit 0] {
            net { eco2_net [lindex $edit 1] }
            connect { eco2_connect {*}[lrange $edit 1 end] }
        }
    }
}
