# Quinag-PIC functional mode

# Core clock
create_clock -name clk -period 11.111 [get_ports clk]

# AXI clock
# The chip divides the core clock by two and brings it in on axi_aclk with its rising edges on every other core edge.
# We declare it as generated from clk so that the two are timed together and every transfer between them is a timed path.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_aclk]

# Margins and variation
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Mode
# The synchronizers own both resets in functional mode, so the test bypass is held off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, so clock gates and scan muxes take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Samples in, west edge
set core [at_mean_arrival clk]
set sample_in [get_ports {rx_valid rx_slot_start rx_frame_start rx_i[*] rx_q[*]}]
set_input_delay {*}$core -max 5.0 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in

# Taps and decided bits, north edge
set tap_in [get_ports {tap_valid tap_user[*] tap_finger[*] tap_i[*] tap_q[*] tap_delay[*] tap_commit}]
set_input_delay {*}$core -max 5.5 $tap_in
set_input_delay {*}$core -min 0.0 $tap_in
set decided_in [get_ports {dec_valid dec_user[*] dec_slot[*] dec_field[*] dec_bits[*]}]
set_input_delay {*}$core -max 5.5 $decided_in
set_input_delay {*}$core -min 0.0 $decided_in

# Cleaned samples out, east edge
set cleaned_out [get_ports {cln_valid cln_slot_start cln_i[*] cln_q[*]}]
set_output_delay {*}$core -max 4.4 $cleaned_out
set_output_delay {*}$core -min 0.0 $cleaned_out

# AXI4-Lite, south edge
set bus [at_mean_arrival axi_clk]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$bus -max 9.0 $axi_in
set_input_delay {*}$bus -min 0.0 $axi_in
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*] irq}]
set_output_delay {*}$bus -max 9.0 $axi_out
set_output_delay {*}$bus -min 0.0 $axi_out

# Scan ports
# The tester is idle in functional mode. A nominal 1 ns outside each chain end keeps the ports timed
# without taking much of the period from the chain's last flop, which can sit far from its pin.
set scan_in [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 1.0 $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 1.0 $scan_out
set_output_delay {*}$core -min 0.0 $scan_out

# Resets
# rst_n and axi_aresetn have no fixed timing to either clock, and each feeds only the first flop of its own
# synchronizer. A nominal zero delay on its own clock keeps each port constrained for the timer, and the
# bound below takes the place of the clocked check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$bus 0.0 [get_ports axi_aresetn]
# We bound the wire to the synchronizer's first flop instead of giving it a clocked budget.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n axi_aresetn}]
# A hold check against an asynchronous pin has no meaning, since the synchronizer absorbs any edge.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
