# Hand-off netlist, parasitics and constraints read-back

set corner $::env(SCL_CORNER)
set mode $::env(SCL_MODE)
set handoff $::env(SCL_HANDOFF)
set prefix "parasitics $corner $mode"
set section [open $::env(SCL_READBACK)/parasitics_${corner}_$mode.txt w]
set failures 0
source [file join [file dirname [info script]] readback_procs.tcl]

# Load the corner's kit and SRAM models and the block netlist
read_kit_lefs
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_view netlist $handoff/discovery_scl.v read_verilog
utl::teeStringBegin
set status [catch { link_design discovery_scl } message]
set output [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING} $output]
if {$status || $warnings} {
    record FAIL link [expr {$status ? $message : "$warnings warnings"}]
    stop
}
set block [ord::get_db_block]
record PASS link "discovery_scl linked, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Read the parasitics, then the constraints
read_view spef $handoff/discovery_scl_$corner.spef read_spef
read_view sdc $handoff/discovery_scl_$mode.sdc read_sdc
set clocks [lmap clock [all_clocks] { format "%s %.1f" [get_name $clock] [get_property $clock period] }]
record [expr {[llength $clocks] ? "PASS" : "FAIL"}] clocks "[llength $clocks] clocks: [join $clocks {, }]"

# Check the annotation
# A driver without parasitics passes only when its net has no load, since the extraction writes no
# net without wires.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set output [utl::redirectStringEnd]
puts [join [regexp -all -inline -line {^Found.*$} $output] \n]
if {![regexp -line {^Found ([0-9]+) unannotated drivers\.$} $output - unannotated]
    || ![regexp -line {^Found ([0-9]+) partially unannotated drivers\.$} $output - partial]} {
    record FAIL annotation "report_parasitic_annotation gave no driver counts"
    stop
}
set listed 0
set loaded {}
set unloaded {}
foreach line [split $output \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr listed
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        set kind "[[[$iterm getInst] getMaster] getName] [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]"
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend loaded "$name (not found)"
            continue
        }
        set net [$bterm getNet]
        set kind "input ports"
    }
    set loads 0
    if {$net ne "NULL"} {
        foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
        foreach load [$net getBTerms] { if {[$load getIoType] eq "OUTPUT"} { incr loads } }
    }
    if {$loads} {
        lappend loaded $name
    } else {
        dict incr unloaded $kind
    }
}
set excused [join [lmap {kind count} $unloaded { string cat "$count $kind" }] {, }]
if {$listed != $unannotated} {
    record FAIL annotation "$unannotated unannotated drivers counted, $listed listed"
} elseif {[llength $loaded] || $partial} {
    record FAIL annotation "[llength $loaded] unannotated drivers with loads ([join [lrange $loaded 0 9] {, }]),\
        $partial partially annotated"
} else {
    record PASS annotation "every driver with loads annotated, $unannotated without loads unannotated ($excused)"
}

# Report the worst slack of the corner's check
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
    record FAIL $check "no constrained path"
    stop
}
set path [lindex $paths 0]
record INFO $check [format "worst %+.1f ps at %s, %d violating endpoints" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [sta::endpoint_violation_count $delay]]

close $section
exit [expr {$failures ? 1 : 0}]
