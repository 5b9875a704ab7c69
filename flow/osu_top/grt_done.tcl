# SLICE MASTER
# grt_setup.tcl read the slice master as a core cell for the first global
# route and the repair on it; it is a block again from here.
[[ord::get_db] findMaster osu_slice] setType BLOCK

# SUPPLY PINS
# Buffers added by the repair on the global routes reach the grid only
# through the global rules.
global_connect

source $::env(TOP_FLOW)/grt_crossings.tcl

# TRUNK LAYERS
# The trunk and H-tree are estimated on M6 and M7 up to here. The global
# router is free to take M4 to M7 for clock nets, so the layers it gave them
# are logged.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lengths [dict create]
foreach net [$block getNets] {
    if {![regexp {^clk_(trunk|htree)_} [$net getName]]} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {double(max([$box dx], [$box dy])) / $dbu}]
        dict incr lengths [[$guide getLayer] getName] [expr {round($length)}]
    }
}
utl::info FLW 939 "Trunk and H-tree guides by layer (um): $lengths"
