source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set shift_period 10000
create_clock -name shift_clk -period $shift_period [get_ports core_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] synp_common.sdc]

# C0 DESIGN RULES
# Stepping C0 keeps B0's data transition limit of 90 ps. This line comes after the common file,
# whose 120 ps it replaces.
set_max_transition 90 [current_design]

# PORTS
set shift_outside [at_mean_arrival shift_clk]
set shift_budget [expr {0.4 * $shift_period}]
set clocked_inputs [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_meta[*] hdr_in_last hdr_out_ready
                               flm_rx_valid flm_rx_data[*] flm_rx_credit
                               axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
                               axi_arvalid axi_araddr[*] axi_rready cfg_clken scan_in[*]
                               core_rst_n cfg_rst_n}]
set_input_delay {*}$shift_outside -max $shift_budget $clocked_inputs
set_input_delay {*}$shift_outside -min 0 $clocked_inputs
set_output_delay {*}$shift_outside -max $shift_budget [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]

# RESETS
# Both reset pins are asynchronous and enter only through their synchronizers. Each path is
# bounded to one shift period, and has no hold check.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
