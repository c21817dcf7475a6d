// ======================================================================
// ilv_row_queue.sv
// Row queues and fixed write slots
// ======================================================================

module ilv_row_queue (
    input  logic                 clk_core,
    input  logic                 reset_data,
    input  logic                 half_second,

    input  logic                 amp_push,
    input  logic [255:0]         amp_row,
    input  logic [1:0]           sign_push,
    input  logic [1:0][127:0]    sign_row,
    input  logic                 group_done,
    input  logic [6:0]           group_index,
    input  logic                 frame_start,

    output logic                 slot_valid,
    output logic [255:0]         slot_amp,
    output logic [127:0]         slot_sign,
    output logic [7:0]           slot_row,
    output logic [7:0]           slot_amp_amount,
    output logic [6:0]           slot_sign_amount,
    output logic                 slot_last,
    output logic                 slot_phase
);

    // Place index arithmetic over three places
    function automatic logic [1:0] place(input logic [2:0] index);
        if (index >= 3'd6) begin
            return 2'(index - 3'd6);
        end else if (index >= 3'd3) begin
            return 2'(index - 3'd3);
        end else begin
            return index[1:0];
        end
    endfunction

    // ==================================================================
    // Write slots
    // ==================================================================

    // A group's two pairs are taken in the first core cycle of each of
    // the two half cycles after the half of its group_done.
    logic [1:0] pairs_owed;
    logic [6:0] pending_group;
    logic       pending_phase;
    logic       pair_pop;

    assign pair_pop = !half_second && pairs_owed != 2'd0;

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            pairs_owed <= 2'd0;
        end else if (group_done) begin
            pairs_owed <= 2'(pairs_owed - 2'(pair_pop) + 2'd2);
        end else begin
            pairs_owed <= 2'(pairs_owed - 2'(pair_pop));
        end
    end

    always_ff @(posedge clk_core) begin
        if (group_done) begin
            pending_group <= group_index;
            pending_phase <= half_second;
        end
    end

    // ==================================================================
    // Amplitude queue
    // ==================================================================

    logic [2:0][255:0] amp_place;
    logic [1:0]        amp_head;
    logic [1:0]        amp_stored;
    logic [1:0]        amp_committed;
    logic [1:0]        amp_base;
    logic [2:0]        amp_next_stored;

    // A frame start drops the rows that no group_done has committed
    assign amp_base = frame_start ? amp_committed : amp_stored;
    assign amp_next_stored = 3'(amp_base) + 3'(amp_push) - 3'(pair_pop);

    always_ff @(posedge clk_core) begin
        if (amp_push) begin
            amp_place[place(3'(amp_head) + 3'(amp_base))] <= amp_row;
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            amp_head      <= 2'd0;
            amp_stored    <= 2'd0;
            amp_committed <= 2'd0;
        end else begin
            amp_head   <= place(3'(amp_head) + 3'(pair_pop));
            amp_stored <= amp_next_stored[1:0];
            if (group_done) begin
                amp_committed <= amp_next_stored[1:0];
            end else begin
                amp_committed <= 2'(amp_committed - 2'(pair_pop));
            end
        end
    end

    // ==================================================================
    // Sign queue
    // ==================================================================

    logic [2:0][127:0] sign_place;
    logic [1:0]        sign_head;
    logic [1:0]        sign_stored;
    logic [1:0]        sign_committed;
    logic [1:0]        sign_base;
    logic [2:0]        sign_tail;
    logic [2:0]        sign_next_stored;

    assign sign_base = frame_start ? sign_committed : sign_stored;
    assign sign_tail = 3'(sign_head) + 3'(sign_base);
    assign sign_next_stored = 3'(sign_base) + 3'(sign_push[0]) + 3'(sign_push[1]) - 3'(pair_pop);

    always_ff @(posedge clk_core) begin
        if (sign_push[0]) begin
            sign_place[place(sign_tail)] <= sign_row[0];
        end
        if (sign_push[1]) begin
            sign_place[place(sign_tail + 3'd1)] <= sign_row[1];
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            sign_head      <= 2'd0;
            sign_stored    <= 2'd0;
            sign_committed <= 2'd0;
        end else begin
            sign_head   <= place(3'(sign_head) + 3'(pair_pop));
            sign_stored <= sign_next_stored[1:0];
            if (group_done) begin
                sign_committed <= sign_next_stored[1:0];
            end else begin
                sign_committed <= 2'(sign_committed - 2'(pair_pop));
            end
        end
    end

    // ==================================================================
    // Queue checks
    // ==================================================================

    always @(posedge clk_core) begin
        if (!reset_data) begin
            assert (amp_next_stored <= 3'd3)
                else $error("amplitude row queue overflow");
            assert (sign_next_stored <= 3'd3)
                else $error("sign row queue overflow");
            assert (!pair_pop || (amp_committed != 2'd0 && sign_committed != 2'd0))
                else $error("row queue underflow at a write slot");
            assert (!group_done || pairs_owed == 2'(pair_pop))
                else $error("write slots of two groups overlap");
            assert (!group_done || (amp_next_stored - 3'(amp_committed) + 3'(pair_pop) == 3'd2
                                    && sign_next_stored - 3'(sign_committed) + 3'(pair_pop) == 3'd2))
                else $error("group %0d did not commit two rows of each stream", group_index);
        end
    end

    // ==================================================================
    // Slot register
    // ==================================================================

    // Permuter rotation amounts, computed ahead of the slot register
    // because the multiply and the select fanout do not fit in front of
    // the rotators
    logic [7:0] pop_row;
    logic [7:0] pop_amp_amount;
    logic [6:0] pop_sign_amount;

    assign pop_row         = {pending_group, pairs_owed == 2'd1};
    assign pop_amp_amount  = 8'(16'(pop_row) * 16'd29);
    assign pop_sign_amount = 7'(16'(pop_row) * 16'd13);

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= pair_pop;
        end
        slot_amp   <= amp_place[amp_head];
        slot_sign  <= sign_place[sign_head];
        slot_row         <= pop_row;
        slot_amp_amount  <= pop_amp_amount;
        slot_sign_amount <= pop_sign_amount;
        slot_last  <= pair_pop && pending_group == 7'd127 && pairs_owed == 2'd1;
        slot_phase <= pair_pop && pending_phase;
    end

endmodule
