# Before detailed routing

# Hold the clock nets' wires fixed, as routed at the global route stage, while the signals are
# routed around them (clock_route.tcl). post_detail_route.tcl puts them back.
# The flow checks the global routes after this hook, and that check crashed in
# grt::GlobalRouter::mergeSegments with the clock nets already held, so they are held only when
# the detailed route starts. Their guides are dropped, since the router otherwise read them as
# guides of unconnected nets (DRT-0218).
source $::env(SCL_FLOW)/clock_route.tcl
rename ::detailed_route ::clock_route_detailed_route
proc ::detailed_route {args} {
    if {![info exists ::clock_route_frozen]} {
        set ::clock_route_frozen [clock_route_freeze]
        foreach {net wire} $::clock_route_frozen { $net clearGuides }
    }
    ::clock_route_detailed_route {*}$args
}
