// ======================================================================
// ilv_reset.sv
// Pin reset synchronizer, reset stretch and datapath reset
// ======================================================================

module ilv_reset (
    input  logic       clock_root,
    input  logic       rst_n,
    input  logic [1:0] phase,
    input  logic       datapath_reset_request,
    output logic       phase_clear,
    output logic       reset_core,
    output logic       reset_data,
    output logic       reset_half,
    output logic       reset_quarter,
    output logic       reset_busy,
    output logic       core_stop,
    output logic       data_stop
);

    // Pin synchronizer
    logic pin_released;
    logic pin_reset;

    ilv_sync u_pin_sync (
        .clock    (clock_root),
        .data_in  (rst_n),
        .data_out (pin_released)
    );

    always_ff @(posedge clock_root) begin
        pin_reset <= !pin_released;
    end

    assign phase_clear = pin_reset;

    // Stretch after the pin reset
    // The phase counter restarts at 0 with the pin reset, so the sixth
    // quarter end after it is exactly 24 core cycles later.
    localparam logic [2:0] STRETCH_LAST = 3'd5;

    logic       quarter_end;
    logic [2:0] stretch_count;
    logic       stretch_done;
    logic       domain_next;

    assign quarter_end  = phase == 2'd3;
    assign stretch_done = quarter_end && stretch_count == STRETCH_LAST;
    assign domain_next  = pin_reset || (reset_core && !stretch_done);

    always_ff @(posedge clock_root) begin
        if (pin_reset) begin
            stretch_count <= 3'd0;
        end else if (quarter_end && stretch_count != STRETCH_LAST) begin
            stretch_count <= stretch_count + 3'd1;
        end
    end

    // Datapath reset, two quarter cycles
    // The request is a quarter register, so it is taken in the last core
    // cycle of its quarter cycle to start exactly once, at a quarter edge.
    logic datapath_hold;
    logic datapath_second;
    logic datapath_start;
    logic datapath_next;

    assign datapath_start = datapath_reset_request && quarter_end;
    assign datapath_next  = datapath_start || (datapath_hold && !(quarter_end && datapath_second));

    always_ff @(posedge clock_root) begin
        if (pin_reset) begin
            datapath_hold <= 1'b0;
        end else begin
            datapath_hold <= datapath_next;
        end

        if (datapath_start) begin
            datapath_second <= 1'b0;
        end else if (quarter_end) begin
            datapath_second <= 1'b1;
        end
    end

    // Port stops
    // A port register cleared by a stop is 0 in every cycle of the reset
    // behind it: the stop is 1 from the cycle after the synchronizer output
    // falls and in the cycle before each cycle of the domain reset. The
    // pin reset register follows the synchronizer output one cycle later
    // and domain_next holds from then on, so the stop has no gap.
    assign core_stop = !pin_released || domain_next;
    assign data_stop = core_stop || datapath_next;

    // Domain resets
    always_ff @(posedge clock_root) begin
        reset_core    <= domain_next;
        reset_quarter <= domain_next;
        reset_data    <= domain_next || datapath_next;
        reset_half    <= domain_next || datapath_next;
        reset_busy    <= domain_next || datapath_next;
    end

endmodule
