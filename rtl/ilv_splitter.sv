// ======================================================================
// ilv_splitter.sv
// Nibble split, compaction and row packing
// ======================================================================

module ilv_splitter (
    input  logic                 clk_core,
    input  logic                 reset_data,

    input  logic                 word_valid,
    input  logic [191:0]         word_data,
    input  logic [1:0]           word_position,
    input  logic [6:0]           word_group,
    input  logic                 word_first,

    input  logic [3:0][191:0]    direct_masks,
    input  logic [1:0][191:0]    slot_masks,
    input  logic [1:0][6:0]      slot_group,

    output logic                 amp_push,
    output logic [255:0]         amp_row,
    output logic [1:0]           sign_push,
    output logic [1:0][127:0]    sign_row,
    output logic                 group_done,
    output logic [6:0]           group_index,
    output logic                 frame_start
);

    // ==================================================================
    // Mask sources
    // ==================================================================

    logic         select_valid;
    logic         select_first;
    logic         select_last;
    logic [6:0]   select_group;
    logic [191:0] select_data;
    logic [3:0]   source_direct;
    logic [1:0]   source_slot;
    logic [3:1]   source_latched;

    logic         group_start;
    logic         group_direct;

    assign group_start  = word_valid && word_position == 2'd0;
    assign group_direct = word_group < 7'd4;

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= word_valid;
        end
        select_first <= word_first;
        select_last  <= word_position == 2'd3;
        select_group <= word_group;
        select_data  <= word_data;

        source_direct  <= {4{group_start && group_direct}} & (4'b0001 << word_group[1:0]);
        source_slot    <= {2{group_start && !group_direct}} & (2'b01 << word_group[0]);
        source_latched <= {3{word_valid}} & {word_position == 2'd3, word_position == 2'd2, word_position == 2'd1};
    end

    // ==================================================================
    // Mask select
    // ==================================================================

    // The table outputs are quarter registers. This stage only selects, so
    // the crossing ends in the mask registers and the counts start there.
    logic [3:0][47:0] table_masks;
    logic [3:1][47:0] group_masks;
    logic [47:0]      word_mask;

    for (genvar w = 0; w < 4; w++) begin : table_word
        assign table_masks[w] = ({48{source_direct[0]}} & direct_masks[0][48*w +: 48])
                              | ({48{source_direct[1]}} & direct_masks[1][48*w +: 48])
                              | ({48{source_direct[2]}} & direct_masks[2][48*w +: 48])
                              | ({48{source_direct[3]}} & direct_masks[3][48*w +: 48])
                              | ({48{source_slot[0]}} & slot_masks[0][48*w +: 48])
                              | ({48{source_slot[1]}} & slot_masks[1][48*w +: 48]);
    end

    assign word_mask = table_masks[0]
                     | ({48{source_latched[1]}} & group_masks[1])
                     | ({48{source_latched[2]}} & group_masks[2])
                     | ({48{source_latched[3]}} & group_masks[3]);

    // Masks of words 1 to 3, kept for the whole group
    always_ff @(posedge clk_core) begin
        if ((|source_direct) || (|source_slot)) begin
            group_masks <= table_masks[3:1];
        end
    end

    logic [6:0] slot_group_used;

    assign slot_group_used = select_group[0] ? slot_group[1] : slot_group[0];

    always @(posedge clk_core) begin
        if (!reset_data && (|source_slot)) begin
            assert (slot_group_used == select_group)
                else $error("slot %0d holds group %0d, group %0d selected it",
                            select_group[0], slot_group_used, select_group);
        end
    end

    logic         mask_valid;
    logic         mask_first;
    logic         mask_last;
    logic [6:0]   mask_group;
    logic [191:0] mask_data;
    logic [47:0]  mask;

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            mask_valid <= 1'b0;
        end else begin
            mask_valid <= select_valid;
        end
        mask_first <= select_first;
        mask_last  <= select_last;
        mask_group <= select_group;
        mask_data  <= select_data;
        mask       <= word_mask;
    end

    // ==================================================================
    // Prefix counts, first stage: blocks of eight nibbles
    // ==================================================================

    // A nibble's local shift counts the nibbles of the other kind below
    // it in its block: sign nibbles for an amplitude nibble and amplitude
    // nibbles for a sign nibble.
    function automatic logic [27:0] block_counts(input logic [7:0] kinds);
        logic [23:0] shifts;
        logic [3:0]  ones;

        ones = 4'd0;
        for (int j = 0; j < 8; j++) begin
            if (kinds[j]) begin
                shifts[3*j +: 3] = 3'(4'(j) - ones);
            end else begin
                shifts[3*j +: 3] = ones[2:0];
            end
            ones = ones + 4'(kinds[j]);
        end
        return {ones, shifts};
    endfunction

    logic [143:0]    local_shift_next;
    logic [5:0][3:0] block_ones;

    for (genvar b = 0; b < 6; b++) begin : block
        assign {block_ones[b], local_shift_next[24*b +: 24]} = block_counts(mask[8*b +: 8]);
    end

    logic         count_valid;
    logic         count_first;
    logic         count_last;
    logic [6:0]   count_group;
    logic [191:0] count_data;
    logic [47:0]  count_mask;
    logic [143:0] local_shift;
    logic [2:0][3:0] ones_even;
    logic [2:0][4:0] ones_pair;
    logic [2:0][3:0] zeros_even;
    logic [1:0][4:0] zeros_pair;

    // Even blocks and block pairs, the first level of the offset sums
    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= mask_valid;
        end
        count_first <= mask_first;
        count_last  <= mask_last;
        count_group <= mask_group;
        count_data  <= mask_data;
        count_mask  <= mask;
        local_shift <= local_shift_next;

        ones_even[0]  <= block_ones[0];
        ones_even[1]  <= block_ones[2];
        ones_even[2]  <= block_ones[4];
        ones_pair[0]  <= 5'(block_ones[0]) + 5'(block_ones[1]);
        ones_pair[1]  <= 5'(block_ones[2]) + 5'(block_ones[3]);
        ones_pair[2]  <= 5'(block_ones[4]) + 5'(block_ones[5]);
        zeros_even[0] <= 4'd8 - block_ones[0];
        zeros_even[1] <= 4'd8 - block_ones[2];
        zeros_even[2] <= 4'd8 - block_ones[4];
        zeros_pair[0] <= 5'd16 - 5'(block_ones[0]) - 5'(block_ones[1]);
        zeros_pair[1] <= 5'd16 - 5'(block_ones[2]) - 5'(block_ones[3]);
    end

    // ==================================================================
    // Prefix counts, second stage: block offsets
    // ==================================================================

    // Amplitude nibble n moves down by n - pa(n), the sign nibbles below
    // it, and sign nibble n moves down by pa(n).
    logic [5:0][5:0]  ones_below;
    logic [5:0][5:0]  zeros_below;
    logic [47:0][5:0] shift_next;
    logic [5:0]       amp_count_next;

    assign ones_below[0]  = 6'd0;
    assign zeros_below[0] = 6'd0;
    assign ones_below[1]  = 6'(ones_even[0]);
    assign zeros_below[1] = 6'(zeros_even[0]);
    assign ones_below[2]  = 6'(ones_pair[0]);
    assign zeros_below[2] = 6'(zeros_pair[0]);
    assign ones_below[3]  = 6'(ones_pair[0]) + 6'(ones_even[1]);
    assign zeros_below[3] = 6'(zeros_pair[0]) + 6'(zeros_even[1]);
    assign ones_below[4]  = 6'(ones_pair[0]) + 6'(ones_pair[1]);
    assign zeros_below[4] = 6'(zeros_pair[0]) + 6'(zeros_pair[1]);
    assign ones_below[5]  = ones_below[4] + 6'(ones_even[2]);
    assign zeros_below[5] = zeros_below[4] + 6'(zeros_even[2]);

    for (genvar n = 0; n < 48; n++) begin : nibble_shift
        assign shift_next[n] = (count_mask[n] ? zeros_below[n / 8] : ones_below[n / 8]) + 6'(local_shift[3*n +: 3]);
    end

    assign amp_count_next = ones_below[4] + 6'(ones_pair[2]);

    logic         compact_valid;
    logic         compact_first;
    logic         compact_last;
    logic [6:0]   compact_group;
    logic [191:0] compact_data;
    logic [47:0]  compact_mask;
    logic [287:0] shift;
    logic [5:0]   compact_amp_count;

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            compact_valid <= 1'b0;
        end else begin
            compact_valid <= count_valid;
        end
        compact_first     <= count_first;
        compact_last      <= count_last;
        compact_group     <= count_group;
        compact_data      <= count_data;
        compact_mask      <= count_mask;
        shift             <= shift_next;
        compact_amp_count <= amp_count_next;
    end

    // ==================================================================
    // Compaction
    // ==================================================================

    // Shifting by the low bit first never puts two nibbles on one place,
    // because the shift amounts of one stream rise with the nibble index
    // by at most the gap between the nibbles.
    function automatic logic [191:0] compact(input logic [191:0] data,
                                             input logic [47:0]  valid,
                                             input logic [287:0] amount);
        logic [191:0] above_data;
        logic [47:0]  above_valid;
        logic [287:0] above_amount;
        logic         stay;
        logic         arrive;

        for (int k = 0; k < 6; k++) begin
            above_data   = data >> (4 << k);
            above_valid  = valid >> (1 << k);
            above_amount = amount >> (6 << k);
            for (int n = 0; n < 48; n++) begin
                stay             = valid[n] && !amount[6*n + k];
                arrive           = above_valid[n] && above_amount[6*n + k];
                data[4*n +: 4]   = (data[4*n +: 4] & {4{stay}}) | (above_data[4*n +: 4] & {4{arrive}});
                valid[n]         = stay || arrive;
                amount[6*n +: 6] = arrive ? above_amount[6*n +: 6] : amount[6*n +: 6];
            end
        end
        return data;
    endfunction

    logic [191:0] compacted_amp;
    logic [191:0] compacted_sign;

    assign compacted_amp  = compact(compact_data, compact_mask, shift);
    assign compacted_sign = compact(compact_data, ~compact_mask, shift);

    logic             pack_valid;
    logic             pack_first;
    logic             pack_last;
    logic [6:0]       pack_group;
    logic [47:0][3:0] pack_amp;
    logic [47:0][3:0] pack_sign;

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            pack_valid <= 1'b0;
        end else begin
            pack_valid <= compact_valid;
        end
        pack_first <= compact_first;
        pack_last  <= compact_last;
        pack_group <= compact_group;
        pack_amp   <= compacted_amp;
        pack_sign  <= compacted_sign;
    end

    // ==================================================================
    // Packers
    // ==================================================================

    // Both packers are empty at every group boundary. They are emptied as
    // a frame's first word enters this stage, so a frame cut short leaves
    // nothing behind.
    logic frame_entry;

    assign frame_entry = compact_valid && compact_first;

    logic [5:0]       amp_fill;
    logic [6:0]       amp_end;
    logic [62:0][3:0] amp_buffer;
    logic [4:0]       sign_fill;
    logic [6:0]       sign_end;
    logic [30:0][3:0] sign_buffer;

    // Amplitude rows
    logic [6:0][63:0][3:0] amp_rotation;
    logic [63:0][3:0]      amp_held;
    logic [63:0]           amp_below_fill;
    logic                  amp_full;
    logic [63:0][3:0]      amp_packed;
    logic [62:0][3:0]      amp_remainder;

    assign amp_rotation[0] = {64'd0, pack_amp};

    for (genvar k = 0; k < 6; k++) begin : amp_rotate
        localparam int STEP = 1 << k;
        assign amp_rotation[k + 1] = amp_fill[k] ? {amp_rotation[k][63 - STEP:0], amp_rotation[k][63:64 - STEP]}
                                                 : amp_rotation[k];
    end

    assign amp_held = {4'd0, amp_buffer};
    assign amp_full = amp_end[6];

    for (genvar p = 0; p < 64; p++) begin : amp_place
        assign amp_below_fill[p] = p < amp_fill;
        assign amp_packed[p]     = amp_below_fill[p] ? amp_held[p] : amp_rotation[6][p];
    end

    for (genvar p = 0; p < 63; p++) begin : amp_keep
        assign amp_remainder[p] = amp_full ? amp_rotation[6][p] & {4{amp_below_fill[p]}} : amp_packed[p];
    end

    // Sign rows, two of them when a word ends past nibble 63 of the ring
    logic [5:0][63:0][3:0] sign_rotation;
    logic [31:0][3:0]      sign_held;
    logic [31:0]           sign_below_fill;
    logic [31:0][3:0]      sign_packed;
    logic [30:0][3:0]      sign_remainder;

    assign sign_rotation[0] = {64'd0, pack_sign};

    for (genvar k = 0; k < 5; k++) begin : sign_rotate
        localparam int STEP = 1 << k;
        assign sign_rotation[k + 1] = sign_fill[k] ? {sign_rotation[k][63 - STEP:0], sign_rotation[k][63:64 - STEP]}
                                                   : sign_rotation[k];
    end

    assign sign_held = {4'd0, sign_buffer};

    for (genvar p = 0; p < 32; p++) begin : sign_place
        assign sign_below_fill[p] = p < sign_fill;
        assign sign_packed[p]     = sign_below_fill[p] ? sign_held[p] : sign_rotation[5][p];
    end

    for (genvar p = 0; p < 31; p++) begin : sign_keep
        assign sign_remainder[p] = sign_end[6] ? sign_rotation[5][p] & {4{sign_below_fill[p]}}
                                 : sign_end[5] ? sign_rotation[5][32 + p]
                                 : sign_packed[p];
    end

    // The fill level after a word and the end of the next word are both
    // registered, so the row decisions start from flops.
    logic [5:0] amp_fill_next;
    logic [4:0] sign_fill_next;

    assign amp_fill_next  = (reset_data || frame_entry) ? 6'd0 : pack_valid ? amp_end[5:0] : amp_fill;
    assign sign_fill_next = (reset_data || frame_entry) ? 5'd0 : pack_valid ? sign_end[4:0] : sign_fill;

    always_ff @(posedge clk_core) begin
        amp_fill  <= amp_fill_next;
        sign_fill <= sign_fill_next;
        amp_end   <= {1'b0, amp_fill_next} + {1'b0, compact_amp_count};
        sign_end  <= {2'b0, sign_fill_next} + 7'd48 - {1'b0, compact_amp_count};
    end

    // Held nibbles are read only below the fill level, so a cleared fill
    // level is enough to empty a packer.
    always_ff @(posedge clk_core) begin
        if (pack_valid) begin
            amp_buffer  <= amp_remainder;
            sign_buffer <= sign_remainder;
        end
    end

    // ==================================================================
    // Output register
    // ==================================================================

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            amp_push    <= 1'b0;
            sign_push   <= 2'b00;
            group_done  <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            amp_push    <= pack_valid && amp_full;
            sign_push   <= {2{pack_valid}} & {sign_end[6], sign_end[6] || sign_end[5]};
            group_done  <= pack_valid && pack_last;
            frame_start <= pack_valid && pack_first;
        end
        amp_row     <= amp_packed;
        sign_row[0] <= sign_packed;
        sign_row[1] <= sign_rotation[5][63:32];
        group_index <= pack_group;
    end

endmodule
