# Extraction of a routed block in a process of its own
#
# extract_parasitics drops the detailed router's patches from the block it runs on, so the
# flow extracts from a copy here and keeps the patches in the block it writes. Reads
# EXTRACT_DB, EXTRACT_RULES (the kit's extraction rules) and writes EXTRACT_SPEF.

read_db $::env(EXTRACT_DB)
# The kit has one set of extraction rules, so one process corner serves every timing corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
