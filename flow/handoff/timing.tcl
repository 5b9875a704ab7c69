# EXTRACTED TIMING
# The level's own report of its final stage, one corner a session, then the
# constraints as the session resolved them (reference pins of the port
# budgets included).

source $::env(HANDOFF_REPORT_TCL)

# RESOLVED CONSTRAINTS
# write_sdc gives every figure in the session's units and does not name
# them, so the file starts with the units of the level's own SDC.
set resolved $::env(HANDOFF_SDC).part
write_sdc -no_timestamp $resolved
set source [open $resolved]
set out [open $::env(HANDOFF_SDC) w]
puts $out "set_cmd_units -time ps -capacitance fF"
fcopy $source $out
close $source
close $out
file delete $resolved
