# LIBRARIES
# Setup is repaired at the slow corner and hold at both, so every session reads the slow
# and the fast Liberty. The kit has one set of extraction rules, so the fast corner's
# wires are priced as the slow corner's, as sign-off does for this kit.
source $kit/kit.tcl
define_corners SS FF
foreach lef $kit_lefs {
    read_lef $lef
}
foreach corner {SS FF} {
    foreach lib $kit_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

proc read_stage {name} {
    global run
    read_db $run/$name.odb
}

proc write_stage {name} {
    global run
    write_db $run/$name.odb
    write_def $run/$name.def
}
