# Parasitics of a routed database, in a session of its own
#
# OpenRCX rewrites the wires that it extracts in memory, and a detailed_route in the same
# session then found over 400,000 violations in the routed top where a session without the
# extraction found none (hold_eco.tcl). Stages that route after reading parasitics extract here.
# EXTRACT_DB: database to read; EXTRACT_SPEF: SPEF to write.

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
