###############################################################################
# Created by write_sdc
###############################################################################
current_design rxfe
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 1000.0000 [get_ports {clk_core}]
set_clock_uncertainty -setup 30.0000 clk_core
set_clock_uncertainty -hold 10.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_cfg -period 2000.0000 [get_ports {clk_cfg}]
set_clock_uncertainty -setup 60.0000 clk_cfg
set_clock_uncertainty -hold 10.0000 clk_cfg
set_propagated_clock [get_clocks {clk_cfg}]
create_clock -name adc_dclk -period 1111.0000 [get_ports {adc_dclk}]
set_clock_uncertainty -setup 35.0000 adc_dclk
set_clock_uncertainty -hold 10.0000 adc_dclk
set_propagated_clock [get_clocks {adc_dclk}]
create_clock -name scan_clk -period 10000.0000 [get_ports {scan_clk}]
set_clock_uncertainty -setup 60.0000 scan_clk
set_clock_uncertainty -hold 10.0000 scan_clk
set_propagated_clock [get_clocks {scan_clk}]
set_clock_uncertainty -rise_from [get_clocks {clk_core}] -rise_to [get_clocks {clk_cfg}]  -hold 10.0000
set_clock_uncertainty -rise_from [get_clocks {clk_core}] -rise_to [get_clocks {clk_cfg}]  -setup 60.0000
set_clock_uncertainty -rise_from [get_clocks {clk_core}] -fall_to [get_clocks {clk_cfg}]  -hold 10.0000
set_clock_uncertainty -rise_from [get_clocks {clk_core}] -fall_to [get_clocks {clk_cfg}]  -setup 60.0000
set_clock_uncertainty -fall_from [get_clocks {clk_core}] -rise_to [get_clocks {clk_cfg}]  -hold 10.0000
set_clock_uncertainty -fall_from [get_clocks {clk_core}] -rise_to [get_clocks {clk_cfg}]  -setup 60.0000
set_clock_uncertainty -fall_from [get_clocks {clk_core}] -fall_to [get_clocks {clk_cfg}]  -hold 10.0000
set_clock_uncertainty -fall_from [get_clocks {clk_core}] -fall_to [get_clocks {clk_cfg}]  -setup 60.0000
set_clock_uncertainty -rise_from [get_clocks {clk_cfg}] -rise_to [get_clocks {clk_core}]  -hold 10.0000
set_clock_uncertainty -rise_from [get_clocks {clk_cfg}] -rise_to [get_clocks {clk_core}]  -setup 60.0000
set_clock_uncertainty -rise_from [get_clocks {clk_cfg}] -fall_to [get_clocks {clk_core}]  -hold 10.0000
set_clock_uncertainty -rise_from [get_clocks {clk_cfg}] -fall_to [get_clocks {clk_core}]  -setup 60.0000
set_clock_uncertainty -fall_from [get_clocks {clk_cfg}] -rise_to [get_clocks {clk_core}]  -hold 10.0000
set_clock_uncertainty -fall_from [get_clocks {clk_cfg}] -rise_to [get_clocks {clk_core}]  -setup 60.0000
set_clock_uncertainty -fall_from [get_clocks {clk_cfg}] -fall_to [get_clocks {clk_core}]  -hold 10.0000
set_clock_uncertainty -fall_from [get_clocks {clk_cfg}] -fall_to [get_clocks {clk_core}]  -setup 60.0000
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[0]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[0]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[10]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[10]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[11]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[11]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[12]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[12]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[13]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[13]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[14]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[14]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[15]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[15]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[16]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[16]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[17]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[17]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[18]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[18]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[19]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[19]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[1]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[1]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[20]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[20]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[21]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[21]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[22]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[22]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[23]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[23]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[24]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[24]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[25]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[25]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[26]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[26]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[27]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[27]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[28]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[28]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[29]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[29]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[2]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[2]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[30]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[30]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[31]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[31]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[3]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[3]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[4]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[4]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[5]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[5]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[6]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[6]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[7]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[7]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[8]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[8]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_data[9]}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_data[9]}]
set_input_delay 150.0000 -clock [get_clocks {adc_dclk}] -min -add_delay [get_ports {adc_valid}]
set_input_delay 550.0000 -clock [get_clocks {adc_dclk}] -max -add_delay [get_ports {adc_valid}]
set_input_delay 60.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tready}]
set_input_delay 400.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tready}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[0]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[0]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[1]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[1]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[2]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[2]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[3]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[3]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[4]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[4]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[5]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[5]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[6]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[6]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[7]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_araddr[7]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_arvalid}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_arvalid}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[0]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[0]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[1]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[1]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[2]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[2]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[3]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[3]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[4]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[4]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[5]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[5]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[6]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[6]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[7]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awaddr[7]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awvalid}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awvalid}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_bready}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_bready}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rready}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rready}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[0]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[0]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[10]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[10]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[11]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[11]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[12]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[12]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[13]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[13]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[14]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[14]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[15]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[15]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[16]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[16]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[17]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[17]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[18]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[18]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[19]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[19]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[1]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[1]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[20]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[20]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[21]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[21]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[22]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[22]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[23]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[23]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[24]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[24]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[25]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[25]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[26]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[26]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[27]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[27]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[28]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[28]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[29]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[29]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[2]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[2]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[30]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[30]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[31]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[31]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[3]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[3]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[4]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[4]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[5]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[5]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[6]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[6]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[7]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[7]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[8]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[8]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[9]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wdata[9]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wstrb[0]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wstrb[0]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wstrb[1]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wstrb[1]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wstrb[2]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wstrb[2]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wstrb[3]}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wstrb[3]}]
set_input_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wvalid}]
set_input_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wvalid}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_en}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[0]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[10]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[11]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[12]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[13]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[14]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[15]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[1]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[2]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[3]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[4]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[5]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[6]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[7]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[8]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_in[9]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_in[9]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[0]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[0]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[10]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[10]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[11]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[11]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[12]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[12]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[13]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[13]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[14]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[14]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[15]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[15]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[16]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[16]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[17]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[17]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[18]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[18]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[19]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[19]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[1]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[1]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[20]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[20]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[21]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[21]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[22]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[22]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[23]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[23]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[24]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[24]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[25]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[25]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[26]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[26]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[27]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[27]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[28]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[28]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[29]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[29]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[2]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[2]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[30]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[30]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[31]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[31]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[3]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[3]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[4]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[4]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[5]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[5]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[6]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[6]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[7]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[7]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[8]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[8]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[9]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tdata[9]}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tlast}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tlast}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tuser}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tuser}]
set_output_delay -40.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_timing_recovery/u_gardner/u_own_q/carry_row[13]_reg/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_arready}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_arready}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awready}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_awready}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_bresp[0]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_bresp[0]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_bresp[1]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_bresp[1]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_bvalid}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_bvalid}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[0]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[0]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[10]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[10]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[11]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[11]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[12]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[12]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[13]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[13]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[14]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[14]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[15]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[15]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[16]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[16]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[17]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[17]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[18]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[18]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[19]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[19]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[1]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[1]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[20]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[20]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[21]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[21]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[22]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[22]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[23]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[23]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[24]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[24]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[25]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[25]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[26]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[26]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[27]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[27]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[28]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[28]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[29]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[29]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[2]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[2]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[30]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[30]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[31]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[31]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[3]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[3]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[4]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[4]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[5]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[5]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[6]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[6]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[7]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[7]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[8]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[8]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[9]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rdata[9]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rresp[0]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rresp[0]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rresp[1]}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rresp[1]}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rvalid}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_rvalid}]
set_output_delay 100.0000 -clock [get_clocks {clk_cfg}] -min -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wready}]
set_output_delay 900.0000 -clock [get_clocks {clk_cfg}] -max -add_delay -reference_pin [get_pins {u_regfile/write_mask[3]_reg/CLK}] [get_ports {s_axil_wready}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[0]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[10]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[11]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[12]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[13]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[14]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[15]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[1]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[2]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[3]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[4]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[5]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[6]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[7]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[8]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {scan_out[9]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {scan_out[9]}]
set_multicycle_path -hold\
    -from [list [get_cells {u_status_snapshot/status_fifo_live_reg}]\
           [get_cells {u_status_snapshot/status_filled_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[0]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[10]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[11]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[12]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[13]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[14]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[15]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[1]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[2]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[3]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[4]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[5]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[6]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[7]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[8]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[9]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[0]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[10]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[11]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[12]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[13]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[14]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[15]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[1]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[2]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[3]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[4]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[5]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[6]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[7]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[8]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[9]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[0]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[10]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[11]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[12]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[13]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[14]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[15]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[1]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[2]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[3]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[4]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[5]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[6]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[7]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[8]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[9]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[0]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[10]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[11]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[12]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[13]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[14]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[15]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[1]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[2]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[3]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[4]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[5]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[6]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[7]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[8]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[9]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[0]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[10]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[11]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[12]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[13]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[14]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[15]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[16]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[17]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[18]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[19]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[1]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[20]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[21]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[22]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[23]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[24]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[25]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[26]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[27]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[28]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[29]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[2]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[30]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[31]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[3]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[4]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[5]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[6]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[7]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[8]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[9]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[0]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[10]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[11]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[12]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[13]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[14]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[15]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[16]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[17]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[1]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[2]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[3]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[4]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[5]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[6]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[7]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[8]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[9]_reg}]\
           [get_cells {u_status_snapshot/status_tracking_reg}]]\
    -to [get_clocks {clk_cfg}] 1
set_multicycle_path -setup -start\
    -from [list [get_cells {u_status_snapshot/status_fifo_live_reg}]\
           [get_cells {u_status_snapshot/status_filled_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[0]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[10]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[11]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[12]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[13]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[14]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[15]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[1]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[2]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[3]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[4]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[5]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[6]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[7]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[8]_reg}]\
           [get_cells {u_status_snapshot/status_frames_dropped[9]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[0]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[10]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[11]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[12]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[13]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[14]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[15]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[1]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[2]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[3]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[4]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[5]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[6]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[7]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[8]_reg}]\
           [get_cells {u_status_snapshot/status_frames_sent[9]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[0]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[10]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[11]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[12]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[13]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[14]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[15]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[1]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[2]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[3]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[4]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[5]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[6]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[7]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[8]_reg}]\
           [get_cells {u_status_snapshot/status_lost_words[9]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[0]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[10]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[11]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[12]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[13]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[14]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[15]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[1]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[2]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[3]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[4]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[5]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[6]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[7]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[8]_reg}]\
           [get_cells {u_status_snapshot/status_midamble_misses[9]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[0]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[10]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[11]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[12]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[13]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[14]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[15]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[16]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[17]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[18]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[19]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[1]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[20]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[21]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[22]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[23]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[24]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[25]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[26]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[27]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[28]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[29]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[2]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[30]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[31]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[3]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[4]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[5]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[6]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[7]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[8]_reg}]\
           [get_cells {u_status_snapshot/status_pilot_control[9]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[0]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[10]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[11]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[12]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[13]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[14]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[15]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[16]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[17]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[1]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[2]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[3]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[4]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[5]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[6]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[7]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[8]_reg}]\
           [get_cells {u_status_snapshot/status_timing_step[9]_reg}]\
           [get_cells {u_status_snapshot/status_tracking_reg}]]\
    -to [get_clocks {clk_cfg}] 2
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {adc_dclk}] 1000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {scan_clk}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {adc_dclk}]\
    -to [get_clocks {clk_core}] 1000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {adc_dclk}]\
    -to [get_clocks {clk_cfg}] 1000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {scan_clk}]\
    -to [get_clocks {clk_core}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {scan_clk}]\
    -to [get_clocks {adc_dclk}] 10000.0000
