// ======================================================================
// ilv_ingress.sv
// Encoder link, frame alignment and configuration queue
// ======================================================================

module ilv_ingress (
    input  logic                clk_core,
    input  logic                reset_core,
    input  logic                reset_data,
    input  logic                data_stop,
    input  logic [1:0]          phase,

    input  logic                enc_valid,
    output logic                enc_ready,
    input  logic                enc_type,
    input  logic                enc_first,
    input  logic [191:0]        enc_data,

    output logic                word_valid,
    output logic [191:0]        word_data,
    output logic [1:0]          word_position,
    output logic [6:0]          word_group,
    output logic                word_first,

    output logic [1:0][6:0]     wanted_group,

    output logic [1:0][191:0]   config_words,
    output logic [1:0]          config_write_pointer,
    input  logic [1:0]          config_read_pointer,
    input  logic                config_idle,

    input  logic                clear_counters,
    output logic [15:0]         align_events
);

    logic accept;
    logic data_accept;
    logic config_accept;

    assign accept        = enc_valid && enc_ready;
    assign data_accept   = accept && !enc_type;
    assign config_accept = accept && enc_type;

    // ==================================================================
    // Frame alignment
    // ==================================================================

    logic       aligned;
    logic [8:0] word_count;
    logic       count_zero;
    logic       word_take;
    logic       align_event;
    logic [1:0] position;
    logic [6:0] group;

    assign count_zero  = word_count == 9'd0;
    assign word_take   = data_accept && (enc_first || (aligned && !count_zero));
    assign align_event = data_accept && aligned && (enc_first != count_zero);
    assign position    = enc_first ? 2'd0 : word_count[1:0];
    assign group       = enc_first ? 7'd0 : word_count[8:2];

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            aligned    <= 1'b0;
            word_count <= 9'd0;
        end else if (data_accept) begin
            if (enc_first) begin
                aligned    <= 1'b1;
                word_count <= 9'd1;
            end else if (aligned && !count_zero) begin
                word_count <= word_count + 9'd1;
            end else begin
                aligned    <= 1'b0;
            end
        end
    end

    // Ingress register, which also holds a configuration word for one
    // cycle on its way into the queue
    logic config_valid;

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= word_take;
        end
        word_data     <= enc_data;
        word_position <= position;
        word_group    <= group;
        word_first    <= enc_first;
    end

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            config_valid <= 1'b0;
        end else begin
            config_valid <= config_accept;
        end
    end

    // ==================================================================
    // Hand-off registers
    // ==================================================================

    // A port register must not face the divided clocks, so signals to and
    // from the quarter domain pass through registers of their own. The
    // wanted groups therefore change one edge after the ingress register.

    // Prefetch request for the group two ahead of the one starting
    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            wanted_group[0] <= 7'd0;
            wanted_group[1] <= 7'd1;
        end else if (word_valid && word_position == 2'd0) begin
            wanted_group[word_group[0]] <= word_group + 7'd2;
        end
    end

    logic       align_event_seen;
    logic [1:0] read_pointer_seen;
    logic       idle_seen;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            align_event_seen  <= 1'b0;
            read_pointer_seen <= 2'd0;
            idle_seen         <= 1'b1;
        end else begin
            align_event_seen  <= align_event;
            read_pointer_seen <= config_read_pointer;
            idle_seen         <= config_idle;
        end
    end

    // Cleared at the core edge that ends the quarter cycle of the request
    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            align_events <= 16'd0;
        end else if (clear_counters && phase == 2'd3) begin
            align_events <= 16'd0;
        end else if (align_event_seen) begin
            align_events <= align_events + 16'd1;
        end
    end

    // ==================================================================
    // Configuration queue
    // ==================================================================

    // The word in the ingress register counts as queued, and the read
    // pointer is a cycle old, so the count never falls short.
    logic [1:0] write_pointer_next;
    logic [1:0] queued_next;
    logic       queue_empty;
    logic       queue_full_next;

    assign write_pointer_next = config_write_pointer + 2'(config_valid);
    assign queued_next        = 2'(write_pointer_next - read_pointer_seen) + 2'(config_accept);
    assign queue_empty        = config_write_pointer == read_pointer_seen && !config_valid;
    assign queue_full_next    = queued_next >= 2'd2;

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            config_write_pointer <= 2'd0;
        end else begin
            config_write_pointer <= write_pointer_next;
        end
    end

    always_ff @(posedge clk_core) begin
        if (config_valid) begin
            config_words[config_write_pointer[0]] <= word_data;
        end
    end

    // ==================================================================
    // Packet parse and link holds
    // ==================================================================

    logic expect_payload;
    logic payload_accept;
    logic header_accept;
    logic reset_accept;

    assign payload_accept = config_accept && expect_payload;
    assign header_accept  = config_accept && !expect_payload && enc_data[3:0] == 4'd1;
    assign reset_accept   = config_accept && !expect_payload && enc_data[3:0] == 4'd3 && enc_data[16];

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            expect_payload <= 1'b0;
        end else if (config_accept) begin
            expect_payload <= header_accept;
        end
    end

    // The read pointer and config_idle change at the same quarter edge and
    // are registered together, so they are always seen as one state. The
    // configuration unit may lower config_idle at the edge that pops the
    // payload or one quarter cycle later, so an empty queue with
    // config_idle high can be seen before the write has started. The hold
    // is therefore released only after config_idle was seen low with the
    // payload gone from the queue, and then high again.
    logic table_hold;
    logic table_hold_next;
    logic idle_low_seen;
    logic reset_hold;
    logic reset_hold_next;

    always_comb begin
        if (payload_accept) begin
            table_hold_next = 1'b1;
        end else if (queue_empty && idle_seen && idle_low_seen) begin
            table_hold_next = 1'b0;
        end else begin
            table_hold_next = table_hold;
        end
    end

    // The datapath reset itself releases its hold
    assign reset_hold_next = !reset_data && (reset_hold || reset_accept);

    always_ff @(posedge clk_core) begin
        if (reset_core) begin
            table_hold    <= 1'b0;
            idle_low_seen <= 1'b0;
            reset_hold    <= 1'b0;
        end else begin
            table_hold    <= table_hold_next;
            idle_low_seen <= !payload_accept && (idle_low_seen || (queue_empty && !idle_seen));
            reset_hold    <= reset_hold_next;
        end
    end

    // data_stop clears the port register from the cycle after the pin
    // synchronizer falls and in every cycle of reset_data, so no word is
    // taken while the ingress or the configuration queue is in reset.
    always_ff @(posedge clk_core) begin
        if (reset_data || data_stop) begin
            enc_ready <= 1'b0;
        end else begin
            enc_ready <= !(table_hold_next || reset_hold_next || queue_full_next);
        end
    end

    // ==================================================================
    // Assertions
    // ==================================================================

    // No word is taken while the ingress is in reset
    no_take_in_reset: assert property (
        @(posedge clk_core) !(enc_ready && reset_data)
    );

endmodule
