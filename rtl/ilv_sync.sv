// ======================================================================
// ilv_sync.sv
// Two-flop synchronizer
// ======================================================================

module ilv_sync (
    input  logic clock,
    input  logic data_in,
    output logic data_out
);

    logic stage_first;
    logic stage_second;

    always_ff @(posedge clock) begin
        stage_first  <= data_in;
        stage_second <= stage_first;
    end

    assign data_out = stage_second;

endmodule
