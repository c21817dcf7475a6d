// ======================================================================
// lucknow_ilv.sv
// Shaped bit-level interleaver slice, top level
// ======================================================================

module lucknow_ilv #(
    parameter int SCHEDULE_ENTRIES = 32
) (
    input  logic         enc_valid,
    output logic         enc_ready,
    input  logic         enc_type,
    input  logic         enc_first,
    input  logic [191:0] enc_data,

    output logic         map_valid,
    output logic         map_first,
    output logic [191:0] map_data,

    output logic         rsp_valid,
    output logic         rsp_last,
    output logic [31:0]  rsp_data,
    input  logic         rsp_ready,

    input  logic         clk_core,
    input  logic         rst_n,

    input  logic         scan_clk,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 32'd0;

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    logic       clock_root;
    logic       clock_half;
    logic       clock_quarter;
    logic [1:0] phase;
    logic       phase_clear;
    logic       reset_core;
    logic       reset_data;
    logic       reset_half;
    logic       reset_quarter;
    logic       reset_busy;
    logic       core_stop;
    logic       data_stop;
    logic       datapath_reset_request;

    ilv_clocking u_clocking (
        .clk_core      (clk_core),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .phase_clear   (phase_clear),
        .clock_root    (clock_root),
        .clock_half    (clock_half),
        .clock_quarter (clock_quarter),
        .phase         (phase)
    );

    ilv_reset u_reset (
        .clock_root             (clock_root),
        .rst_n                  (rst_n),
        .phase                  (phase),
        .datapath_reset_request (datapath_reset_request),
        .phase_clear            (phase_clear),
        .reset_core             (reset_core),
        .reset_data             (reset_data),
        .reset_half             (reset_half),
        .reset_quarter          (reset_quarter),
        .reset_busy             (reset_busy),
        .core_stop              (core_stop),
        .data_stop              (data_stop)
    );

    // ==================================================================
    // Write path
    // ==================================================================

    logic                word_valid;
    logic [191:0]        word_data;
    logic [1:0]          word_position;
    logic [6:0]          word_group;
    logic                word_first;
    logic [1:0][6:0]     wanted_group;
    logic [1:0][191:0]   config_words;
    logic [1:0]          config_write_pointer;
    logic [1:0]          config_read_pointer;
    logic                config_idle;
    logic                clear_counters;
    logic [15:0]         align_events;

    ilv_ingress u_ingress (
        .clk_core             (clock_root),
        .reset_core           (reset_core),
        .reset_data           (reset_data),
        .data_stop            (data_stop),
        .phase                (phase),
        .enc_valid            (enc_valid),
        .enc_ready            (enc_ready),
        .enc_type             (enc_type),
        .enc_first            (enc_first),
        .enc_data             (enc_data),
        .word_valid           (word_valid),
        .word_data            (word_data),
        .word_position        (word_position),
        .word_group           (word_group),
        .word_first           (word_first),
        .wanted_group         (wanted_group),
        .config_words         (config_words),
        .config_write_pointer (config_write_pointer),
        .config_read_pointer  (config_read_pointer),
        .config_idle          (config_idle),
        .clear_counters       (clear_counters),
        .align_events         (align_events)
    );

    logic [3:0][191:0]   direct_masks;
    logic [1:0][191:0]   slot_masks;
    logic [1:0][6:0]     slot_group;
    logic                slot_ready;
    logic                amp_push;
    logic [255:0]        amp_row;
    logic [1:0]          sign_push;
    logic [1:0][127:0]   sign_row;
    logic                group_done;
    logic [6:0]          group_index;
    logic                frame_start;

    ilv_splitter u_splitter (
        .clk_core      (clock_root),
        .reset_data    (reset_data),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_position (word_position),
        .word_group    (word_group),
        .word_first    (word_first),
        .direct_masks  (direct_masks),
        .slot_masks    (slot_masks),
        .slot_group    (slot_group),
        .amp_push      (amp_push),
        .amp_row       (amp_row),
        .sign_push     (sign_push),
        .sign_row      (sign_row),
        .group_done    (group_done),
        .group_index   (group_index),
        .frame_start   (frame_start)
    );

    logic                slot_valid;
    logic [255:0]        slot_amp;
    logic [127:0]        slot_sign;
    logic [7:0]          slot_row;
    logic [7:0]          slot_amp_amount;
    logic [6:0]          slot_sign_amount;
    logic                slot_last;
    logic                slot_phase;

    ilv_row_queue u_row_queue (
        .clk_core         (clock_root),
        .reset_data       (reset_data),
        .half_second      (phase[0]),
        .amp_push         (amp_push),
        .amp_row          (amp_row),
        .sign_push        (sign_push),
        .sign_row         (sign_row),
        .group_done       (group_done),
        .group_index      (group_index),
        .frame_start      (frame_start),
        .slot_valid       (slot_valid),
        .slot_amp         (slot_amp),
        .slot_sign        (slot_sign),
        .slot_row         (slot_row),
        .slot_amp_amount  (slot_amp_amount),
        .slot_sign_amount (slot_sign_amount),
        .slot_last        (slot_last),
        .slot_phase       (slot_phase)
    );

    logic                permuted_valid;
    logic [7:0]          permuted_row;
    logic [255:0]        permuted_amp;
    logic [127:0]        permuted_sign;
    logic [1:0]          permuted_side;

    ilv_permuter #(
        .WIDTH  (256),
        .LEVELS (8)
    ) u_amp_permuter (
        .clock     (clock_root),
        .reset     (reset_data),
        .in_valid  (slot_valid),
        .in_row    (slot_row),
        .in_amount (slot_amp_amount),
        .in_data   (slot_amp),
        .in_side   ({slot_phase, slot_last}),
        .out_valid (permuted_valid),
        .out_row   (permuted_row),
        .out_data  (permuted_amp),
        .out_side  (permuted_side)
    );

    // The side signals travel with the amplitude row only
    ilv_permuter #(
        .WIDTH  (128),
        .LEVELS (7)
    ) u_sign_permuter (
        .clock     (clock_root),
        .reset     (reset_data),
        .in_valid  (slot_valid),
        .in_row    (slot_row),
        .in_amount (slot_sign_amount),
        .in_data   (slot_sign),
        .in_side   ({slot_phase, slot_last}),
        .out_valid (),
        .out_row   (),
        .out_data  (permuted_sign),
        .out_side  ()
    );

    logic                write_valid;
    logic                write_set;
    logic [7:0]          write_address;
    logic [3:0][63:0]    write_amp;
    logic [1:0][63:0]    write_sign;
    logic                write_last;
    logic                write_phase;
    logic [31:0]         frames_written;

    ilv_bank_writer u_bank_writer (
        .clk_core       (clock_root),
        .reset_core     (reset_core),
        .reset_data     (reset_data),
        .phase          (phase),
        .clear_counters (clear_counters),
        .permuted_valid (permuted_valid),
        .permuted_row   (permuted_row),
        .permuted_last  (permuted_side[0]),
        .permuted_phase (permuted_side[1]),
        .permuted_amp   (permuted_amp),
        .permuted_sign  (permuted_sign),
        .write_valid    (write_valid),
        .write_set      (write_set),
        .write_address  (write_address),
        .write_amp      (write_amp),
        .write_sign     (write_sign),
        .write_last     (write_last),
        .write_phase    (write_phase),
        .frames_written (frames_written)
    );

    // ==================================================================
    // Frame buffer and read path
    // ==================================================================

    logic                read_valid;
    logic [5:0]          read_set;
    logic [7:0]          read_step;
    logic                read_phase;
    logic [1:0][5:0][63:0] set_data;

    ilv_frame_buffer u_frame_buffer (
        .clk_half      (clock_half),
        .reset_half    (reset_half),
        .scan_en       (scan_en),
        .write_valid   (write_valid),
        .write_set     (write_set),
        .write_address (write_address),
        .write_amp     (write_amp),
        .write_sign    (write_sign),
        .write_last    (write_last),
        .write_phase   (write_phase),
        .read_valid    (read_valid),
        .read_set      (read_set),
        .read_step     (read_step),
        .read_phase    (read_phase),
        .set_data      (set_data)
    );

    logic                rotated_valid;
    logic [3:0][63:0]    rotated_amp;
    logic [1:0][63:0]    rotated_sign;
    logic [7:0]          rotated_step;
    logic                rotated_phase;

    ilv_derotator u_derotator (
        .clk_core      (clock_root),
        .reset_data    (reset_data),
        .scan_en       (scan_en),
        .phase         (phase),
        .read_valid    (read_valid),
        .read_set      (read_set),
        .read_step     (read_step),
        .read_phase    (read_phase),
        .set_data      (set_data),
        .rotated_valid (rotated_valid),
        .rotated_amp   (rotated_amp),
        .rotated_sign  (rotated_sign),
        .rotated_step  (rotated_step),
        .rotated_phase (rotated_phase)
    );

    ilv_level_router u_level_router (
        .clk_core      (clock_root),
        .reset_data    (reset_data),
        .data_stop     (data_stop),
        .phase         (phase),
        .rotated_valid (rotated_valid),
        .rotated_amp   (rotated_amp),
        .rotated_sign  (rotated_sign),
        .rotated_step  (rotated_step),
        .rotated_phase (rotated_phase),
        .map_valid     (map_valid),
        .map_first     (map_first),
        .map_data      (map_data)
    );

    // ==================================================================
    // Configuration, schedule table and responses
    // ==================================================================

    logic                table_write;
    logic [6:0]          table_write_entry;
    logic [191:0]        table_write_masks;
    logic                response_push;
    logic [2:0]          response_length;
    logic [3:0][31:0]    response_words;
    logic [3:0]          response_free;

    ilv_schedule_table #(
        .ENTRIES (SCHEDULE_ENTRIES)
    ) u_schedule_table (
        .clock_quarter     (clock_quarter),
        .reset_quarter     (reset_quarter),
        .scan_en           (scan_en),
        .table_write       (table_write),
        .table_write_entry (table_write_entry),
        .table_write_masks (table_write_masks),
        .wanted_group      (wanted_group),
        .direct_masks      (direct_masks),
        .slot_masks        (slot_masks),
        .slot_group        (slot_group),
        .slot_ready        (slot_ready)
    );

    ilv_config #(
        .ENTRIES (SCHEDULE_ENTRIES)
    ) u_config (
        .clock_quarter          (clock_quarter),
        .reset_quarter          (reset_quarter),
        .config_words           (config_words),
        .config_write_pointer   (config_write_pointer),
        .config_read_pointer    (config_read_pointer),
        .config_idle            (config_idle),
        .table_write            (table_write),
        .table_write_entry      (table_write_entry),
        .table_write_masks      (table_write_masks),
        .slot_ready             (slot_ready),
        .datapath_reset_request (datapath_reset_request),
        .reset_busy             (reset_busy),
        .clear_counters         (clear_counters),
        .align_events           (align_events),
        .frames_written         (frames_written),
        .response_push          (response_push),
        .response_length        (response_length),
        .response_words         (response_words),
        .response_free          (response_free)
    );

    ilv_response u_response (
        .clock_root      (clock_root),
        .clock_quarter   (clock_quarter),
        .reset_core      (reset_core),
        .reset_quarter   (reset_quarter),
        .core_stop       (core_stop),
        .response_push   (response_push),
        .response_length (response_length),
        .response_words  (response_words),
        .response_free   (response_free),
        .rsp_valid       (rsp_valid),
        .rsp_last        (rsp_last),
        .rsp_data        (rsp_data),
        .rsp_ready       (rsp_ready)
    );

endmodule
