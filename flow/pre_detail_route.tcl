# Before detailed routing

# Hold the clock nets' wires fixed, as routed at the global route stage, while the signals are
# routed around them (clock_route.tcl). post_detail_route.tcl puts them back.
source $::env(SCL_FLOW)/clock_route.tcl
set ::clock_route_frozen [clock_route_freeze]
