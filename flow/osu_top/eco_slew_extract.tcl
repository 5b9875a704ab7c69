# EXTRACTION FOR THE SLEW ECO
# Session of its own for eco_slew.tcl: extracts the routed database ECO_ODB
# with the kit's OpenRCX rules, as sign-off does, and writes ECO_SPEF.
# Extraction drops the routes' patches from the session's database, so this
# session writes no database.
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
