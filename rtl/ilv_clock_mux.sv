// ======================================================================
// ilv_clock_mux.sv
// Clock multiplexer built from kit gates
// ======================================================================

module ilv_clock_mux (
    input  logic clock_0,
    input  logic clock_1,
    input  logic select,
    output logic clock_out
);

    logic select_low;

    // The kit has no multiplexer cell. The select must only change while
    // both clocks are low, because this structure does not suppress glitches.
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_low)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clock_0),
        .A2 (select_low),
        .B1 (clock_1),
        .B2 (select),
        .Y  (clock_out)
    );

endmodule
