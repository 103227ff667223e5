# Parasitic extraction of a saved database

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the slow and fast corners
# The rules are nominal only. Sign-off takes their capacitance times 1.12
# at the slow corner and 0.88 at the fast one, and the ECO times the same.
# Each adjustment scales the extracted values, not the last adjusted ones.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_SPEF_SLOW)
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(EXTRACT_SPEF_FAST)
