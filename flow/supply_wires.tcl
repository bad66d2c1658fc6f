# Supply wire clean-up

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Remove empty supply wires
# supply_top_strap makes a special wire in every ECO round before it knows what is missing, and
# leaves it empty when the strap already has every via and pad. The GDS stream then drops the
# special wire that follows an empty ROUTED statement in the DEF, which lost 4,386 vias, cuts and
# pads of the top VSS strap in the clean run of 6ada1ba (LVS gds/wires at sign-off).
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        if {[llength [$swire getWires]] > 0} continue
        odb::dbSWire_destroy $swire
        incr removed
    }
}
puts "Supply: $removed empty special wires removed"

# Write the database only when it changed, so that fill is not redone
if {$removed > 0} { orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb }
