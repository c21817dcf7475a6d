// ======================================================================
// ilv_permuter.sv
// Row rotation by a precomputed amount
// ======================================================================

module ilv_permuter #(
    parameter int WIDTH  = 256,
    parameter int LEVELS = 8
) (
    input  logic              clock,
    input  logic              reset,

    input  logic              in_valid,
    input  logic [7:0]        in_row,
    input  logic [LEVELS-1:0] in_amount,
    input  logic [WIDTH-1:0]  in_data,
    input  logic [1:0]        in_side,

    output logic              out_valid,
    output logic [7:0]        out_row,
    output logic [WIDTH-1:0]  out_data,
    output logic [1:0]        out_side
);

    logic [LEVELS-1:0] amount;

    assign amount = in_amount;

    // Low amount bits settle first, so the rotator takes them first
    logic [LEVELS:0][WIDTH-1:0] level;

    assign level[0] = in_data;

    for (genvar k = 0; k < LEVELS; k++) begin : rotate
        localparam int STEP = 1 << k;
        assign level[k + 1] = amount[k] ? {level[k][WIDTH - 1 - STEP:0], level[k][WIDTH - 1:WIDTH - STEP]}
                                        : level[k];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
        out_row  <= in_row;
        out_data <= level[LEVELS];
        out_side <= in_side;
    end

endmodule
