# EXTRACTION
# The flow's own extraction, one corner a session, with the rules that make names for the
# corner.
read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
