# Hand-off constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(SCL_MODE)
set root [file dirname [file dirname [file normalize [info script]]]]

# Load the final layout with its parasitics at both corners
read_db $::env(SCL_DB)
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(SCL_SPEF) }

# Read the mode's constraints on the built tree, with the test ports held as sign-off holds them
# The parasitics come first, because each port budget takes the register nearest its clock's mean
# arrival as reference pin.
unset -nocomplain ::env(SCL_TEST_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/discovery_scl_$mode.sdc

# Write them out as plain SDC
write_sdc -no_timestamp $::env(SCL_HANDOFF)/discovery_scl_$mode.sdc
puts "views: $mode constraints written"
