# Hand-off netlist and abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCL_DB)
set handoff $::env(SCL_HANDOFF)

# Write the netlist without fill, decap and tap cells
write_verilog -remove_cells [find_physical_only_masters] $handoff/discovery_scl.v
puts "views: netlist written"

# Block every layer that the block uses over its whole outline, so that no top-level wire is routed through it
write_abstract_lef -bloat_occupied_layers $handoff/discovery_scl.lef
puts "views: abstract written"
