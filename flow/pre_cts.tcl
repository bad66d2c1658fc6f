# Before the clock tree

source $::env(SCL_FLOW)/sram_clock.tcl

# Take the SRAM clock gates off clk_pix
# The tree builder would balance them with the registers, but each SRAM must be clocked 40 to 60 ps
# ahead of the registers that drive it. They are hung on the built tree after clock tree synthesis.
set block [ord::get_db_block]
set gates [sram_clock_gates]
dict for {gate_name sram_name} $gates {
    set pin [[$block findInst $gate_name] findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "clk_pix"} {
        utl::error FLW 951 "The clock gate $gate_name of SRAM $sram_name is not on the clk_pix port."
    }
    $pin disconnect
}
puts "Clock tree: [dict size $gates] SRAM clock gates taken off clk_pix"

# Take the bus registers off clk_mem
# Their tree is built by hand after the tree builder, which then finds no sinks on clk_mem.
set count 0
foreach iterm [[[$block findBTerm clk_mem] getNet] getITerms] {
    $iterm disconnect
    incr count
}
puts "Clock tree: $count bus registers taken off clk_mem"
