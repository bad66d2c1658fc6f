# After detailed placement

# Connect the supply pins of the repair buffers
global_connect

set scl_stage 3_5_place_dp
source $::env(SCL_FLOW)/endpoint_slack.tcl
