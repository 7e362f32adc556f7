# avs_fmc scan shift mode
set_units -time ns -capacitance pF

# Clocks, both at the tester's 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift: every flop captures its SCD pin and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the core reset synchroniser is bypassed, so rst_n reaches every
# core flop's reset straight from the port.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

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

# Scan chains 0 to 6 on clk, chain 7 on hclk. The tester gives a quarter of
# the shift period to each side of the chip boundary.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0.0 $clk_scan_in
set_input_delay {*}$core_clock -max 10.0 $clk_scan_in
set_output_delay {*}$core_clock -min 0.0 $clk_scan_out
set_output_delay {*}$core_clock -max 10.0 $clk_scan_out
set_input_delay {*}$ahb_clock -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_clock -max 10.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -max 10.0 [get_ports {scan_out[7]}]

# Functional ports keep their functional budgets, so that every output that
# toggles while the chains shift still has a check.
set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set pred_outputs [get_ports {pred_valid pred_data[*] pred_last pred_stream pred_error}]
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*]
    m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_rready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]

set_input_delay {*}$core_clock -min 0.0 $cmd_inputs
set_input_delay {*}$core_clock -max 3.4 $cmd_inputs
set_output_delay {*}$core_clock -min 0.0 [get_ports cmd_ready]
set_output_delay {*}$core_clock -max 3.4 [get_ports cmd_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports pred_ready]
set_input_delay {*}$core_clock -max 3.4 [get_ports pred_ready]
set_output_delay {*}$core_clock -min 0.0 $pred_outputs
set_output_delay {*}$core_clock -max 3.4 $pred_outputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_input_delay {*}$core_clock -max 4.6 $axi_inputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs
set_output_delay {*}$core_clock -max 4.6 $axi_outputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_input_delay {*}$ahb_clock -max 5.0 $ahb_inputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs
set_output_delay {*}$ahb_clock -max 5.0 $ahb_outputs

# Crossings
# The timer still times the D pins while the chains shift, and clk and hclk
# stay asynchronous here too. So the crossings keep the bound of the
# functional mode and no hold check.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
