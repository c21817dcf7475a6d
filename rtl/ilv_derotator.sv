// ======================================================================
// ilv_derotator.sv
// Read capture, set select and bank de-rotation
// ======================================================================

module ilv_derotator (
    input  logic                  clk_core,
    input  logic                  reset_data,
    input  logic                  scan_en,
    input  logic [1:0]            phase,

    input  logic                  read_valid,
    input  logic [5:0]            read_set,
    input  logic [7:0]            read_step,
    input  logic                  read_phase,
    input  logic [1:0][5:0][63:0] set_data,

    output logic                  rotated_valid,
    output logic [3:0][63:0]      rotated_amp,
    output logic [1:0][63:0]      rotated_sign,
    output logic [7:0]            rotated_step,
    output logic                  rotated_phase
);

    logic             capture;
    logic             capture_clock;
    logic             captured_valid;
    logic [7:0]       captured_step;
    logic             captured_phase;
    logic [5:0][63:0] captured_data;
    logic [1:0]       amp_column;
    logic             sign_column;
    logic [3:0][63:0] amp_rows;
    logic [1:0][63:0] sign_rows;

    // ==================================================================
    // Read capture
    // ==================================================================

    // Capture the macro outputs at the core edge in the middle of the half
    // cycle, one core period after the half edge that launched them.
    assign capture = read_valid && !phase[0];

    ilv_clock_gate capture_gate (
        .clock       (clk_core),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        for (int bank = 0; bank < 6; bank++) begin
            captured_data[bank] <= read_set[bank] ? set_data[1][bank] : set_data[0][bank];
        end
        captured_step <= read_step;
        captured_phase <= read_phase;
    end

    // Valid follows the capture edges only, so it stays with the captured
    // words for two core cycles.
    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            captured_valid <= 1'b0;
        end else if (!phase[0]) begin
            captured_valid <= read_valid;
        end
    end

    // ==================================================================
    // De-rotation
    // ==================================================================

    assign amp_column = captured_step[7:6];
    assign sign_column = captured_step[7];

    always_comb begin
        for (int row = 0; row < 4; row++) begin
            amp_rows[row] = captured_data[(int'(amp_column) + row) % 4];
        end
        for (int row = 0; row < 2; row++) begin
            sign_rows[row] = captured_data[4 + (int'(sign_column) + row) % 2];
        end
    end

    always_ff @(posedge clk_core) begin
        rotated_amp <= amp_rows;
        rotated_sign <= sign_rows;
        rotated_step <= captured_step;
        rotated_phase <= captured_phase;
    end

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            rotated_valid <= 1'b0;
        end else begin
            rotated_valid <= captured_valid;
        end
    end

endmodule
