# REPAIR AFTER LEGALISATION
# Legalising the repaired netlist moves sized and new cells, which cost about
# 12 ps of setup, so repair runs once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
set ::vt_parasitics "estimate_parasitics -placement"
source $::env(COMMON_FLOW)/vt_recover.tcl
check_placement

# SUPPLIES OF NEW CELLS
# Port buffers and repair cells come without supply connections.
global_connect
