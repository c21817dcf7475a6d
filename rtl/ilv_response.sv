// ======================================================================
// ilv_response.sv
// Eight-word response queue and response port
// ======================================================================

module ilv_response (
    input  logic                 clock_root,
    input  logic                 clock_quarter,
    input  logic                 reset_core,
    input  logic                 reset_quarter,
    input  logic                 core_stop,

    input  logic                 response_push,
    input  logic [2:0]           response_length,
    input  logic [3:0][31:0]     response_words,
    output logic [3:0]           response_free,

    output logic                 rsp_valid,
    output logic                 rsp_last,
    output logic [31:0]          rsp_data,
    input  logic                 rsp_ready
);

    // ==================================================================
    // Queue, written on clock_quarter
    // ==================================================================

    // A word keeps its place until it leaves the response port, so the
    // hand-off and port registers count against the eight words.
    logic [7:0][31:0] queue_data;
    logic [7:0]       queue_last;
    logic [3:0]       write_pointer;
    logic [3:0]       fetch_pointer;
    logic [3:0]       release_pointer;
    logic [3:0]       release_seen;
    logic [3:0]       queue_used;
    logic             push_fits;

    // The free space is taken from a quarter copy of the release pointer.
    // The drop decision then starts on quarter registers, because the
    // subtraction, compare and drop count do not fit one core period. A
    // word taken in the last quarter cycle may not count yet as free.
    always_ff @(posedge clock_quarter) begin
        if (reset_quarter) begin
            release_seen <= 4'd0;
        end else begin
            release_seen <= release_pointer;
        end
    end

    assign queue_used    = write_pointer - release_seen;
    assign response_free = 4'd8 - queue_used;
    assign push_fits     = response_push && {1'b0, response_length} <= response_free;

    always_ff @(posedge clock_quarter) begin
        if (reset_quarter) begin
            write_pointer <= 4'd0;
        end else if (push_fits) begin
            write_pointer <= write_pointer + {1'b0, response_length};
        end
    end

    for (genvar p = 0; p < 8; p++) begin : g_place
        logic [2:0]  offset;
        logic        place_write;
        logic [31:0] place_data;
        logic        place_last;

        assign offset      = 3'(p) - write_pointer[2:0];
        assign place_write = push_fits && offset < response_length;

        always_ff @(posedge clock_quarter) begin
            if (place_write) begin
                place_data <= response_words[offset[1:0]];
                place_last <= offset == response_length - 3'd1;
            end
        end

        assign queue_data[p] = place_data;
        assign queue_last[p] = place_last;
    end

    // ==================================================================
    // Hand-off register, on the core clock
    // ==================================================================

    // No cross-ratio path may end on a port register, so a core hand-off
    // register stands between the queue and the port.
    logic        handoff_valid;
    logic        handoff_last;
    logic [31:0] handoff_data;
    logic        handoff_load;
    logic        port_load;

    assign port_load    = !rsp_valid || rsp_ready;
    assign handoff_load = fetch_pointer != write_pointer && (!handoff_valid || port_load);

    always_ff @(posedge clock_root) begin
        if (reset_core) begin
            handoff_valid <= 1'b0;
            fetch_pointer <= 4'd0;
        end else if (handoff_load) begin
            handoff_valid <= 1'b1;
            fetch_pointer <= fetch_pointer + 4'd1;
        end else if (port_load) begin
            handoff_valid <= 1'b0;
        end
    end

    always_ff @(posedge clock_root) begin
        if (handoff_load) begin
            handoff_last <= queue_last[fetch_pointer[2:0]];
            handoff_data <= queue_data[fetch_pointer[2:0]];
        end
    end

    // ==================================================================
    // Port registers
    // ==================================================================

    // core_stop clears the valid register from the cycle after the pin
    // synchronizer falls and in every cycle of reset_core, so no word
    // leaves while the response unit is in reset.
    always_ff @(posedge clock_root) begin
        if (reset_core) begin
            rsp_valid       <= 1'b0;
            rsp_last        <= 1'b0;
            release_pointer <= 4'd0;
        end else begin
            if (core_stop) begin
                rsp_valid <= 1'b0;
                rsp_last  <= 1'b0;
            end else if (port_load) begin
                rsp_valid <= handoff_valid;
                rsp_last  <= handoff_last && handoff_valid;
            end

            if (rsp_valid && rsp_ready) begin
                release_pointer <= release_pointer + 4'd1;
            end
        end
    end

    always_ff @(posedge clock_root) begin
        if (port_load && handoff_valid) begin
            rsp_data <= handoff_data;
        end
    end

    // ==================================================================
    // Assertions
    // ==================================================================

    // No word leaves while the response unit is in reset
    no_word_in_reset: assert property (
        @(posedge clock_root) !(rsp_valid && reset_core)
    );

endmodule
