// ======================================================================
// ilv_buffer_set.sv
// Six SRAM banks of one frame buffer set
// ======================================================================

module ilv_buffer_set (
    input  logic             clock,
    input  logic             chip_enable,
    input  logic             write_enable,
    input  logic [5:0][7:0]  address,
    input  logic [5:0][63:0] write_data,
    output logic [5:0][63:0] read_data
);

    // Banks A0 to A3, then S0 and S1
    for (genvar bank = 0; bank < 6; bank++) begin : g_bank
        ilv_sram sram (
            .clock        (clock),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (address[bank]),
            .write_data   (write_data[bank]),
            .read_data    (read_data[bank])
        );
    end

endmodule
