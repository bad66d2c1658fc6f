# Hold buffers by stage

# Runs under the flow's environment (make hold-buffers). Each database of the run is opened in a
# database of its own, so that one session reads them all.
set results $::env(RESULTS_DIR)
# The last ECO round writes 5_2_route, and a round that was passed over writes no database.
set stages {3_place 4_cts 5_1_grt 5_2_route_pre_eco 5_2_route_eco1 5_2_route_eco2 5_2_route 6_final}
set report $::env(SCL_HOLD_REPORT)
set lines {}
set read 0

# Count by instance name and master in each stage's database
foreach stage $stages {
    set path $results/$stage.odb
    if {![file exists $path]} {
        if {$stage eq "5_2_route_eco2"} {
            lappend lines [format "%-20s  no database" $stage]
            continue
        }
        utl::error FLW 981 "Hold buffers: $path is missing."
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set count 0
    set masters [dict create]
    foreach inst [[[$database getChip] getBlock] getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
        incr count
        dict incr masters [[$inst getMaster] getName]
    }
    lappend lines [format "%-20s  %6d  %s" $stage $count [lsort [dict keys $masters]]]
    odb::dbDatabase_destroy $database
    incr read
}

# Count the final netlist's instances of the same name
set netlist $results/6_final.v
if {![file exists $netlist]} { utl::error FLW 982 "Hold buffers: $netlist is missing." }
set channel [open $netlist]
set count [regexp -all -line {^\s*\S+\s+hold[0-9]+\s*\(} [read $channel]]
close $channel
lappend lines [format "%-20s  %6d" "6_final.v" $count]

set channel [open $report w]
puts $channel "Hold buffers (instances hold<N>) by stage database, and in the final netlist"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$read < 6} { utl::error FLW 983 "Hold buffers: only $read databases read." }
