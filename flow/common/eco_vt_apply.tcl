# VT ECO ON THE ROUTED DATABASE
# Sourced by the fill step (POST_DENSITY_FILL_TCL) with 5_route.odb loaded,
# ahead of the final report. flow/common/eco_vt.tcl chooses the swaps in a
# session of its own, since its extraction drops the routes' patches from the
# database it runs on. This session then swaps the masters with odb, which
# leaves every wire and patch as routed, and writes 6_1_fill.odb.
set eco_dir [file dirname [file normalize [info script]]]
set eco_swaps $::env(RESULTS_DIR)/6_eco_swaps.txt
set eco_log $::env(LOG_DIR)/6_eco_vt.log
file delete -force $eco_swaps
set eco_status [catch {
    exec env ECO_ODB=5_route.odb ECO_SWAPS=$eco_swaps ECO_SCRIPT_DIR=$eco_dir \
        $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $eco_dir/eco_vt_run.tcl > $eco_log 2>@1
} eco_error]
if {$eco_status || ![file exists $eco_swaps]} {
    utl::error FLW 977 "Vt ECO: the choice of swaps failed ($eco_error); see [file tail $eco_log]"
}
catch {exec grep -E {FLW-09[78]} $eco_log} eco_lines
foreach line [split [string trim $eco_lines] "\n"] {
    puts $line
}

set block [ord::get_db_block]
set db [ord::get_db]
set eco_count 0
set eco_file [open $eco_swaps]
while {[gets $eco_file line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 978 "Vt ECO: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr eco_count
}
close $eco_file
utl::info FLW 979 "Vt ECO: $eco_count masters swapped on the routed database"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
