# Routed-database ECO

source $::env(SCL_FLOW)/timing_summary.tcl
source $::env(SCL_FLOW)/sram_clock.tcl

# Read the routed parasitics for both corners
# The kit has one extraction rule set, so both corners read the same SPEF. It is extracted in a
# session of its own (flow/extract.tcl), because extract_parasitics drops the router's patches,
# and a detailed route after it in the same session started from over 800,000 violations.
proc eco_parasitics {spef} {
    if {![file exists $spef]} { utl::error FLW 970 "No extracted parasitics in $spef." }
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Lock every placed cell, so that legalisation moves only what the repair added or resized
# Taps and SRAMs are locked already. They are recorded too, so that they do not count as new.
proc eco_lock {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    return $masters
}

# Free the new and resized cells, legalise them, and unlock the rest
# Returns the nets whose pins were added, resized or moved, which must be routed again.
proc eco_legalise {masters} {
    set block [ord::get_db_block]
    set changed {}
    set locations {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            dict set changed $name new
        } elseif {[lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed $name resized
            $inst setPlacementStatus PLACED
        }
        dict set locations $name [$inst getLocation]
    }
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [lindex [dict get $masters $name] 1] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
        if {![dict exists $changed $name] && [dict get $locations $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    puts "ECO: [dict size $changed] cells added or resized, [dict size $nets] nets to route again"
    return [dict values $nets]
}

eco_parasitics $::env(SCL_ECO_SPEF)
sram_clock_report
timing_summary 5_2_route_pre_eco

# Take the flow's repair margins
# The detailed route stage clears the other stages' settings, so the margins are set here again
# where they are missing, at the values of flow/config.mk.
foreach {name value} {SETUP_SLACK_MARGIN 0 HOLD_SLACK_MARGIN 10} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
# Repair setup and hold on the routed parasitics, then route what changed
# The result is judged on a fresh extraction in another session.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
    set masters [eco_lock]
    global_route -start_incremental
    repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -skip_gate_cloning -verbose
    set nets [eco_legalise $masters]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
