# Extraction of a chip database into a SPEF, in a session of its own

source flow/common/views.tcl

# The extractor reorders the database's wires, which the detailed router
# and its checker then read as shorts and spacing faults, so no session
# that writes a database extracts before it does.
read_db $::env(CHIP_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(CHIP_EXTRACT_SPEF)
