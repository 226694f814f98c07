# PIN CHANNELS
# Soft blockages keep unrelated logic out of the channels, while buffers, hold cells
# and legalized drivers may still go there.
set macro_rows_uy [expr {$core_ly + 4 * $macro_pitch_y}]
foreach group {0 1} {
    foreach pair {0 1} {
        set channel_lx [expr {$group_x($group) + $pair * ($pair_width + $pair_gap) + $macro_width}]
        set channel_ux [expr {$channel_lx + $pin_channel}]
        create_blockage -region [list $channel_lx $core_ly $channel_ux $macro_rows_uy] -soft
    }
}

# CENTRE REGION
# Lanes, register file, crossbar and reduction tree fill the centre between the bank
# groups, from the south edge through the north strip. The region carries no members:
# as a fence it would shut out the buffers and hold cells that repair adds to the lanes'
# nets, so the placer is left to fill it, and its density is reported and checked.
set region [odb::dbRegion_create $block centre]
odb::dbBox_create $region {*}[lmap value [list $centre_lx $core_ly $centre_ux $core_uy] { expr {round($value * $dbu)} }]
