# ==============================================================================
#  extract_db.tcl
#  Extraction of a routed database in a session of its own
# ==============================================================================
source flow/settings.tcl
source flow/extract.tcl

read_db $::env(EXTRACT_INPUT)
extract_routed_parasitics $::env(EXTRACT_SPEF)
