// ======================================================================
// scan_shift_tb.sv
// Scan load, one capture and unload of the netlist
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real SCAN_PERIOD = 10.0;
    localparam int  MAX_CYCLES  = 4096;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic         clk_core;
    logic         rst_n;
    logic         scan_clk;
    logic         scan_mode;
    logic         scan_en;
    logic [31:0]  scan_in;
    wire  [31:0]  scan_out;
    logic         enc_valid;
    wire          enc_ready;
    logic         enc_type;
    logic         enc_first;
    logic [191:0] enc_data;
    wire          map_valid;
    wire          map_first;
    wire  [191:0] map_data;
    wire          rsp_valid;
    wire          rsp_last;
    wire  [31:0]  rsp_data;
    logic         rsp_ready;

    lucknow_ilv dut (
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

    // ==================================================================
    // Patterns
    // ==================================================================

    // One word of scan_in per shift cycle. scan_out is written out as
    // sampled just before each rising edge of scan_clk, unknowns included.
    logic [31:0] load_pattern   [MAX_CYCLES];
    logic [31:0] unload_pattern [MAX_CYCLES];
    int          load_cycles;
    int          unload_cycles;
    string       load_file;
    string       unload_file;
    string       sample_file;
    int          samples;

    task automatic shift(input int cycles, input bit unload);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = unload ? unload_pattern[cycle] : load_pattern[cycle];
            #(SCAN_PERIOD / 2.0);
            if (unload) begin
                $fdisplay(samples, "unload %b", scan_out);
            end else begin
                $fdisplay(samples, "load %b", scan_out);
            end
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
        end
    endtask

    // ==================================================================
    // Sequence
    // ==================================================================

    initial begin
        if (!$value$plusargs("load=%s", load_file)
                || !$value$plusargs("unload=%s", unload_file)
                || !$value$plusargs("samples=%s", sample_file)
                || !$value$plusargs("load_cycles=%d", load_cycles)
                || !$value$plusargs("unload_cycles=%d", unload_cycles)) begin
            $fatal(1, "scan_shift: missing plusargs");
        end
        if (load_cycles > MAX_CYCLES || unload_cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift: more than %0d shift cycles", MAX_CYCLES);
        end
        $readmemh(load_file, load_pattern, 0, load_cycles - 1);
        $readmemh(unload_file, unload_pattern, 0, unload_cycles - 1);
        samples = $fopen(sample_file, "w");

        // Functional inputs are known and quiet
        rst_n     = 1'b1;
        enc_valid = 1'b0;
        enc_type  = 1'b0;
        enc_first = 1'b0;
        enc_data  = '0;
        rsp_ready = 1'b1;

        // Shift mode, clk_core held low
        clk_core  = 1'b0;
        scan_clk  = 1'b0;
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = '0;
        #SCAN_PERIOD;

        shift(load_cycles, 1'b0);

        // Capture: the root multiplexer switches only while both clocks are low
        #SCAN_PERIOD;
        scan_en = 1'b0;
        #SCAN_PERIOD;
        clk_core = 1'b1;
        #(SCAN_PERIOD / 2.0);
        clk_core = 1'b0;
        #SCAN_PERIOD;
        scan_en = 1'b1;
        #SCAN_PERIOD;

        shift(unload_cycles, 1'b1);

        $fclose(samples);
        $display("scan_shift: %0d load and %0d unload cycles simulated", load_cycles, unload_cycles);
        $finish;
    end

endmodule
