# Clock gate mapping

# Replace every scl_clock_gate instance by the kit's ICG, so no latch or AND gate reaches the clock
# The SystemVerilog front end names each instance's module apart, so the types are merged first.
chtype -set scl_clock_gate {t:scl_clock_gate$*}
techmap -map $::env(SCL_FLOW)/clock_gate_map.v
hierarchy -top $::env(DESIGN_NAME)

# Stop if any wrapper or latch is left
select -assert-none {t:scl_clock_gate*}
select -assert-none {t:$dlatch} {t:$_DLATCH_*}
