# Hand-off timing model

# Load one corner alone
set corner $::env(SCL_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
read_db $::env(SCL_DB)
read_spef -corner $corner $::env(SCL_SPEF)

# Read the func constraints on the built tree, with the test ports held
unset -nocomplain ::env(SCL_TEST_FREE)
set ::clock_tree_built 1
read_sdc $::env(SCL_SDC)
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name discovery_scl_$corner -cell_name discovery_scl $::env(SCL_LIB)
puts "views: $corner timing model written"
