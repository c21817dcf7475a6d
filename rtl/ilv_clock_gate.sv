// ======================================================================
// ilv_clock_gate.sv
// Integrated clock gate from the ASAP7 kit
// ======================================================================

module ilv_clock_gate #(
    parameter bit STRONG = 1'b0
) (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    // Both arms use the block name kit, so the cell is always kit.u_cell
    if (STRONG) begin : kit
        ICGx4_ASAP7_75t_R u_cell (
            .CLK  (clock),
            .ENA  (enable),
            .SE   (test_enable),
            .GCLK (gated_clock)
        );
    end else begin : kit
        ICGx1_ASAP7_75t_R u_cell (
            .CLK  (clock),
            .ENA  (enable),
            .SE   (test_enable),
            .GCLK (gated_clock)
        );
    end

endmodule
