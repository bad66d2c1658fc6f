# Hand-off abstract and timing model read-back

set corner $::env(SCL_CORNER)
set handoff $::env(SCL_HANDOFF)
set folder $::env(SCL_READBACK)
set prefix "abstract $corner"
set section [open $folder/abstract_$corner.txt w]
set failures 0
source [file join [file dirname [info script]] readback_procs.tcl]

# Read the kit, the SRAM and the block abstract
read_kit_lefs
read_view lef $handoff/discovery_scl.lef read_lef
read_view liberty $handoff/discovery_scl_$corner.lib read_liberty

# Find the block in both views
set master [[ord::get_db] findMaster discovery_scl]
set cells [get_lib_cells -quiet discovery_scl_$corner/discovery_scl]
if {$master eq "NULL" || [llength $cells] != 1} {
    record FAIL cell "LEF macro [expr {$master eq "NULL" ? "missing" : "found"}],\
        Liberty cell discovery_scl_$corner/discovery_scl [expr {[llength $cells] ? "found" : "missing"}]"
    stop
}

# Report the macro size and its pins
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
record INFO size [format "%.3f x %.3f um, class %s" [expr {[$master getWidth] / double($micron)}] \
    [expr {[$master getHeight] / double($micron)}] [$master getType]]
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies "[$mterm getName] [$mterm getSigType]" }
}
set lib_pins {}
foreach port [get_lib_pins -of_objects $cells] {
    if {![$port is_bus]} { dict set lib_pins [get_name $port] [get_property $port direction] }
}
record INFO pins "LEF [dict size $lef_pins] (supplies: [join $supplies {, }]), Liberty [dict size $lib_pins]"

# Compare the pin lists both ways
set lef_only {}
foreach pin [dict keys $lef_pins] { if {![dict exists $lib_pins $pin]} { lappend lef_only $pin } }
set lib_only {}
foreach pin [dict keys $lib_pins] { if {![dict exists $lef_pins $pin]} { lappend lib_only $pin } }
set lef_only [lsort $lef_only]
set lib_only [lsort $lib_only]
record [expr {[llength $lef_only] ? "FAIL" : "PASS"}] lef_only [string trim "[llength $lef_only] pins in the LEF alone [join [lrange $lef_only 0 9] {, }]"]
record [expr {[llength $lib_only] ? "FAIL" : "PASS"}] liberty_only [string trim "[llength $lib_only] pins in the Liberty alone [join [lrange $lib_only 0 9] {, }]"]

# Compare directions on the signal pins
# The model lists the supply pins as plain inputs and the LEF as supply pins, so their directions
# are reported rather than compared.
set differ {}
foreach {pin direction} $lef_pins {
    if {![dict exists $lib_pins $pin] || [lsearch -index 0 $supplies $pin] >= 0} continue
    if {[dict get $lib_pins $pin] ne $direction} { lappend differ "$pin [dict get $lib_pins $pin]/$direction" }
}
set supply_directions {}
foreach supply $supplies {
    set pin [lindex $supply 0]
    if {[dict exists $lib_pins $pin]} { lappend supply_directions "$pin [dict get $lib_pins $pin]" }
}
set detail [string trim "[llength $differ] signal pins differ [join [lrange $differ 0 9] {, }]"]
record [expr {[llength $differ] ? "FAIL" : "PASS"}] directions "$detail (Liberty supply pins: [join $supply_directions {, }])"

# Write a top netlist with every Liberty pin on a top port of the same name
set buses {}
set scalars {}
foreach {pin direction} $lib_pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin - base index]} {
        dict lappend buses $base $index
        dict set bus_directions $base $direction
    } else {
        dict set scalars $pin $direction
    }
}
set netlist $folder/top_$corner.v
set channel [open $netlist w]
puts $channel "module discovery_scl_top ("
puts $channel "  [join [lsort [concat [dict keys $scalars] [dict keys $buses]]] ",\n  "]"
puts $channel ");"
foreach {pin direction} $scalars { puts $channel "  $direction $pin;" }
foreach {base indices} $buses {
    set indices [lsort -integer $indices]
    puts $channel "  [dict get $bus_directions $base] \[[lindex $indices end]:[lindex $indices 0]\] $base;"
}
set connections [lmap pin [lsort [concat [dict keys $scalars] [dict keys $buses]]] { string cat ".$pin\($pin\)" }]
puts $channel "  discovery_scl u_block (\n    [join $connections ",\n    "]\n  );"
puts $channel "endmodule"
close $channel

# Link the top
utl::teeStringBegin
set status [catch {
    read_verilog $netlist
    link_design discovery_scl_top
} message]
set output [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING} $output]
if {$status || $warnings} {
    record FAIL link "top netlist [file tail $netlist]: [expr {$status ? $message : "$warnings warnings"}]"
    stop
}
set instance [[ord::get_db_block] findInst u_block]
set connected 0
foreach iterm [$instance getITerms] { if {[$iterm getNet] ne "NULL"} { incr connected } }
record [expr {$connected == [dict size $lef_pins] ? "PASS" : "FAIL"}] link \
    "u_block linked, $connected of [dict size $lef_pins] pins on top ports"

# Time the model on clk_pix at the specification's period, with no external delay
# The clock is propagated, so that the arcs keep the model's own clock tree delay.
create_clock -name clk_pix -period 925.9 [get_ports clk_pix]
set_propagated_clock [get_clocks clk_pix]
set data_inputs {}
foreach port [all_inputs] { if {![string match clk_* [get_name $port]]} { lappend data_inputs $port } }
set_input_delay 0 -clock clk_pix $data_inputs
set_output_delay 0 -clock clk_pix [all_outputs]
foreach {item delay side} {setup_inputs max from setup_outputs max to hold_inputs min from hold_outputs min to} {
    set ports [expr {$side eq "from" ? $data_inputs : [all_outputs]}]
    set paths [find_timing_paths -$side $ports -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        record FAIL $item "no clk_pix path"
        continue
    }
    set path [lindex $paths 0]
    set port [get_full_name [get_property $path [expr {$side eq "from" ? "startpoint" : "endpoint"}]]]
    record INFO $item [format "%+.1f ps at %s, no external delay" [get_property $path slack] $port]
}

close $section
exit [expr {$failures ? 1 : 0}]
