# Discovery-SCL scan shift mode

# Clocks
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
create_clock -name clk_mem -period 10000 [get_ports clk_mem]
create_clock -name clk_ahb -period 10000 [get_ports clk_ahb]

set_clock_uncertainty -setup 300 [get_clocks {clk_pix clk_mem clk_ahb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_pix clk_mem clk_ahb}]

# Test controls
# Hold the scan enable high, which selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, which keeps the synchronised resets inactive during shift
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets, 30% of the shift period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk_pix]
set memory [at_mean_arrival clk_mem]
set fabric [at_mean_arrival clk_ahb]

# Pixel side
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_sof pix_eol quad_ready}]
set pixel_outputs [get_ports {pix_ready quad_top[*] quad_bot[*] quad_valid quad_sof quad_eol}]
set_input_delay {*}$pixel -max 3000 $pixel_inputs
set_input_delay {*}$pixel -min 0 $pixel_inputs
set_output_delay {*}$pixel -max 3000 $pixel_outputs
set_output_delay {*}$pixel -min 0 $pixel_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 3000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 3000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Frame-buffer bus
set_input_delay {*}$memory -max 3000 [get_ports {dma_in[*]}]
set_input_delay {*}$memory -min 0 [get_ports {dma_in[*]}]
set_output_delay {*}$memory -max 3000 [get_ports {dma_out[*]}]
set_output_delay {*}$memory -min 0 [get_ports {dma_out[*]}]

# Scan chains
# Chains 0 to 4 are on clk_pix, 5 and 6 on the bus columns and 7 on clk_ahb.
set pixel_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set memory_chains [get_ports {scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel -max 3000 $pixel_chains
set_input_delay {*}$pixel -min 0 $pixel_chains
set_input_delay {*}$memory -max 3000 $memory_chains
set_input_delay {*}$memory -min 0 $memory_chains
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]

set pixel_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set memory_chains [get_ports {scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel -max 3000 $pixel_chains
set_output_delay {*}$pixel -min 0 $pixel_chains
set_output_delay {*}$memory -max 3000 $memory_chains
set_output_delay {*}$memory -min 0 $memory_chains
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Pixel reset
# rst_pix_n stays asynchronous in shift, where the tester holds it high, and reaches only the
# synchroniser's first stage. Its wire is bounded to one shift period, as in the function mode.
set_input_delay 0 -clock clk_pix [get_ports rst_pix_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_pix_n]
# An asynchronous input has no hold relation to the clock that samples it
set_false_path -hold -from [get_ports rst_pix_n]

# Configuration and status crossings
# The clocks stay asynchronous in shift, and a crossing wire is bounded to one shift period.
# The configuration request and word, bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_pix]
# The status word and the configuration acknowledge, bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ahb]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_pix]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ahb]
