// Scan clock multiplexer

module rxfe_clock_mux (
    input  logic clock_functional,
    input  logic clock_scan,
    input  logic select,
    output logic clock_out
);

    assign clock_out = select ? clock_scan : clock_functional;

endmodule
