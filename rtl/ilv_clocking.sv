// ======================================================================
// ilv_clocking.sv
// Root multiplexer, phase counter and divider gates
// ======================================================================

module ilv_clocking (
    input  logic       clk_core,
    input  logic       scan_clk,
    input  logic       scan_mode,
    input  logic       scan_en,
    input  logic       phase_clear,
    output logic       clock_root,
    output logic       clock_half,
    output logic       clock_quarter,
    output logic [1:0] phase
);

    // Root multiplexer
    logic shift_select;

    assign shift_select = scan_mode && scan_en;

    ilv_clock_mux u_root_mux (
        .clock_0   (clk_core),
        .clock_1   (scan_clk),
        .select    (shift_select),
        .clock_out (clock_root)
    );

    // Phase counter
    always_ff @(posedge clock_root) begin
        if (phase_clear) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // Divider gates
    logic half_enable;
    logic quarter_enable;

    assign half_enable    = phase[0];
    assign quarter_enable = phase == 2'd3;

    ilv_clock_gate #(
        .STRONG (1'b1)
    ) u_half_gate (
        .clock       (clock_root),
        .enable      (half_enable),
        .test_enable (scan_en),
        .gated_clock (clock_half)
    );

    ilv_clock_gate #(
        .STRONG (1'b1)
    ) u_quarter_gate (
        .clock       (clock_root),
        .enable      (quarter_enable),
        .test_enable (scan_en),
        .gated_clock (clock_quarter)
    );

    // Coincident edges
    // A gate passes the root edge that ends a cycle in which its enable or
    // test enable is high, so a quarter edge without a half edge would show
    // as a quarter enable without a half enable at that root edge.
    quarter_meets_half: assert property (
        @(posedge clock_root)
        scan_en || !quarter_enable || half_enable
    );

endmodule
