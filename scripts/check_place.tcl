# Placed database against its constraints, macros and supplies

# Runs under the flow's environment (make run). SCL_STAGE names the database in the results
# folder and SCL_MODE the mode: func, shift, or flow for the function constraints as the flow reads them.
# SCL_DB and SCL_SDC, if set, name another database or constraint file.
set stage $::env(SCL_STAGE)
set mode $::env(SCL_MODE)
set database [expr {[info exists ::env(SCL_DB)] ? $::env(SCL_DB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set sdc [file join [file dirname [file dirname [info script]]] constraints discovery_scl_[expr {$mode eq "flow" ? "func" : $mode}].sdc]
if {[info exists ::env(SCL_SDC)]} { set sdc $::env(SCL_SDC) }
if {$mode ne "flow"} { unset -nocomplain ::env(SCL_TEST_FREE) }
set failures {}

proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "FAIL: $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
puts "Check: $stage in mode $mode, [file tail $database] against [file tail $sdc]"

# Read the constraints, failing on any name that matches nothing
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {WARNING STA|ERROR STA} $line]} { fail "constraint: [string trim $line]" }
}

# Open the clock gates for shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated
# register unclocked in shift. The check holds SE at 0 on the gates instead, with ENA free, so
# that the clock reaches the registers as it does on silicon.
if {$mode eq "shift"} {
    suppress_message STA 1521
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} { set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"] }
}

# Check for unconstrained endpoints, unclocked registers and loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
    set lines [split $messages \n]
    fail "check_setup reports [llength $lines] lines, first: [lindex $lines 0]"
}

# Check every macro: fixed, inside the core, on the manufacturing grid with its pins on the M4
# tracks, upright or mirrored, and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set m4_tracks {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] { dict set m4_tracks $y 1 }
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid at $x $y" }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
            fail "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
            break
        }
    }
    if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is [$inst getOrient], not N or FN" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name $box
}
puts "Check: [expr {[llength $boxes] / 2}] macros"

# Check the supplies: every supply pin on a net of its kind, and each grid whole from its pins
# Cells that global placement left off the rows are judged after legalisation.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open_pins > 5} { fail "$open_pins supply pins in all are not on a supply net" }
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "supply net $net is missing"
        continue
    }
    set options [expr {[string match 3_3* $stage] || [string match 2_* $stage] ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options} message]} { fail "supply net $net: $message" }
}

if {[llength $failures]} {
    puts "CHECK FAIL: $stage in mode $mode, [llength $failures] failures"
    exit 1
}
puts "CHECK PASS: $stage in mode $mode"
