// ======================================================================
// ilv_level_router.sv
// Symbol levels, group split and phase alignment
// ======================================================================

module ilv_level_router (
    input  logic             clk_core,
    input  logic             reset_data,
    input  logic             data_stop,
    input  logic [1:0]       phase,

    input  logic             rotated_valid,
    input  logic [3:0][63:0] rotated_amp,
    input  logic [1:0][63:0] rotated_sign,
    input  logic [7:0]       rotated_step,
    input  logic             rotated_phase,

    output logic             map_valid,
    output logic             map_first,
    output logic [191:0]     map_data
);

    logic             second_group;
    logic [127:0]     amp_pair;
    logic [63:0]      sign_word;
    logic [191:0]     group_data;
    logic             group_first;
    logic             direct_valid;
    logic             delayed_valid;
    logic             delayed_first;
    logic [191:0]     delayed_data;

    // ==================================================================
    // Group split
    // ==================================================================

    // Hold the select while idle to keep the outputs from toggling
    assign second_group = phase[0] && rotated_valid;
    assign amp_pair = second_group ? rotated_amp[3:2] : rotated_amp[1:0];
    assign sign_word = second_group ? rotated_sign[1] : rotated_sign[0];

    // Symbol levels
    always_comb begin
        for (int symbol = 0; symbol < 16; symbol++) begin
            for (int dimension = 0; dimension < 4; dimension++) begin
                group_data[12 * symbol + 3 * dimension + 2] = sign_word[4 * symbol + dimension];
                group_data[12 * symbol + 3 * dimension + 1] = amp_pair[8 * symbol + 2 * dimension + 1];
                group_data[12 * symbol + 3 * dimension] = amp_pair[8 * symbol + 2 * dimension];
            end
        end
    end

    assign group_first = rotated_valid && !phase[0] && (rotated_step == 8'd0);

    // ==================================================================
    // Phase alignment
    // ==================================================================

    // Frames of phase 1 reach this point one core cycle early and leave
    // through the delay register.
    assign direct_valid = rotated_valid && !rotated_phase;

    always_ff @(posedge clk_core) begin
        delayed_first <= group_first;
        delayed_data <= group_data;
    end

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            delayed_valid <= 1'b0;
        end else begin
            delayed_valid <= rotated_valid && rotated_phase;
        end
    end

    // Output registers
    // data_stop clears map_valid in every cycle of reset_data and from the
    // cycle after the pin synchronizer falls.
    always_ff @(posedge clk_core) begin
        if (reset_data || data_stop) begin
            map_valid <= 1'b0;
            map_first <= 1'b0;
        end else begin
            map_valid <= delayed_valid || direct_valid;
            map_first <= delayed_valid ? delayed_first : direct_valid && group_first;
        end
    end

    always_ff @(posedge clk_core) begin
        map_data <= delayed_valid ? delayed_data : group_data;
    end

    // ==================================================================
    // Assertions
    // ==================================================================

    // No symbol leaves while the datapath is in reset
    no_symbol_in_reset: assert property (
        @(posedge clk_core) !(map_valid && reset_data)
    );

    // Frames never meet at the output
    frames_apart: assert property (
        @(posedge clk_core) disable iff (reset_data)
        !(delayed_valid && direct_valid)
    );

endmodule
