// ======================================================================
// ilv_frame_buffer.sv
// Request registers, read sequencer and two buffer sets
// ======================================================================

module ilv_frame_buffer (
    input  logic                  clk_half,
    input  logic                  reset_half,
    input  logic                  scan_en,

    input  logic                  write_valid,
    input  logic                  write_set,
    input  logic [7:0]            write_address,
    input  logic [3:0][63:0]      write_amp,
    input  logic [1:0][63:0]      write_sign,
    input  logic                  write_last,
    input  logic                  write_phase,

    output logic                  read_valid,
    output logic [5:0]            read_set,
    output logic [7:0]            read_step,
    output logic                  read_phase,
    output logic [1:0][5:0][63:0] set_data
);

    // ==================================================================
    // Read sequencer
    // ==================================================================

    logic            start_pending;
    logic            start_set;
    logic            start_phase;
    logic            issue_valid;
    logic            issue_set;
    logic [7:0]      issue_step;
    logic            issue_phase;
    logic            read_continues;
    logic            next_valid;
    logic            next_set;
    logic [7:0]      next_step;
    logic            next_phase;
    logic [5:0][7:0] read_address;

    // Window start
    always_ff @(posedge clk_half) begin
        start_set <= write_set;
        start_phase <= write_phase;
    end

    always_ff @(posedge clk_half) begin
        if (reset_half) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= write_valid && write_last;
        end
    end

    // Next step
    assign read_continues = issue_valid && (issue_step != 8'd255);
    assign next_valid = start_pending || read_continues;
    assign next_set = start_pending ? start_set : issue_set;
    assign next_phase = start_pending ? start_phase : issue_phase;
    assign next_step = read_continues && !start_pending ? issue_step + 8'd1 : 8'd0;

    // Read addresses
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            read_address[bank] = {next_step[5:0], 2'(bank - int'(next_step[7:6]))};
        end
        for (int bank = 0; bank < 2; bank++) begin
            read_address[4 + bank] = {next_step[6:0], 1'(bank - int'(next_step[7]))};
        end
    end

    // Issued step, then macro output
    always_ff @(posedge clk_half) begin
        issue_set <= next_set;
        issue_step <= next_step;
        issue_phase <= next_phase;
        read_step <= issue_step;
        read_phase <= issue_phase;
    end

    // One copy of the read set per bank: each copy steers only its own
    // bank's 64-bit select in the de-rotator and is placed with it. A
    // single register steering all 384 bits across the macro field missed
    // setup at SS by 44.5 ps in run main4. The keep attribute on the
    // flop, not only on its wire, stops any reader of this RTL from
    // merging the six copies into one register.
    for (genvar bank = 0; bank < 6; bank++) begin : g_read_set
        (* keep *) logic copy;

        (* keep *)
        always_ff @(posedge clk_half) begin
            copy <= issue_set;
        end

        assign read_set[bank] = copy;
    end

    always_ff @(posedge clk_half) begin
        if (reset_half) begin
            issue_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            issue_valid <= next_valid;
            read_valid <= issue_valid;
        end
    end

    // ==================================================================
    // Request registers and sets
    // ==================================================================

    logic [5:0][63:0]      write_words;
    logic [1:0]            request_write;
    logic [1:0]            request_read;
    logic [1:0]            chip_enable;
    logic [1:0]            write_enable;
    logic [1:0][5:0][7:0]  address;
    logic [1:0][5:0][63:0] write_data;
    logic [1:0]            write_clock;
    logic [1:0]            macro_enable;

    assign write_words = {write_sign, write_amp};

    for (genvar set = 0; set < 2; set++) begin : g_set
        assign request_write[set] = write_valid && (write_set == 1'(set));
        assign request_read[set] = next_valid && (next_set == 1'(set));

        // Control
        always_ff @(posedge clk_half) begin
            if (reset_half) begin
                chip_enable[set] <= 1'b0;
                write_enable[set] <= 1'b0;
            end else begin
                chip_enable[set] <= request_write[set] || request_read[set];
                write_enable[set] <= request_write[set];
            end
        end

        always_ff @(posedge clk_half) begin
            for (int bank = 0; bank < 6; bank++) begin
                address[set][bank] <= request_write[set] ? write_address : read_address[bank];
            end
        end

        // Write data
        ilv_clock_gate #(
            .STRONG (1'b1)
        ) write_gate (
            .clock       (clk_half),
            .enable      (request_write[set]),
            .test_enable (scan_en),
            .gated_clock (write_clock[set])
        );

        always_ff @(posedge write_clock[set]) begin
            write_data[set] <= write_words;
        end

        // Shift loads random enables into the chain, so the macros are
        // held idle while scan_en is 1.
        assign macro_enable[set] = chip_enable[set] && !scan_en;

        ilv_buffer_set buffer_set (
            .clock        (clk_half),
            .chip_enable  (macro_enable[set]),
            .write_enable (write_enable[set]),
            .address      (address[set]),
            .write_data   (write_data[set]),
            .read_data    (set_data[set])
        );
    end

    // ==================================================================
    // Assertions
    // ==================================================================

    // Banks hold the issued read
    read_not_displaced: assert property (
        @(posedge clk_half) disable iff (reset_half)
        !issue_valid || (chip_enable[issue_set] && !write_enable[issue_set])
    );

    // Writes stay out of the read window
    write_outside_window: assert property (
        @(posedge clk_half) disable iff (reset_half)
        (request_write & request_read) == 2'b00
    );

endmodule
