# rxfe sign-off settings shared by release builds and ECOs

patience = 4

# clk_cfg is the PLL's divide-by-2 of clk_core, with its rising edges on clk_core's
related_clocks = [["clk_core", "clk_cfg"]]

[[mode]]
name = "func"
sdc = ["constraints/rxfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis, and functional mode holds the test controls at 0"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "each domain's reset is asynchronous at its pin and enters a two-flop synchroniser in its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.capture.hold_reg", "u_sample_fifo.flush_request_reg", "u_sample_fifo.read_control.g_write_pointer_sync[*].pointer_sync.data_in_reg", "u_sample_fifo.write_control.g_read_pointer_sync[*].pointer_sync.data_in_reg"]
reason = "the sample FIFO's Gray pointers, its flush request and the capture's hold level each enter a two-flop synchroniser in the other domain"

# The chains' last flops drive scan_out, which the tester reads only while scan_clk shifts
[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries the chains' last flops, and is sampled only in shift, where scan_clk clocks every chain"

# scan_clk and its ports exist in every mode. In func the root muxes pass scan_clk to no
# register, so its ports' budgets matter only in shift, where the specification sets them.
[[timing.clock]]
name = ["scan_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# While the chains shift, the functional ports take the tester's scan budget
[[timing.port]]
name = ["adc_data", "adc_valid", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axis_tready", "s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan stitching puts a lockup latch where a chain passes from the adc_dclk tree to a later one
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between chain sections on different clock trees, added by the flow's scan stitching"

# The register file answers every access with OKAY
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the AXI4-Lite responses are always OKAY (Topminnow-RXFE interface, Ports)"

# Registers are 32-bit words
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the register map holds word-aligned 32-bit registers, and address bits 1:0 are ignored (Topminnow-RXFE interface, Ports)"
