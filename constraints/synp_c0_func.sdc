source /opt/signoff/sdc.tcl

# CORE CLOCK
# Stepping C0 is the 1.25 GHz speed grade.
set core_period 800
create_clock -name core_clk -period $core_period [get_ports core_clk]

# CONFIGURATION CLOCK
# The clock generator enables the gate every other cycle, so cfg_clk passes every second core_clk pulse.
set cfg_period [expr {2 * $core_period}]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins u_cfg_gate/u_icg/GCLK]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode keeps every scan flop and clock gate out of test.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] synp_common.sdc]

# C0 DESIGN RULES
# Stepping C0 keeps B0's data transition limit of 90 ps. This line comes after the common file,
# whose 120 ps it replaces.
set_max_transition 90 [current_design]

# HEADER IN
set core_outside [at_mean_arrival core_clk]
set header_inputs [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_meta[*] hdr_in_last hdr_out_ready}]
set_input_delay {*}$core_outside -max 320 $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs

# HEADER OUT
set header_outputs [get_ports {hdr_in_ready hdr_out_valid hdr_out_data[*] hdr_out_meta[*] hdr_out_last}]
set_output_delay {*}$core_outside -max 320 $header_outputs
set_output_delay {*}$core_outside -min 0 $header_outputs

# FLOW LINK
set link_inputs [get_ports {flm_rx_valid flm_rx_data[*] flm_rx_credit}]
set_input_delay {*}$core_outside -max 520 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs

# The transmit budget counts from the clock pin, so the tree's insertion delay is spent inside the block.
set link_outputs [get_ports {flm_tx_valid flm_tx_data[*] flm_tx_credit}]
set_output_delay -clock core_clk -max 520 $link_outputs
set_output_delay -clock core_clk -min 0 $link_outputs

# REGISTERS
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 800 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 800 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# CONTROL AND SCAN
set control_budget [expr {0.4 * $core_period}]
set control_inputs [get_ports {cfg_clken scan_in[*]}]
set_input_delay {*}$core_outside -max $control_budget $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_output_delay {*}$core_outside -max $control_budget [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# RESETS
# Both reset pins are asynchronous and enter only through their synchronizers. Each path is
# bounded to one period of the synchronizer's clock, and has no hold check.
set_input_delay {*}$core_outside -max $control_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
