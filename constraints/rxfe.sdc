# rxfe timing constraints

source /opt/signoff/sdc.tcl

# Take the mode from sign-off, else from RXFE_MODE
# Without either, the file gives the flow mode, where scan_mode and scan_en stay
# free so that one run times and repairs both modes. Times are in ps, loads in fF.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(RXFE_MODE)]} {
    set mode $::env(RXFE_MODE)
} else {
    set mode flow
}
set functional [expr {$mode ne "shift"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$functional} {
    create_clock -name clk_core -period 1000 [get_ports clk_core]
    set_clock_uncertainty -setup 30 [get_clocks clk_core]
    set_clock_uncertainty -hold 10 [get_clocks clk_core]

    # clk_cfg is the PLL's divide-by-2, with rising edges on clk_core's, so the two are timed together
    create_clock -name clk_cfg -period 2000 [get_ports clk_cfg]
    set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
    set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

    # Time both directions between clk_cfg and clk_core with clk_cfg's uncertainty
    # A path takes its capturing clock's uncertainty, so without these the register fields and the
    # snapshot's phase flops, launched by clk_cfg into clk_core, would see only clk_core's 30 ps.
    foreach {launch capture} {clk_cfg clk_core clk_core clk_cfg} {
        set_clock_uncertainty -setup 60 -from [get_clocks $launch] -to [get_clocks $capture]
        set_clock_uncertainty -hold 10 -from [get_clocks $launch] -to [get_clocks $capture]
    }

    create_clock -name adc_dclk -period 1111 [get_ports adc_dclk]
    set_clock_uncertainty -setup 35 [get_clocks adc_dclk]
    set_clock_uncertainty -hold 10 [get_clocks adc_dclk]
}

# scan_clk exists in every mode so that the scan ports keep their budget, though in
# func the root muxes, held by scan_mode, pass it to no register
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_clk and the functional clocks meet only at the root muxes, which pass one or the other
if {$mode eq "flow"} {
    set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_cfg adc_dclk}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Hold the test controls at their value in each sign-off mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Add 10% on the SRAM macros, whose views are typical only
# Their delays and their setup and hold checks are both derated, so that the SRAM input hold at
# FF and the bank address and write-bus setup at SS carry the same margin. Every SRAM figure still
# rests on typical views and is an estimate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# ----------------------------------------------------------------------------
# West: ADC bus, source synchronous, timed at the pins
# ----------------------------------------------------------------------------

if {$functional} {
    set adc_inputs [get_ports {adc_data[*] adc_valid}]
    set_input_delay -clock adc_dclk -max 550 $adc_inputs
    set_input_delay -clock adc_dclk -min 150 $adc_inputs
}

# ----------------------------------------------------------------------------
# East: AXI4-Stream on clk_core
# ----------------------------------------------------------------------------

if {$functional} {
    set core_outside [at_mean_arrival clk_core]
    set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
    set_output_delay {*}$core_outside -max 450 $stream_outputs
    set_output_delay {*}$core_outside -min -40 $stream_outputs
    set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
    set_input_delay {*}$core_outside -min 60 [get_ports m_axis_tready]
}

# ----------------------------------------------------------------------------
# North: AXI4-Lite on clk_cfg
# ----------------------------------------------------------------------------

if {$functional} {
    set cfg_outside [at_mean_arrival clk_cfg]
    set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
    set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
    set_input_delay {*}$cfg_outside -max 900 $register_inputs
    set_input_delay {*}$cfg_outside -min 100 $register_inputs
    set_output_delay {*}$cfg_outside -max 900 $register_outputs
    set_output_delay {*}$cfg_outside -min 100 $register_outputs
}

# ----------------------------------------------------------------------------
# South: scan shift on scan_clk
# ----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Give the functional ports the tester's scan budget while the chains shift
# The flow mode takes this budget on top of the functional one, so that repair also meets the
# shift mode's hold from these ports.
if {$mode ne "func"} {
    set functional_inputs [get_ports {adc_data[*] adc_valid m_axis_tready s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
    set functional_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
    set_input_delay {*}$scan_outside -max 3000 -add_delay $functional_inputs
    set_input_delay {*}$scan_outside -min 0 -add_delay $functional_inputs
    set_output_delay {*}$scan_outside -max 3000 -add_delay $functional_outputs
    set_output_delay {*}$scan_outside -min 0 -add_delay $functional_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Bound each reset pin to its synchroniser, which takes it at any time in any mode
set reset_ports [get_ports {core_rst_n cfg_rst_n adc_rst_n}]
set_max_delay 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Bound the FIFO's Gray pointers and handshake levels to one clk_core period, whatever the trees' latencies
if {$functional} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks adc_dclk] -to [get_clocks clk_core]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_dclk]
    set_false_path -hold -from [get_clocks adc_dclk] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_dclk]
}

# Bound the scan ports' paths to and from the chains in func to one scan_clk period
# In func the root muxes pass no scan_clk, and with scan_en at 0 no flop takes SI, so these
# paths from scan_in to SI pins and from the chains' last flops to scan_out carry no data.
# The chains' SI pins in reach of scan_in are on clk_core and adc_dclk flops, and every chain
# ends on a clk_core flop.
if {$mode eq "func"} {
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks adc_dclk]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks adc_dclk]
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
}

# Bound the chain links from the adc_dclk flops into clk_cfg flops the same way. These links
# reach only SI pins, so they carry data only in shift, where scan_clk drives both ends.
if {$functional} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks adc_dclk] -to [get_clocks clk_cfg]
    set_false_path -hold -from [get_clocks adc_dclk] -to [get_clocks clk_cfg]
}

# The status snapshot loads only in the clk_core cycle that ends at a clk_cfg edge, so a clk_cfg read
# sees it for two clk_core periods. Setup moves to the second clk_core edge. Hold stays at the launch
# edge (-hold 1 -start), so the read register must still hold its old value past the snapshot's
# coincident edge. The testbench assertion in the snapshot checks that it changes at no other edge.
if {$functional} {
    set snapshot_registers [get_cells {u_status_snapshot/status_*}]
    set_multicycle_path 2 -setup -start -from $snapshot_registers -to [get_clocks clk_cfg]
    set_multicycle_path 1 -hold -start -from $snapshot_registers -to [get_clocks clk_cfg]
}
