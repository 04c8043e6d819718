# One RC corner of the routed database, for the repair after detailed routing. The kit's rules
# are nominal, so the capacitance is scaled for the slow and fast corners as sign-off does.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
adjust_rc -cc_factor $::env(EXTRACT_FACTOR) -gndc_factor $::env(EXTRACT_FACTOR)
write_spef $::env(EXTRACT_SPEF)
