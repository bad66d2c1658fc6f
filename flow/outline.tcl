# Outline from the synthesised area

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set utilization $::env(SCL_UTILIZATION)
set aspect $::env(SCL_ASPECT)

# Drop dead logic first, as the flow does next, so the area is the one that is placed
eliminate_dead_logic

# Sum cell area, counting every flop as the scan flop that replaces it
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($micron * $micron)}]
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macros != 12} {
    utl::error FLW 901 "Expected 12 SRAMs, found $macros."
}

# Size the core with its taps, one every 25 um of each row plus two end caps
# The outline is 1.6:1 with the core inset by the margin on every side.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($micron * $micron)}]
set row_height 0.27
set site_width 0.054
set margin 1.08
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $tap_total + $macro_area) / $utilization}]
    set core_height [expr {(-($aspect - 1) * 2 * $margin + sqrt(pow(($aspect - 1) * 2 * $margin, 2) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
    set core_width [expr {$core_area / $core_height}]
    set rows [expr {round($core_height / $row_height)}]
    set tap_total [expr {$rows * ($core_width / 25.0 + 2) * $tap_area}]
}

# Snap to rows and sites, keeping the outline at the aspect ratio
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set sites [expr {round(($aspect * $die_height - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, taps %.1f um2, SRAMs %.1f um2 (%d)" $cell_area $tap_total $macro_area $macros]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}]]
