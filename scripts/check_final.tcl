# Final layout against the outline, size and Vt targets

# Runs under the flow's environment (make run). SCL_DB names the database, by default the final one
# in the results folder, and SCL_SYNTH_DB the synthesised one that sets the starting utilisation.
set results $::env(RESULTS_DIR)
set database [expr {[info exists ::env(SCL_DB)] ? $::env(SCL_DB) : "$results/6_final.odb"}]
set synthesis [expr {[info exists ::env(SCL_SYNTH_DB)] ? $::env(SCL_SYNTH_DB) : "$results/1_synth.odb"}]
set failures {}

# Targets
# Placed instances are held to the specification's planned size within 10%, not to the
# requirements' estimate of about 50,000, which the frozen RTL does not reach.
set aspect_target 1.6
set utilization_target 0.52
set instances_plan 43500
set instances_min [expr {round(0.9 * $instances_plan)}]
set instances_max [expr {round(1.1 * $instances_plan)}]
set slvt_max 0.28

proc check {name ok detail} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS: $name: $detail"
    } else {
        puts "FAIL: $name: $detail"
        lappend failures $name
    }
}

proc area_um2 {master micron} {
    return [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
}

# Fill, decap and tap cells are left out of every count
proc is_fill_or_tap {master} {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} { return 1 }
    return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

# Fail every item without a database
if {![file exists $database]} {
    foreach name {outline start_utilization instances slvt_share} { check $name 0 "no database $database" }
    puts "CHECK FAIL: [file tail $database], failed: [join $failures {, }]"
    exit 1
}

# Sum the synthesised area as the outline does
# Dead logic is dropped first and every flop counts as the scan flop that replaces it, as in the
# floorplan step, so that the figure is the one that the outline was sized from.
set synthesis_problem ""
set cell_area 0.0
set macro_area 0.0
if {![file exists $synthesis]} {
    set synthesis_problem "no synthesised database $synthesis"
} else {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $synthesis
    eliminate_dead_logic
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set scan_area [area_um2 [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $micron]
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area_um2 $master $micron]}]
            incr macros
        } elseif {[string match DFFHQN* [$master getName]]} {
            set cell_area [expr {$cell_area + $scan_area}]
        } else {
            set cell_area [expr {$cell_area + [area_um2 $master $micron]}]
        }
    }
    if {$cell_area == 0} { set synthesis_problem "no standard cells in $synthesis" }
    puts [format "Check: synthesis %s, cells %.1f um2, %d SRAMs %.1f um2" [file tail $synthesis] $cell_area $macros $macro_area]
}

# Read the database on its own, apart from the synthesised one
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($micron)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($micron)}]
set core_area [expr {$core_width * $core_height}]
puts "Check: [file tail $database]"

# Outline
if {$core_area <= 0} {
    check outline 0 "the database has no core area"
} else {
    set aspect [expr {$core_width / $core_height}]
    check outline [expr {abs($aspect - $aspect_target) <= 0.01 * $aspect_target}] \
        [format "core %.3f x %.3f um, %.3f:1 east-west, target %.1f:1 within 1%% (die %.3f x %.3f um)" \
            $core_width $core_height $aspect $aspect_target \
            [expr {([$die xMax] - [$die xMin]) / double($micron)}] [expr {([$die yMax] - [$die yMin]) / double($micron)}]]
}

# Count placed instances, cells by threshold flavour, and taps
set instances 0
set unplaced 0
set placed_area 0.0
set tap_area 0.0
set flavours {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + [area_um2 $master $micron]}]
    }
    if {[is_fill_or_tap $master]} continue
    incr instances
    set placed_area [expr {$placed_area + [area_um2 $master $micron]}]
    if {[$master isBlock]} continue
    if {[regexp {_(L|R|SL)$} [$master getName] - flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours other
    }
}

# Starting utilisation, from the synthesised area and the taps over the final core
# The outline was sized as (synthesised cells + taps + SRAMs) / 52%, so a changed core shows here.
if {$synthesis_problem ne ""} {
    check start_utilization 0 $synthesis_problem
} elseif {$core_area <= 0} {
    check start_utilization 0 "the database has no core area"
} else {
    set start [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
    check start_utilization [expr {abs($start - $utilization_target) <= 0.01}] \
        [format "%.1f%%, target %.0f%% within 1 point (cells %.1f, taps %.1f, SRAMs %.1f over core %.1f um2)" \
            [expr {100 * $start}] [expr {100 * $utilization_target}] $cell_area $tap_area $macro_area $core_area]
}
if {$core_area > 0} {
    puts [format "INFO: final_utilization: %.1f%%, %.1f um2 of placed cells and SRAMs without fill, decap and taps" \
        [expr {100 * $placed_area / $core_area}] $placed_area]
}

# Placed instances: every standard cell and macro except fill, decap and tap cells
check instances [expr {$instances >= $instances_min && $instances <= $instances_max}] \
    [format "%d placed, planned %d, target %d to %d" $instances $instances_plan $instances_min $instances_max]
if {$unplaced} { puts "NOTE: instances: $unplaced instances are not placed and are not counted" }

# Threshold flavours of the counted standard cells
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
    check slvt_share 0 "no placed standard cells"
} else {
    set share [expr {double([dict get $flavours SL]) / $cells}]
    check slvt_share [expr {$share <= $slvt_max}] \
        [format "SLVT %.1f%%, at most %.0f%% (LVT %.1f%%, RVT %.1f%%, other %d, of %d cells)" \
            [expr {100 * $share}] [expr {100 * $slvt_max}] \
            [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
            [dict get $flavours other] $cells]
}

if {[llength $failures]} {
    puts "CHECK FAIL: [file tail $database], failed: [join $failures {, }]"
    exit 1
}
puts "CHECK PASS: [file tail $database]"
