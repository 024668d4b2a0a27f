# Extraction of a routed database in a session of its own, for flow/11_eco.tcl
#   ECO_EXTRACT_ODB=database ECO_EXTRACT_SPEF=output
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
