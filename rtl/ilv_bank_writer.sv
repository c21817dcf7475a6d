// ======================================================================
// ilv_bank_writer.sv
// Bank rotation, write set and frames_written counter
// ======================================================================

module ilv_bank_writer (
    input  logic             clk_core,
    input  logic             reset_core,
    input  logic             reset_data,
    input  logic [1:0]       phase,
    input  logic             clear_counters,

    input  logic             permuted_valid,
    input  logic [7:0]       permuted_row,
    input  logic             permuted_last,
    input  logic             permuted_phase,
    input  logic [255:0]     permuted_amp,
    input  logic [127:0]     permuted_sign,

    output logic             write_valid,
    output logic             write_set,
    output logic [7:0]       write_address,
    output logic [3:0][63:0] write_amp,
    output logic [1:0][63:0] write_sign,
    output logic             write_last,
    output logic             write_phase,
    output logic [31:0]      frames_written
);

    logic             row_arrives;
    logic [3:0][63:0] amp_words;
    logic [1:0][63:0] sign_words;
    logic [3:0][63:0] amp_banks;
    logic [1:0][63:0] sign_banks;

    // Take a row only in the first core cycle of a half cycle, because the
    // permuter outputs are not defined in the second one.
    assign row_arrives = permuted_valid && !phase[0];

    // Bank rotation
    assign amp_words = permuted_amp;
    assign sign_words = permuted_sign;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            amp_banks[bank] = amp_words[(bank + 4 - int'(permuted_row[1:0])) % 4];
        end
        for (int bank = 0; bank < 2; bank++) begin
            sign_banks[bank] = sign_words[(bank + 2 - int'(permuted_row[0])) % 2];
        end
    end

    // Write request
    always_ff @(posedge clk_core) begin
        write_address <= permuted_row;
        write_amp <= amp_banks;
        write_sign <= sign_banks;
        write_phase <= permuted_phase;
    end

    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            write_valid <= 1'b0;
            write_last <= 1'b0;
        end else begin
            write_valid <= row_arrives;
            write_last <= row_arrives && permuted_last;
        end
    end

    // Write set
    always_ff @(posedge clk_core) begin
        if (reset_data) begin
            write_set <= 1'b0;
        end else if (write_last) begin
            write_set <= !write_set;
        end
    end

    // Frame counter
    always_ff @(posedge clk_core) begin
        if (reset_core || clear_counters) begin
            frames_written <= '0;
        end else if (write_last) begin
            frames_written <= frames_written + 32'd1;
        end
    end

endmodule
