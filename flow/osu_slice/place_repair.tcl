# SETUP REPAIR AFTER GLOBAL PLACEMENT
# The stock flow repairs setup only after the tree. The slice repairs here as
# well, so that the placed database meets the placement margin with scan flops
# in place.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp

set ::vt_parasitics "estimate_parasitics -placement"
source $::env(COMMON_FLOW)/vt_recover.tcl
