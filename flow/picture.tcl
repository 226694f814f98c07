# Layout picture from a stage's DEF.
source $::env(KIT)/kit.tcl
foreach lef $kit_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# Wires would hide the cells.
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(IMAGE)
