# CLOCKS
create_clock -name clk -period 1162.57 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift and the test-mode reset bypass are off in functional use, and the scan inputs are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# BUNDLE FILL
set fill_in [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -max 465 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 465 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# MISS REQUEST
set miss_out [get_ports {miss_valid miss_addr[*]}]
set_input_delay {*}$core -max 465 [get_ports miss_ready]
set_input_delay {*}$core -min 0 [get_ports miss_ready]
set_output_delay {*}$core -max 465 $miss_out
set_output_delay {*}$core -min 0 $miss_out

# REDIRECT
set redir_in [get_ports {redir_valid redir_addr[*]}]
set_input_delay {*}$core -max 580 $redir_in
set_input_delay {*}$core -min 0 $redir_in
set_output_delay {*}$core -max 580 [get_ports redir_ready]
set_output_delay {*}$core -min 0 [get_ports redir_ready]

# TAKEN-BRANCH UPDATE
set upd_in [get_ports {upd_valid upd_branch[*] upd_target[*]}]
set_input_delay {*}$core -max 580 $upd_in
set_input_delay {*}$core -min 0 $upd_in
set_output_delay {*}$core -max 580 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# DECODED PACKET
set pkt_out [get_ports {pkt_valid pkt_addr[*] pkt_slot_valid[*] pkt_data[*]}]
set_input_delay {*}$core -max 520 [get_ports pkt_ready]
set_input_delay {*}$core -min 0 [get_ports pkt_ready]
set_output_delay {*}$core -max 520 $pkt_out
set_output_delay {*}$core -min 0 $pkt_out

# AHB-LITE SLAVE
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# SCAN OUTPUTS
# Nothing outside reads the chain ends in functional use. They take the budget of the core's
# other outputs, so that no path is left untimed.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and hresetn are asynchronous at the port and reach only synchronisers, so their paths
# are bounded to one core period and have no hold check.
set_max_delay 1162.57 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CORE READY AGAINST RST_N
# A four-cycle rst_n pulse must let the fall of core_ready_launch reach the fabric before the
# fabric sees rst_n rise. These two bounds keep that sum at 900 ps, so 262 ps of a core period
# is left for the spread of each clock tree (budget in the plan, section Clocks and resets).
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset_sync.first_stage_reg/D]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every crossing ends in a synchroniser or samples a handshake word
# that is held while its request is up, so it is bounded to one core period with no hold check.
set_max_delay 1162.57 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1162.57 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The second half of the rst_n budget above.
set_max_delay 500 -ignore_clock_latency -from [get_pins u_csr_sync.core_ready_launch_reg/CLK] \
    -to [get_pins u_csr_sync.u_core_ready_sync.first_stage_reg/D]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM macros have a typical view only, so their arcs carry 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
