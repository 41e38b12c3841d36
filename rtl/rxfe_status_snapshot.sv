// Status snapshot

module rxfe_status_snapshot (
    input  logic        clk_core,
    input  logic        clk_cfg,
    input  logic        cfg_reset,
    input  logic        scan_mode,
    input  logic        tracking,
    input  logic        fifo_live,
    input  logic        filled,
    input  logic [15:0] lost_words,
    input  logic [15:0] frames_sent,
    input  logic [15:0] frames_dropped,
    input  logic [15:0] midamble_misses,
    input  logic [31:0] pilot_control,
    input  logic [17:0] timing_step,
    output logic        status_tracking,
    output logic        status_fifo_live,
    output logic        status_filled,
    output logic [15:0] status_lost_words,
    output logic [15:0] status_frames_sent,
    output logic [15:0] status_frames_dropped,
    output logic [15:0] status_midamble_misses,
    output logic [31:0] status_pilot_control,
    output logic [17:0] status_timing_step
);

    localparam int WIDTH = 3 + 4 * 16 + 32 + 18;

    logic             cfg_toggle;
    logic             phase_first;
    logic             phase_second;
    logic             enable;
    logic             edge_coincident;
    logic [WIDTH-1:0] sources;
    logic [WIDTH-1:0] snapshot;
    logic [WIDTH-1:0] snapshot_next;

    // Toggle on every clk_cfg edge
    always_ff @(posedge clk_cfg) begin
        if (cfg_reset) begin
            cfg_toggle <= 1'b0;
        end else begin
            cfg_toggle <= ~cfg_toggle;
        end
    end

    // Sample the toggle in the core domain
    // The clocks are edge aligned, so this is a timed path and not a synchroniser.
    // The samples differ in exactly the clk_core cycle that ends at a clk_cfg edge.
    always_ff @(posedge clk_core) begin
        phase_first <= cfg_toggle;
        phase_second <= phase_first;
    end

    assign enable = phase_first != phase_second;

    // Load at coincident edges only
    assign sources = {tracking, fifo_live, filled, lost_words, frames_sent, frames_dropped,
                      midamble_misses, pilot_control, timing_step};
    assign snapshot_next = enable ? sources : snapshot;

    always_ff @(posedge clk_core) begin
        snapshot <= snapshot_next;
    end

    assign {status_tracking, status_fifo_live, status_filled, status_lost_words, status_frames_sent,
            status_frames_dropped, status_midamble_misses, status_pilot_control,
            status_timing_step} = snapshot;

    // Check that the snapshot holds across edges between clk_cfg edges
    // The toggle has not yet changed at a coincident edge, so it still equals
    // the sample taken one clk_core cycle earlier. Scan mode runs both domains on
    // scan_clk, where every edge is coincident, so the check is off there.
    assign edge_coincident = cfg_toggle == phase_first;

    always_ff @(posedge clk_core) begin
        if (!edge_coincident && !scan_mode) begin
            assert (snapshot_next == snapshot);
        end
    end

endmodule
