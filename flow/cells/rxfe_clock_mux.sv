// Clock root multiplexer for synthesis

module rxfe_clock_mux (
    input  logic clock_functional,
    input  logic clock_scan,
    input  logic select,
    output logic clock_out
);

    logic select_n;
    logic select_buffered;

    // Drive both select pins from inverters
    // The mux is dont_touch, and the resizer cannot buffer a port net that reaches
    // a dont_touch pin, so scan_mode must only load the inverters.
    INVx2_ASAP7_75t_L u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    INVx2_ASAP7_75t_L u_select_restore (
        .A (select_n),
        .Y (select_buffered)
    );

    // Pass either clock through one AO22, which the flow keeps as the tree root
    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clock_functional),
        .A2 (select_n),
        .B1 (clock_scan),
        .B2 (select_buffered),
        .Y  (clock_out)
    );

endmodule
