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

# Where ECO_SHIFT_SDC names the shift constraints, flow/common/eco_scan_en.tcl
# then chooses the scan enable's swaps in a session of its own, on top of
# these, and its list is applied after this one.
set eco_scan_swaps $::env(RESULTS_DIR)/6_eco_scan_swaps.txt
set eco_lists [list $eco_swaps]
if {[env_var_exists_and_non_empty ECO_SHIFT_SDC]} {
    set eco_scan_log $::env(LOG_DIR)/6_eco_scan_en.log
    file delete -force $eco_scan_swaps
    set eco_status [catch {
        exec env ECO_ODB=5_route.odb ECO_SWAPS=$eco_swaps ECO_SPEF=$::env(RESULTS_DIR)/6_eco.spef \
            ECO_SCAN_SWAPS=$eco_scan_swaps \
            $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
            $eco_dir/eco_scan_en.tcl > $eco_scan_log 2>@1
    } eco_error]
    if {$eco_status || ![file exists $eco_scan_swaps]} {
        utl::error FLW 996 "Scan enable ECO: the choice of swaps failed ($eco_error); see [file tail $eco_scan_log]"
    }
    catch {exec grep -E {FLW-09(8[4-9]|92)} $eco_scan_log} eco_lines
    foreach line [split [string trim $eco_lines] "\n"] {
        puts $line
    }
    lappend eco_lists $eco_scan_swaps
}

source $eco_dir/vt_cells.tcl
foreach eco_list $eco_lists {
    set eco_count [vt_apply_swaps $eco_list]
    utl::info FLW 979 "Vt ECO: $eco_count masters swapped on the routed database from [file tail $eco_list]"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