set_max_delay\
    -from [list [get_ports {adc_rst_n}]\
           [get_ports {cfg_rst_n}]\
           [get_ports {core_rst_n}]] 1000.0000
set_false_path -hold\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {scan_clk}]
set_false_path -hold\
    -from [get_clocks {adc_dclk}]\
    -to [get_clocks {clk_cfg}]
set_false_path -hold\
    -from [list [get_clocks {clk_core}]\
           [get_clocks {scan_clk}]]\
    -to [get_clocks {adc_dclk}]
set_false_path -hold\
    -from [list [get_clocks {adc_dclk}]\
           [get_clocks {scan_clk}]]\
    -to [get_clocks {clk_core}]
set_false_path -hold\
    -from [list [get_ports {adc_rst_n}]\
           [get_ports {cfg_rst_n}]\
           [get_ports {core_rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {m_axis_tlast}]
set_load -pin_load 5.0000 [get_ports {m_axis_tuser}]
set_load -pin_load 5.0000 [get_ports {m_axis_tvalid}]
set_load -pin_load 5.0000 [get_ports {s_axil_arready}]
set_load -pin_load 5.0000 [get_ports {s_axil_awready}]
set_load -pin_load 5.0000 [get_ports {s_axil_bvalid}]
set_load -pin_load 5.0000 [get_ports {s_axil_rvalid}]
set_load -pin_load 5.0000 [get_ports {s_axil_wready}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[31]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[30]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[29]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[28]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[27]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[26]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[25]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[24]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[23]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[22]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[21]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[20]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[19]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[18]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[17]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[16]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[15]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[14]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[13]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[12]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[11]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[10]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[9]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[8]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[7]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[6]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[5]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[4]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[3]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[2]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[1]}]
set_load -pin_load 5.0000 [get_ports {m_axis_tdata[0]}]
set_load -pin_load 5.0000 [get_ports {s_axil_bresp[1]}]
set_load -pin_load 5.0000 [get_ports {s_axil_bresp[0]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[31]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[30]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[29]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[28]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[27]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[26]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[25]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[24]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[23]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[22]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[21]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[20]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[19]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[18]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[17]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[16]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[15]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[14]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[13]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[12]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[11]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[10]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[9]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[8]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[7]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[6]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[5]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[4]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[3]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[2]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[1]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rdata[0]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rresp[1]}]
set_load -pin_load 5.0000 [get_ports {s_axil_rresp[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[15]}]
set_load -pin_load 5.0000 [get_ports {scan_out[14]}]
set_load -pin_load 5.0000 [get_ports {scan_out[13]}]
set_load -pin_load 5.0000 [get_ports {scan_out[12]}]
set_load -pin_load 5.0000 [get_ports {scan_out[11]}]
set_load -pin_load 5.0000 [get_ports {scan_out[10]}]
set_load -pin_load 5.0000 [get_ports {scan_out[9]}]
set_load -pin_load 5.0000 [get_ports {scan_out[8]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_dclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {cfg_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_cfg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {m_axis_tready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_arvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_bready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_rready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {adc_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_check -early 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -early 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_check -early 1.1000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
set_timing_derate -cell_check -late 1.1000 [get_lib_cells {fakeregfile_32x46/fakeregfile_32x46}]
###############################################################################
# Design Rules
###############################################################################
