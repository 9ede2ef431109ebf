# Quinag-PIC scan shift mode

# Tester clock
create_clock -name clk -period 40.0 [get_ports clk]
# The tester drives both clock ports from its one shift clock, so axi_aclk is the same waveform as clk.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_aclk]

# Margins and variation
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Mode
# Test mode hands the resets to the tester through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]
# Scan enable selects the scan input of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Tester timing
# The tester launches inputs up to 10 ns after its clock edge and samples outputs 10 ns before the next one.
set tester_in 10.0
set tester_out 10.0

# Scan chains
set core [at_mean_arrival clk]
set scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$core -max $tester_in $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$core -max $tester_out $scan_out
set_output_delay {*}$core -min 0.0 $scan_out

# Core clock ports
set core_in [get_ports {rx_valid rx_slot_start rx_frame_start rx_i[*] rx_q[*]
    tap_valid tap_user[*] tap_finger[*] tap_i[*] tap_q[*] tap_delay[*] tap_commit
    dec_valid dec_user[*] dec_slot[*] dec_field[*] dec_bits[*]}]
set_input_delay {*}$core -max $tester_in $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports {cln_valid cln_slot_start cln_i[*] cln_q[*]}]
set_output_delay {*}$core -max $tester_out $core_out
set_output_delay {*}$core -min 0.0 $core_out

# AXI clock ports
set bus [at_mean_arrival axi_clk]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$bus -max $tester_in $axi_in
set_input_delay {*}$bus -min 0.0 $axi_in
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*] irq}]
set_output_delay {*}$bus -max $tester_out $axi_out
set_output_delay {*}$bus -min 0.0 $axi_out

# Resets
# The tester holds both resets inactive while it shifts, and in test mode they reach every flop's reset pin
# through the synchronizer bypass. A nominal zero delay keeps each port constrained for the timer, and the
# bound below takes the place of the clocked check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$bus 0.0 [get_ports axi_aresetn]
# We bound the reset tree to half the shift period instead of giving it a clocked budget.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n axi_aresetn}]
# Hold against a pin that stays still during shift has no meaning.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
