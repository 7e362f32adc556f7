# avs_fmc functional mode
set_units -time ns -capacitance pF

# Clocks
create_clock -name clk -period 8.47 [get_ports clk]
set_clock_uncertainty -setup 0.2541 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift is off in functional operation, so every flop captures its D pin
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the core reset comes from its own synchroniser and not
# straight from rst_n.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# Command input, west edge
set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_clock -min 0.0 $cmd_inputs
set_input_delay {*}$core_clock -max 3.4 $cmd_inputs
set_output_delay {*}$core_clock -min 0.0 [get_ports cmd_ready]
set_output_delay {*}$core_clock -max 3.4 [get_ports cmd_ready]

# Prediction output, east edge
set pred_outputs [get_ports {pred_valid pred_data[*] pred_last pred_stream pred_error}]
set_input_delay {*}$core_clock -min 0.0 [get_ports pred_ready]
set_input_delay {*}$core_clock -max 3.4 [get_ports pred_ready]
set_output_delay {*}$core_clock -min 0.0 $pred_outputs
set_output_delay {*}$core_clock -max 3.4 $pred_outputs

# AXI4 read master, north edge
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*]
    m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_rready}]
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_input_delay {*}$core_clock -max 4.6 $axi_inputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs
set_output_delay {*}$core_clock -max 4.6 $axi_outputs

# AHB-Lite slave, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_input_delay {*}$ahb_clock -max 5.0 $ahb_inputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs
set_output_delay {*}$ahb_clock -max 5.0 $ahb_outputs

# The AHB system releases hresetn synchronously to hclk, so it is timed as an
# AHB input.
set_input_delay {*}$ahb_clock -min 0.0 [get_ports hresetn]
set_input_delay {*}$ahb_clock -max 5.0 [get_ports hresetn]

# Scan ports, inactive in this mode
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 3.4 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 3.4 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_clock -max 5.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -max 5.0 [get_ports {scan_out[7]}]

# Asynchronous inputs and crossings
# rst_n is asserted asynchronously and released through the core reset
# synchroniser. Its input delay of 0 only gives the bound a launch, and the
# bound and not the clock period then keeps its wire to the synchroniser
# short. Hold does not apply to an asynchronous assert.
# The launch is the clock edge itself and not the mean arrival at the
# registers: the bound ignores clock latency at the capture, so a launch that
# moved with the tree would eat the bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every crossing passes a synchroniser or is a
# FIFO word held stable behind a Gray pointer, so it needs only a bound, not a
# period. 8.0 ns is under both periods, so every bit of a Gray pointer lands
# within one receiving cycle, and a FIFO word settles before its pointer.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
