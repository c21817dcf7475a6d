// ======================================================================
// four_state_tb.sv
// Unknown control outputs after pin reset
// ======================================================================

`timescale 1ns/1ps

module four_state_tb #(
    parameter int SCHEDULE_ENTRIES = 64
);

    localparam real CLOCK_PERIOD  = 0.8889;
    localparam int  RESET_CYCLES  = 16;
    localparam int  READY_TIMEOUT = 200;
    localparam int  DRAIN_CYCLES  = 700;
    localparam int  FRAME_WORDS   = 512;
    localparam int  MAX_MESSAGES  = 10;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic         clk_core;
    logic         rst_n;
    logic         scan_clk;
    logic         scan_mode;
    logic         scan_en;
    logic [31:0]  scan_in;
    logic [31:0]  scan_out;
    logic         enc_valid;
    logic         enc_ready;
    logic         enc_type;
    logic         enc_first;
    logic [191:0] enc_data;
    logic         map_valid;
    logic         map_first;
    logic [191:0] map_data;
    logic         rsp_valid;
    logic         rsp_last;
    logic [31:0]  rsp_data;
    logic         rsp_ready;

    lucknow_ilv #(
        .SCHEDULE_ENTRIES (SCHEDULE_ENTRIES)
    ) dut (
        .clk_core  (clk_core),
        .rst_n     (rst_n),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .enc_valid (enc_valid),
        .enc_ready (enc_ready),
        .enc_type  (enc_type),
        .enc_first (enc_first),
        .enc_data  (enc_data),
        .map_valid (map_valid),
        .map_first (map_first),
        .map_data  (map_data),
        .rsp_valid (rsp_valid),
        .rsp_last  (rsp_last),
        .rsp_data  (rsp_data),
        .rsp_ready (rsp_ready)
    );

    initial begin
        clk_core = 1'b0;
        forever #(CLOCK_PERIOD / 2.0) clk_core = !clk_core;
    end

    // ==================================================================
    // Output monitor
    // ==================================================================

    // Every control output is sampled at the falling edge from the
    // release of rst_n on. A high level is also counted, so that a slice
    // stuck at 0 cannot pass.
    logic [4:0]  controls;
    string       control_names [5] = '{"enc_ready", "map_valid", "map_first", "rsp_valid", "rsp_last"};
    bit          checking;
    int          checked_cycles;
    int          failures;
    int          high_count [5];

    assign controls = {rsp_last, rsp_valid, map_first, map_valid, enc_ready};

    always @(negedge clk_core) begin
        if (checking) begin
            checked_cycles++;
            for (int index = 0; index < 5; index++) begin
                if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
                    failures++;
                    if (failures <= MAX_MESSAGES) begin
                        $error("%s is %b in cycle %0d after release",
                               control_names[index], controls[index], checked_cycles);
                    end
                end else if (controls[index]) begin
                    high_count[index]++;
                end
            end
        end
    end

    // ==================================================================
    // Link driver
    // ==================================================================

    // Qualified inputs are unknown while enc_valid is low.
    task automatic link_idle();
        enc_valid <= 1'b0;
        enc_type  <= 1'bx;
        enc_first <= 1'bx;
        enc_data  <= 'x;
    endtask

    // One word, held until the slice takes it
    task automatic link_send(input logic word_type, input logic first, input logic [191:0] data);
        int waited;

        waited = 0;
        enc_valid <= 1'b1;
        enc_type  <= word_type;
        enc_first <= first;
        enc_data  <= data;
        do begin
            @(negedge clk_core);
            waited++;
            if (waited > READY_TIMEOUT) begin
                failures++;
                $error("enc_ready not high for %0d cycles", READY_TIMEOUT);
                finish_run();
            end
        end while (enc_ready !== 1'b1);
        @(posedge clk_core);
        #0.05;
    endtask

    // Summary and exit status
    task automatic finish_run();
        for (int index = 0; index < 5; index++) begin
            $display("four_state: %-9s high in %0d cycles", control_names[index], high_count[index]);
            if (high_count[index] == 0) begin
                failures++;
                $error("%s never went high", control_names[index]);
            end
        end
        $display("four_state: %0d cycles checked, %0d failures", checked_cycles, failures);
        if (failures != 0) begin
            $fatal(1, "four_state: FAIL");
        end
        $display("four_state: PASS");
        $finish;
    endtask

    // ==================================================================
    // Sequence
    // ==================================================================

    logic [191:0] status_read;
    logic [191:0] word;

    initial begin
        rst_n     = 1'b0;
        scan_clk  = 1'b0;
        scan_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        rsp_ready = 1'b1;
        link_idle();

        repeat (RESET_CYCLES) @(posedge clk_core);
        #0.05;
        rst_n    = 1'b1;
        checking = 1'b1;

        // Status read, then one frame of the default table
        status_read        = '0;
        status_read[3:0]   = 4'd2;
        status_read[15:8]  = 8'h5a;
        link_send(1'b1, 1'b0, status_read);

        for (int index = 0; index < FRAME_WORDS; index++) begin
            word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            link_send(1'b0, index == 0, word);
        end
        link_idle();

        repeat (DRAIN_CYCLES) @(posedge clk_core);
        finish_run();
    end

endmodule
