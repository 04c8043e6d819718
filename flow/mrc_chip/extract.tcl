# One RC corner of the routed database. The kit's rules are nominal, so both
# coupling and ground capacitance are scaled for the slow and fast corners.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
adjust_rc -cc_factor $::env(EXTRACT_FACTOR) -gndc_factor $::env(EXTRACT_FACTOR)
write_spef $::env(EXTRACT_SPEF)
