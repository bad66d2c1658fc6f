# Layer RC against OpenRCX

set database [expr {[info exists ::env(SCL_DB)] ? $::env(SCL_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set table [expr {[info exists ::env(SCL_CORRELATION_TABLE)] ? $::env(SCL_CORRELATION_TABLE) : "$::env(REPORTS_DIR)/flow_correlation.tsv"}]

# Stop on a missing input
file delete $table
foreach {name path} [list database $database "layer RC file" $::env(LAYER_PARASITICS_FILE) "extraction rules" $::env(RCX_RULES)] {
    if {![file isfile $path]} {
        puts stderr "flow_correlation: FAIL: no $name $path"
        exit 1
    }
}

# Load the layout as the flow does
# The Liberty files set the units that set_layer_rc reads, so they come before the layer RC file.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
puts "flow_correlation: loaded $database and $::env(LAYER_PARASITICS_FILE)"

# Record the flow's RC of each layer at each corner in ohm/um and fF/um
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} { lappend layers [$layer getName] }
}
foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach name $layers {
        set layer [$tech findLayer $name]
        dict set flow $corner $name [list [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
            [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
    }
}

# Extract with one resistor per wire shape
# Nothing is written back, because the extraction drops the router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -max_res 0 -no_merge_via_res
puts "flow_correlation: extracted with $::env(RCX_RULES)"

# Sum length, R and C of every signal and clock wire segment by layer
# Vias are left out. The total C of a segment holds its coupling capacitance at full value, as
# read_spef grounds it, and the ground C alone is kept beside it.
foreach name $layers {
    dict set sums $name {0 0.0 0.0 0.0 0.0}
}
set nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    set seen {}
    foreach rseg [$net getRSegs] {
        set shape_id [$rseg getShapeId]
        set shape [$wire getShape $shape_id]
        if {![$shape isSegment]} continue
        if {[dict exists $seen $shape_id]} {
            puts stderr "flow_correlation: FAIL: shape $shape_id of [$net getName] has more than one resistor"
            exit 1
        }
        dict set seen $shape_id 1
        set name [[$shape getTechLayer] getName]
        set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
        lassign [dict get $sums $name] count total_length resistance capacitance ground
        dict set sums $name [list [incr count] [expr {$total_length + $length}] \
            [expr {$resistance + [$rseg getResistance 0]}] \
            [expr {$capacitance + [$rseg getTotalCapacitance 0]}] \
            [expr {$ground + [$rseg getGroundCapacitance 0]}]]
    }
}
puts "flow_correlation: summed the wire segments of $nets nets"

# Write one row per corner and layer
# OpenRCX's figure is the layer's sum of R (or C) over its sum of length, which reproduces the
# layer's total over the block rather than a fit that favours long segments.
set channel [open $table.part w]
puts $channel "# database $database"
puts $channel "# layer_rc $::env(LAYER_PARASITICS_FILE)"
puts $channel "# rules $::env(RCX_RULES)"
puts $channel [join {corner layer segments length_um flow_r_ohm_um rcx_r_ohm_um flow_c_ff_um rcx_c_ff_um rcx_ground_c_ff_um} \t]
dict for {corner values} $flow {
    foreach name $layers {
        lassign [dict get $sums $name] count length resistance capacitance ground
        if {$count == 0} continue
        lassign [dict get $values $name] flow_r flow_c
        set rcx_r [expr {$resistance / $length}]
        set rcx_c [expr {$capacitance / $length}]
        puts $channel [format "%s\t%s\t%d\t%.1f\t%.4f\t%.4f\t%.5f\t%.5f\t%.5f" $corner $name $count $length \
            $flow_r $rcx_r $flow_c $rcx_c [expr {$ground / $length}]]
        puts [format "flow_correlation: %s %s: %d segments, %.0f um, R %.2f flow %.2f OpenRCX ohm/um, C %.4f flow %.4f OpenRCX fF/um" \
            $corner $name $count $length $flow_r $rcx_r $flow_c $rcx_c]
    }
}
close $channel
file rename -force $table.part $table
puts "flow_correlation: wrote $table"
