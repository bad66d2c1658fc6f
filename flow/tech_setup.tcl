# ASAP7 technology set-up

# Every list is taken from the installed kit, so a cell that it lacks stops the script.
if {[llength $argv] < 3} {
    puts stderr "usage: tclsh tech_setup.tcl PLATFORM_DIR OUT_DIR VT..."
    exit 2
}
lassign $argv platform out
set vts [lrange $argv 2 end]
set primary [string map {VT ""} [lindex $vts 0]]
file mkdir $out

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

# Write a file only where its content changes
# The ECO rounds compare the dates of the files that they read, so an output that is written
# again unchanged must keep its date.
proc write_text {path text} {
    if {[file exists $path] && [read_text $path] eq $text} { return }
    set channel [open $path wb]
    puts -nonewline $channel $text
    close $channel
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return $data
}

# Collect cells of the slow and fast libraries
set cells {}
set functions {}
foreach vt $vts {
    set tag [string map {VT ""} $vt]
    foreach corner {SS FF} {
        set files [glob -nocomplain -directory $platform/lib/NLDM asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
        set files [lsearch -all -inline -not $files *_250407*]
        if {[llength $files] != 5} { fail "expected 5 $vt $corner libraries, found [llength $files]" }
        foreach file $files {
            set text [read_text $file]
            foreach {- name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
                dict set cells $name $tag
            }
            foreach name {TIEHIx1 TIELOx1} {
                set start [string first "cell (${name}_ASAP7_75t_$tag)" $text]
                if {$start < 0} continue
                set block [string range $text $start [expr {$start + 4000}]]
                if {[regexp {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?function\s*:\s*"([01])"} $block - port function]} {
                    dict set functions ${name}_ASAP7_75t_$tag [list $port $function]
                }
            }
        }
    }
}
puts "tech_setup: [dict size $cells] cells in [llength $vts] threshold flavours"

proc cells_matching {pattern} {
    global cells
    lsort [lsearch -all -inline -glob [dict keys $cells] $pattern]
}

proc require {name} {
    global cells
    if {![dict exists $cells $name]} { fail "the kit has no $name" }
    return $name
}

# Dont-use list
# Weak cells stay barred as in the platform, to ease congestion. That includes the HB*xp67 delay
# cells, which the port buffering and design repair would otherwise take for plain buffers.
set dont_use [concat [cells_matching *xp*_ASAP7_*] [cells_matching *x1p*_ASAP7_*]]
# DFFHQx4 and DFFLQx4 have no scan twin, and DFFASRHQNx1 has an asynchronous set and reset that no scan flop offers
foreach stem {DFFHQx4 DFFLQx4 DFFASRHQNx1} { lappend dont_use {*}[cells_matching ${stem}_ASAP7_*] }
# Every register is rising-edge, so falling-edge flops and their scan twins are barred
lappend dont_use {*}[cells_matching DFFLQN*_ASAP7_*] {*}[cells_matching SDFL*_ASAP7_*]
# The multi-bit flops have typical views only
lappend dont_use {*}[cells_matching DFFHQN*V2X*] {*}[cells_matching DFFHQN*V4X*]
set dont_use [lsort -unique $dont_use]
foreach name {SDFHx1 ICGx2 HB1xp67 BUFx4} { require ${name}_ASAP7_75t_$primary }

# Clock cells
set clock_buffers {}
foreach stem {BUFx4 BUFx8 BUFx12} { lappend clock_buffers [require ${stem}_ASAP7_75t_$primary] }
set clock_gates [cells_matching ICGx*_ASAP7_75t_$primary]

# Tie, tap and filler cells
foreach {kind stem value} {hi TIEHIx1 1 lo TIELOx1 0} {
    set name [require ${stem}_ASAP7_75t_$primary]
    if {![dict exists $functions $name]} { fail "no function found for $name" }
    lassign [dict get $functions $name] port function
    if {$function ne $value} { fail "$name drives $function, expected $value" }
    set tie($kind) "$name $port"
}
set tap TAPCELL_ASAP7_75t_$primary
set fillers {}
foreach vt $vts {
    set tag [string map {VT ""} $vt]
    set lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    set text [read_text $lef]
    foreach stem {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        if {![regexp "MACRO ${stem}_ASAP7_75t_$tag\\s" $text]} { fail "$lef has no ${stem}_ASAP7_75t_$tag" }
        lappend fillers ${stem}_ASAP7_75t_$tag
    }
    if {$tag eq $primary && ![regexp "MACRO $tap\\s" $text]} { fail "$lef has no $tap" }
}

# Layer RC
# M1 and the vias follow the platform's values. M2 to M9 take their resistance per micron from
# the kit's extraction rules, at the minimum width. M2 to M7 take their capacitance per micron
# from flow/layer_rc.tsv, which holds OpenRCX's figures on this block's routed layout, coupling
# included, because the platform's values were up to 15% off them. Clock wires take M5's RC in
# place of the platform's 51 ohm/um average. That fits the trunks and the nets to the clock gates,
# which route on M4 to M7. The register leaves route mostly on M2 and M3, whose resistance M5's
# understates by 36 to 39%, and through many vias that the estimate leaves out, so the register
# clock arrivals come out about 90 ps early before routing.
set layer_rc {}
foreach line [split [read_text $platform/setRC.tcl] \n] {
    if {[regexp {^\s*set_layer_rc -layer M1\s} $line] || [regexp {^\s*(set_layer_rc -via|set_wire_rc -signal)\s} $line]} {
        lappend layer_rc [string trim $line]
    }
}
if {[llength $layer_rc] < 10} { fail "unexpected layer RC in $platform/setRC.tcl" }
set correlation {}
foreach line [split [read_text [file join [file dirname [info script]] layer_rc.tsv]] \n] {
    if {$line eq "" || [string match #* $line] || [string match layer* $line]} continue
    if {![regexp {^(M[2-7])\t([0-9.eE+-]+)$} $line - layer capacitance]} { fail "unparsed line in flow/layer_rc.tsv: $line" }
    dict set correlation $layer $capacitance
}
set rules [read_text $platform/rcx_patterns.rules]
foreach layer {2 3 4 5 6 7 8 9} {
    if {![regexp "Metal $layer RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)" $rules - resistance]} {
        fail "no M$layer resistance in the extraction rules"
    }
    if {$layer <= 7} {
        if {![dict exists $correlation M$layer]} { fail "no M$layer capacitance in flow/layer_rc.tsv" }
        lappend layer_rc "set_layer_rc -layer M$layer -resistance $resistance -capacitance [dict get $correlation M$layer]"
    } else {
        lappend layer_rc "set_layer_rc -layer M$layer -resistance $resistance"
    }
}
lappend layer_rc "set_wire_rc -clock -layer M5"
write_text $out/layer_rc.tcl "# Layer RC for the flow, written by flow/tech_setup.tcl\n[join $layer_rc \n]\n"

# Stage margins
# Setup margin in ps taken off each stage's slack before it is compared with the extracted slack
# at the 200 worst endpoints, from flow/stage_margins.tsv.
set margins {}
foreach line [split [read_text [file join [file dirname [info script]] stage_margins.tsv]] \n] {
    if {$line eq "" || [string match #* $line] || $line eq "stage\tmargin_ps"} continue
    if {![regexp {^(floorplan|place|cts|grt|route)\t([0-9]+(\.[0-9]+)?)$} $line - stage margin] || [dict exists $margins $stage]} {
        fail "unparsed line in flow/stage_margins.tsv: $line"
    }
    dict set margins $stage $margin
}
foreach stage {floorplan place cts grt route} {
    if {![dict exists $margins $stage]} { fail "no $stage margin in flow/stage_margins.tsv" }
}
write_text $out/stage_margins.tcl "# Stage margins in ps, written by flow/tech_setup.tcl\nset ::stage_margins {$margins}\n"

# Make settings
set settings [list "# Kit settings for the flow, written by flow/tech_setup.tcl"]
lappend settings "DONT_USE_CELLS = [join $dont_use]"
lappend settings "CTS_BUF_LIST = [join $clock_buffers]"
lappend settings "CLOCK_GATE_CELLS = [join $clock_gates]"
lappend settings "TIEHI_CELL_AND_PORT = $tie(hi)"
lappend settings "TIELO_CELL_AND_PORT = $tie(lo)"
lappend settings "TAP_CELL_NAME = $tap"
lappend settings "FILL_CELLS = [join $fillers]"
lappend settings "HOLD_BUF_CELL = [require BUFx2_ASAP7_75t_$primary]"
lappend settings "LAYER_PARASITICS_FILE = [file normalize $out/layer_rc.tcl]"
lappend settings "STAGE_MARGINS_FILE = [file normalize $out/stage_margins.tcl]"
write_text $out/setup.mk "[join $settings \n]\n"

puts "tech_setup: [llength $dont_use] cells barred, [llength $clock_buffers] clock buffers, [llength $clock_gates] clock gates, [llength $fillers] fillers"
puts "tech_setup: setup.mk, layer_rc.tcl and stage_margins.tcl up to date in $out"
