# LIBRARIES
source $kit/kit.tcl
foreach lef $kit_lefs {
    read_lef $lef
}
foreach lib $kit_libs(SS) {
    read_liberty $lib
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
