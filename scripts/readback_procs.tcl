# Read-back records and view reads

# Write one line to the console and to the section file
proc record {status item detail} {
    global section prefix failures
    set line "$status: $prefix $item: $detail"
    puts $line
    puts $section $line
    flush $section
    if {$status eq "FAIL"} { incr failures }
}

# Stop the run after a failure that leaves nothing further to check
proc stop {} {
    global section
    close $section
    exit 1
}

# Run one read of a view and fail it on an error or on any warning
proc read_view {item file command} {
    if {![file exists $file]} {
        record FAIL $item "no file $file"
        stop
    }
    utl::teeStringBegin
    set status [catch {uplevel #0 [list {*}$command $file]} message]
    set output [utl::teeStringEnd]
    if {$status} {
        set errors [regexp -all -inline -line {^\[ERROR.*$} $output]
        record FAIL $item "[file tail $file]: [expr {[llength $errors] ? [lindex $errors 0] : $message}]"
        stop
    }
    set warnings [regexp -all -inline -line {^\[WARNING.*$} $output]
    if {[llength $warnings]} {
        record FAIL $item "[file tail $file]: [llength $warnings] warnings, first [lindex $warnings 0]"
    } else {
        record PASS $item "[file tail $file] read without warnings"
    }
}

# Read the kit and SRAM abstracts as the flow does
proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}
