// ======================================================================
// lucknow_ilv_tb.sv
// Self-checking top-level testbench of the interleaver slice
// ======================================================================

`timescale 1ns/1ps

module lucknow_ilv_tb;

  // ======================================================================
  // Constants
  // ======================================================================

  localparam int FRAME_WORDS    = 512;
  localparam int ROWS           = 256;
  localparam int READ_STEPS     = 256;
  localparam int LATENCY_LIMIT  = 24;
  localparam int RESPONSE_WORDS = 8;
  localparam int COUNTER_MARGIN = 24;
  localparam int STALL_LIMIT    = 48;
  localparam int RESET_SETTLE   = 8;
  localparam int PIN_STRETCH    = 24;
  localparam int FALL_STOP      = 3;
  localparam int FALL_LEAST     = 2;
  localparam int FALL_MOST      = 3;
  localparam int DATAPATH_HOLD  = 19;
  localparam int DATAPATH_MOST  = 22;
  localparam int DATAPATH_QUIET = 9;
  localparam int MAX_MESSAGES   = 25;
  localparam int MAX_ERRORS     = 200;

  localparam logic [47:0]  DEFAULT_MASK  = 48'h0000_ffff_ffff;
  localparam logic [191:0] DEFAULT_ENTRY = {4{DEFAULT_MASK}};

  localparam logic [3:0] OPCODE_TABLE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_STATUS_READ = 4'd2;
  localparam logic [3:0] OPCODE_CONTROL     = 4'd3;

  localparam logic [7:0] STATUS_OK         = 8'h00;
  localparam logic [7:0] STATUS_UNBALANCED = 8'h01;
  localparam logic [7:0] STATUS_BAD_ENTRY  = 8'h02;
  localparam logic [7:0] STATUS_UNKNOWN    = 8'h03;

  // ======================================================================
  // Design under test
  // ======================================================================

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

  // ======================================================================
  // Bench state
  // ======================================================================

  typedef enum logic [1:0] {ITEM_DATA, ITEM_CONFIG, ITEM_IDLE} item_kind_t;

  typedef struct {
    item_kind_t   kind;
    logic         first;
    logic [191:0] data;
    int           idle;
    int           burst;
  } link_item_t;

  typedef struct {
    logic [3:0]  opcode;
    logic [7:0]  tag;
    logic [7:0]  status;
    int          length;
    bit          drop;
    int          accepted_cycle;
    int          clear_cycle;
    logic [15:0] table_writes;
    logic [15:0] table_rejects;
    logic [15:0] response_drops;
  } response_t;

  typedef struct {
    int cycle;
    bit certain;
  } counter_event_t;

  class frame_expect;
    logic [191:0] groups [FRAME_WORDS];
    int           number;
    int           burst;
    int           first_cycle;
    int           last_cycle;
  endclass

  // run control
  real          period_ns;
  string        test_name;
  int           seed;
  int           cycle;
  int           cycle_limit;
  int           errors;
  int           messages;
  event         sampled;

  // link driver
  link_item_t   link_queue [$];
  link_item_t   current_item;
  link_item_t   popped_item;
  bit           current_busy;
  int           idle_left;
  int           bubble_percent;
  int           ready_percent;
  bit           ready_must_hold;
  logic         ready_before_drive;
  int           data_accepted;

  // resets and stalls
  bit           monitors_on;
  bit           pin_window;
  int           pin_start;
  int           pin_release;
  int           pin_return;
  bit           datapath_window;
  int           datapath_start;
  int           datapath_map_last;
  int           datapath_low_least = 1000;
  int           datapath_low_most  = 0;
  bit           stall_window;
  int           stall_start;

  // transfers and port stops after a fall of rst_n
  bit           fall_watch;
  int           fall_phase;
  int           fall_length;
  int           fall_taken;
  bit           fall_ready_reported;
  bit           fall_map_reported;
  bit           fall_response_reported;
  int           falls_in_frame;
  int           falls_with_response;

  // ingress and table model
  int           entries;
  bit           entries_known;
  logic [191:0] table_model [128];
  bit           aligned;
  int           word_count;
  logic [191:0] group_entry;
  logic [191:0] assembly_words [FRAME_WORDS];
  logic [47:0]  assembly_masks [FRAME_WORDS];
  int           assembly_burst;
  int           assembly_first_cycle;
  int           frames_built;
  bit           payload_pending;
  logic [6:0]   pending_entry;
  logic [7:0]   pending_tag;

  // counters seen from the response stream
  logic [15:0]  count_table_writes;
  logic [15:0]  count_table_rejects;
  logic [15:0]  count_response_drops;
  int           clear_cycle;
  counter_event_t frame_events [$];
  counter_event_t align_events [$];

  // response queue model
  response_t    response_queue [$];
  response_t    current_response;
  bit           holding;
  int           held_words;
  int           response_index;
  bit           previous_pending;
  logic [31:0]  previous_data;
  logic         previous_last;
  int           responses_taken;

  // output scoreboard
  frame_expect  frame_queue [$];
  frame_expect  active_frame;
  bit           in_frame;
  int           group_index;
  bit           frame_mismatch;
  bit           stray_reported;
  int           frames_delivered;
  int           frames_cut;
  int           run_latency;
  int           max_latency;
  int           first_output_cycle;
  int           last_output_cycle;
  int           first_input_cycle;
  int           last_input_cycle;
  int           burst_first_cycle [4];
  int           burst_last_cycle [4];
  int           burst_groups [4];
  real          burst_first_ns [4];
  real          burst_last_ns [4];

  // case files
  localparam int CASE_LINES = 2048;
  logic [199:0] case_in [CASE_LINES];
  logic [199:0] case_out [CASE_LINES];
  logic [35:0]  case_rsp [CASE_LINES];
  bit           case_active;
  int           case_out_count;
  int           case_rsp_count;
  int           case_out_index;
  int           case_rsp_index;

  // row scratch for the expected frame
  logic [255:0] amp_rows [ROWS];
  logic [127:0] sign_rows [ROWS];

  // ======================================================================
  // Reporting
  // ======================================================================

  function automatic void fail(string text);
    errors = errors + 1;
    if (messages < MAX_MESSAGES) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      messages = messages + 1;
    end
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // ======================================================================
  // Stimulus words
  // ======================================================================

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int k = 0; k < 6; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic logic [191:0] balanced_entry();
    logic [191:0] entry;
    int cleared;
    int position;
    entry = '1;
    cleared = 0;
    while (cleared < 64) begin
      position = $urandom_range(191, 0);
      if (entry[position]) begin
        entry[position] = 1'b0;
        cleared = cleared + 1;
      end
    end
    return entry;
  endfunction

  // amplitude nibbles per word position at random places
  function automatic logic [191:0] shaped_entry(int count0, int count1, int count2, int count3);
    logic [191:0] entry;
    int counts [4];
    int placed;
    int position;
    counts[0] = count0;
    counts[1] = count1;
    counts[2] = count2;
    counts[3] = count3;
    entry = '0;
    for (int w = 0; w < 4; w++) begin
      placed = 0;
      while (placed < counts[w]) begin
        position = 48 * w + $urandom_range(47, 0);
        if (!entry[position]) begin
          entry[position] = 1'b1;
          placed = placed + 1;
        end
      end
    end
    return entry;
  endfunction

  // other header bits are random because the slice must ignore them
  function automatic logic [191:0] header_word(logic [3:0] opcode, logic [7:0] tag);
    logic [191:0] word;
    word = random_word();
    word[3:0] = opcode;
    word[15:8] = tag;
    return word;
  endfunction

  // ======================================================================
  // Link queue
  // ======================================================================

  task automatic push_data(logic first, logic [191:0] data, int burst = 0);
    link_item_t item;
    item.kind = ITEM_DATA;
    item.first = first;
    item.data = data;
    item.idle = 0;
    item.burst = burst;
    link_queue.push_back(item);
  endtask

  task automatic push_config(logic [191:0] word);
    link_item_t item;
    item.kind = ITEM_CONFIG;
    item.first = 1'($urandom);
    item.data = word;
    item.idle = 0;
    item.burst = 0;
    link_queue.push_back(item);
  endtask

  task automatic push_raw(logic type_bit, logic first, logic [191:0] word);
    link_item_t item;
    item.kind = type_bit ? ITEM_CONFIG : ITEM_DATA;
    item.first = first;
    item.data = word;
    item.idle = 0;
    item.burst = 0;
    link_queue.push_back(item);
  endtask

  task automatic push_idle(int cycles);
    link_item_t item;
    item.kind = ITEM_IDLE;
    item.first = 1'b0;
    item.data = '0;
    item.idle = cycles;
    item.burst = 0;
    link_queue.push_back(item);
  endtask

  task automatic push_frame(int burst = 0, int length = FRAME_WORDS, bit with_first = 1'b1);
    for (int w = 0; w < length; w++) begin
      push_data(with_first && w == 0, random_word(), burst);
    end
  endtask

  task automatic push_table_header(logic [6:0] entry);
    logic [191:0] word;
    word = header_word(OPCODE_TABLE_WRITE, 8'($urandom));
    word[22:16] = entry;
    push_config(word);
  endtask

  task automatic push_table_write(logic [6:0] entry, logic [191:0] masks);
    push_table_header(entry);
    push_config(masks);
  endtask

  task automatic push_status_read();
    push_config(header_word(OPCODE_STATUS_READ, 8'($urandom)));
  endtask

  task automatic push_control(bit datapath_reset, bit clear_counters);
    logic [191:0] word;
    word = header_word(OPCODE_CONTROL, 8'($urandom));
    word[16] = datapath_reset;
    word[17] = clear_counters;
    push_config(word);
  endtask

  task automatic push_unknown(logic [3:0] opcode);
    push_config(header_word(opcode, 8'($urandom)));
  endtask

  task automatic link_flush();
    link_queue.delete();
    current_busy = 1'b0;
    idle_left = 0;
  endtask

  // ======================================================================
  // Expected frame
  // ======================================================================

  function automatic logic [255:0] rotate_amp(logic [255:0] row, int shift);
    if (shift == 0) begin
      return row;
    end
    return (row << shift) | (row >> (256 - shift));
  endfunction

  function automatic logic [127:0] rotate_sign(logic [127:0] row, int shift);
    if (shift == 0) begin
      return row;
    end
    return (row << shift) | (row >> (128 - shift));
  endfunction

  function automatic void build_expected(frame_expect frame);
    int amp_count;
    int sign_count;
    int amp_word;
    int amp_base;
    int sign_word;
    int sign_base;
    int symbol;
    logic [3:0]  nibble;
    logic [7:0]  amp_bits;
    logic [3:0]  sign_bits;
    logic [11:0] levels;

    // split and pack
    amp_count = 0;
    sign_count = 0;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      for (int n = 0; n < 48; n++) begin
        nibble = assembly_words[w][4*n +: 4];
        if (assembly_masks[w][n]) begin
          amp_rows[amp_count / 64][4 * (amp_count % 64) +: 4] = nibble;
          amp_count = amp_count + 1;
        end else begin
          sign_rows[sign_count / 32][4 * (sign_count % 32) +: 4] = nibble;
          sign_count = sign_count + 1;
        end
      end
    end
    if (amp_count != 64 * ROWS || sign_count != 32 * ROWS) begin
      fail($sformatf("bench table model unbalanced (%0d amplitude nibbles)", amp_count));
    end

    // permute
    for (int r = 0; r < ROWS; r++) begin
      amp_rows[r] = rotate_amp(amp_rows[r], (29 * r) % 256);
      sign_rows[r] = rotate_sign(sign_rows[r], (13 * r) % 128);
    end

    // transposed read and level routing
    for (int step = 0; step < READ_STEPS; step++) begin
      amp_word = step / 64;
      amp_base = 4 * (step % 64);
      sign_word = step / 128;
      sign_base = 2 * (step % 128);
      for (int t = 0; t < 32; t++) begin
        amp_bits = amp_rows[amp_base + t / 8][64 * amp_word + 8 * (t % 8) +: 8];
        sign_bits = sign_rows[sign_base + t / 16][64 * sign_word + 4 * (t % 16) +: 4];
        for (int d = 0; d < 4; d++) begin
          levels[3*d + 2] = sign_bits[d];
          levels[3*d + 1] = amp_bits[2*d + 1];
          levels[3*d] = amp_bits[2*d];
        end
        symbol = 32 * step + t;
        frame.groups[symbol / 16][12 * (symbol % 16) +: 12] = levels;
      end
    end
  endfunction

  // ======================================================================
  // Link model
  // ======================================================================

  function automatic void record_align_event();
    counter_event_t event_record;
    event_record.cycle = cycle;
    event_record.certain = 1'b1;
    align_events.push_back(event_record);
  endfunction

  function automatic void complete_frame();
    frame_expect frame;
    counter_event_t event_record;
    frame = new();
    frame.number = frames_built;
    frame.burst = assembly_burst;
    frame.first_cycle = assembly_first_cycle;
    frame.last_cycle = cycle;
    build_expected(frame);
    frame_queue.push_back(frame);
    frames_built = frames_built + 1;
    if (first_input_cycle < 0) begin
      first_input_cycle = frame.first_cycle;
    end
    last_input_cycle = frame.last_cycle;
    event_record.cycle = cycle;
    event_record.certain = 1'b1;
    frame_events.push_back(event_record);
  endfunction

  function automatic void start_frame(int burst);
    aligned = 1'b1;
    word_count = 0;
    assembly_burst = burst;
    assembly_first_cycle = cycle;
  endfunction

  function automatic void accept_data(logic first, logic [191:0] data, int burst);
    if (!aligned) begin
      if (!first) begin
        return;
      end
      start_frame(burst);
    end else if (first) begin
      if (word_count != 0) begin
        record_align_event();
      end
      start_frame(burst);
    end else if (word_count == 0) begin
      aligned = 1'b0;
      record_align_event();
      return;
    end

    if (word_count % 4 == 0) begin
      group_entry = table_model[(word_count / 4) % entries];
    end
    assembly_words[word_count] = data;
    assembly_masks[word_count] = group_entry[48 * (word_count % 4) +: 48];
    word_count = word_count + 1;
    if (word_count == FRAME_WORDS) begin
      complete_frame();
      word_count = 0;
    end
  endfunction

  function automatic void expect_response(logic [3:0] opcode, logic [7:0] tag, logic [7:0] status, int length);
    response_t response;
    response.opcode = opcode;
    response.tag = tag;
    response.status = status;
    response.length = length;
    response.accepted_cycle = cycle;
    response.clear_cycle = clear_cycle;
    response.table_writes = count_table_writes;
    response.table_rejects = count_table_rejects;
    response.response_drops = count_response_drops;
    response.drop = 1'b0;
    if (holding) begin
      if (held_words + length <= RESPONSE_WORDS) begin
        held_words = held_words + length;
      end else begin
        response.drop = 1'b1;
        count_response_drops = count_response_drops + 1;
      end
    end
    response_queue.push_back(response);
  endfunction

  function automatic void accept_config(logic [191:0] word);
    logic [3:0] opcode;
    logic [7:0] tag;
    logic [7:0] status;

    // table payload
    if (payload_pending) begin
      payload_pending = 1'b0;
      if (int'(pending_entry) >= entries) begin
        status = STATUS_BAD_ENTRY;
      end else if ($countones(word) != 128) begin
        status = STATUS_UNBALANCED;
      end else begin
        status = STATUS_OK;
      end
      if (status == STATUS_OK) begin
        table_model[pending_entry] = word;
        count_table_writes = count_table_writes + 1;
        stall_window = 1'b1;
        stall_start = cycle;
      end else begin
        count_table_rejects = count_table_rejects + 1;
      end
      expect_response(OPCODE_TABLE_WRITE, pending_tag, status, 1);
      return;
    end

    // header
    opcode = word[3:0];
    tag = word[15:8];
    case (opcode)
      OPCODE_TABLE_WRITE: begin
        payload_pending = 1'b1;
        pending_entry = word[22:16];
        pending_tag = tag;
      end
      OPCODE_STATUS_READ: begin
        expect_response(opcode, tag, STATUS_OK, 4);
      end
      OPCODE_CONTROL: begin
        if (word[16]) begin
          aligned = 1'b0;
          word_count = 0;
          datapath_window = 1'b1;
          datapath_start = cycle;
          datapath_map_last = -1000000;
          foreach (frame_events[k]) begin
            if (frame_events[k].cycle > cycle - COUNTER_MARGIN) begin
              frame_events[k].certain = 1'b0;
            end
          end
        end
        if (word[17]) begin
          count_table_writes = '0;
          count_table_rejects = '0;
          count_response_drops = '0;
          clear_cycle = cycle;
        end
        expect_response(opcode, tag, STATUS_OK, 1);
      end
      default: begin
        expect_response(opcode, tag, STATUS_UNKNOWN, 1);
      end
    endcase
  endfunction

  function automatic void accept_item(link_item_t item);
    if (item.kind == ITEM_CONFIG) begin
      accept_config(item.data);
    end else begin
      data_accepted = data_accepted + 1;
      accept_data(item.first, item.data, item.burst);
    end
  endfunction

  // state after a pin reset has acted
  function automatic void model_pin_reset();
    for (int e = 0; e < 128; e++) begin
      table_model[e] = DEFAULT_ENTRY;
    end
    aligned = 1'b0;
    word_count = 0;
    payload_pending = 1'b0;
    count_table_writes = '0;
    count_table_rejects = '0;
    count_response_drops = '0;
    clear_cycle = -1000000;
    frame_events.delete();
    align_events.delete();
    response_queue.delete();
    response_index = 0;
    held_words = 0;
    frames_cut = frames_cut + frame_queue.size();
    frame_queue.delete();
    in_frame = 1'b0;
    stall_window = 1'b0;
    datapath_window = 1'b0;
    previous_pending = 1'b0;
  endfunction

  // ======================================================================
  // Counter windows
  // ======================================================================

  // a status read sees an event that happened well before it was accepted,
  // and may see one that happened before its response came back
  function automatic int count_low(bit alignment, int accepted, int cleared);
    counter_event_t events [$];
    int total;
    events = alignment ? align_events : frame_events;
    total = 0;
    foreach (events[k]) begin
      if (events[k].certain && events[k].cycle <= accepted - COUNTER_MARGIN
          && events[k].cycle >= cleared + COUNTER_MARGIN) begin
        total = total + 1;
      end
    end
    return total;
  endfunction

  function automatic int count_high(bit alignment, int cleared);
    counter_event_t events [$];
    int total;
    events = alignment ? align_events : frame_events;
    total = 0;
    foreach (events[k]) begin
      if (events[k].cycle < cycle && events[k].cycle >= cleared - COUNTER_MARGIN) begin
        total = total + 1;
      end
    end
    return total;
  endfunction

  // ======================================================================
  // Response monitor
  // ======================================================================

  function automatic void check_status_word(int index, logic [31:0] word);
    int low;
    int high;
    case (index)
      1: begin
        low = count_low(1'b0, current_response.accepted_cycle, current_response.clear_cycle);
        high = count_high(1'b0, current_response.clear_cycle);
        if (int'(word) < low || int'(word) > high) begin
          fail($sformatf("frames_written %0d outside %0d to %0d", word, low, high));
        end
      end
      2: begin
        low = count_low(1'b1, current_response.accepted_cycle, current_response.clear_cycle);
        high = count_high(1'b1, current_response.clear_cycle);
        if (int'(word[31:16]) < low || int'(word[31:16]) > high) begin
          fail($sformatf("align_events %0d outside %0d to %0d", word[31:16], low, high));
        end
        if (word[15:0] !== current_response.table_rejects) begin
          fail($sformatf("table_rejects %0d, expected %0d", word[15:0], current_response.table_rejects));
        end
      end
      3: begin
        if (word[31:16] !== current_response.response_drops) begin
          fail($sformatf("response_drops %0d, expected %0d", word[31:16], current_response.response_drops));
        end
        if (word[15:0] !== current_response.table_writes) begin
          fail($sformatf("table_writes %0d, expected %0d", word[15:0], current_response.table_writes));
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void take_response_word(logic [31:0] word, logic last);
    responses_taken = responses_taken + 1;
    if (response_index == 0) begin
      while (response_queue.size() > 0 && response_queue[0].drop) begin
        void'(response_queue.pop_front());
      end
      if (response_queue.size() == 0) begin
        fail($sformatf("unexpected response word %08h", word));
        return;
      end
      current_response = response_queue.pop_front();

      // header
      if (!entries_known) begin
        entries = int'(word[31:24]);
        entries_known = 1'b1;
        note($sformatf("SCHEDULE_ENTRIES is %0d", entries));
        if (entries < 32 || entries > 96) begin
          fail($sformatf("entries field %0d outside 32 to 96", entries));
          entries = 64;
        end
      end else if (int'(word[31:24]) != entries) begin
        fail($sformatf("entries field %0d, expected %0d", word[31:24], entries));
      end
      if (word[7:0] !== current_response.status || word[15:8] !== current_response.tag
          || word[19:16] !== current_response.opcode || int'(word[23:20]) != current_response.length) begin
        fail($sformatf("response header %08h, expected status %02h tag %02h opcode %0d length %0d",
                       word, current_response.status, current_response.tag,
                       current_response.opcode, current_response.length));
      end
      if (last !== (current_response.length == 1)) begin
        fail($sformatf("rsp_last %b on the header of a %0d-word response", last, current_response.length));
      end
      response_index = last ? 0 : 1;
      return;
    end

    // body
    if (current_response.opcode == OPCODE_STATUS_READ) begin
      check_status_word(response_index, word);
    end
    if (last !== (response_index == current_response.length - 1)) begin
      fail($sformatf("rsp_last %b on word %0d of a %0d-word response", last, response_index, current_response.length));
    end
    if (last || response_index >= current_response.length - 1) begin
      response_index = 0;
    end else begin
      response_index = response_index + 1;
    end
  endfunction

  function automatic int responses_outstanding();
    int total;
    total = 0;
    foreach (response_queue[k]) begin
      if (!response_queue[k].drop) begin
        total = total + 1;
      end
    end
    return total + (response_index != 0 ? 1 : 0);
  endfunction

  // ======================================================================
  // Output monitor
  // ======================================================================

  function automatic void start_output_frame();
    int latency;
    if (frame_queue.size() == 0) begin
      fail("map_first with no frame expected");
      in_frame = 1'b0;
      return;
    end
    active_frame = frame_queue.pop_front();
    in_frame = 1'b1;
    group_index = 0;
    frame_mismatch = 1'b0;
    latency = cycle - active_frame.last_cycle;
    if (run_latency < 0) begin
      run_latency = latency;
    end else if (latency != run_latency) begin
      fail($sformatf("frame %0d latency %0d, earlier frames %0d", active_frame.number, latency, run_latency));
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("frame %0d latency %0d above %0d", active_frame.number, latency, LATENCY_LIMIT));
    end
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (burst_groups[active_frame.burst] == 0) begin
      burst_first_cycle[active_frame.burst] = cycle;
      burst_first_ns[active_frame.burst] = $realtime;
    end
    if (first_output_cycle < 0) begin
      first_output_cycle = cycle;
    end
  endfunction

  function automatic void compare_group();
    logic [191:0] expected;
    expected = active_frame.groups[group_index];
    if (map_data !== expected && !frame_mismatch) begin
      frame_mismatch = 1'b1;
      for (int k = 0; k < 16; k++) begin
        if (map_data[12*k +: 12] !== expected[12*k +: 12]) begin
          fail($sformatf("frame %0d group %0d symbol %0d is %03h, expected %03h",
                         active_frame.number, group_index, k, map_data[12*k +: 12], expected[12*k +: 12]));
          break;
        end
      end
    end
    burst_groups[active_frame.burst] = burst_groups[active_frame.burst] + 1;
    burst_last_cycle[active_frame.burst] = cycle;
    burst_last_ns[active_frame.burst] = $realtime;
    last_output_cycle = cycle;
    group_index = group_index + 1;
    if (group_index == FRAME_WORDS) begin
      in_frame = 1'b0;
      frames_delivered = frames_delivered + 1;
    end
  endfunction

  function automatic void monitor_map();
    bit cut_allowed;
    cut_allowed = pin_window || datapath_window;
    if (map_valid === 1'b1) begin
      if (map_first === 1'b1) begin
        if (in_frame) begin
          if (!cut_allowed) begin
            fail($sformatf("map_first after %0d groups of frame %0d", group_index, active_frame.number));
          end
          frames_cut = frames_cut + 1;
        end
        start_output_frame();
      end else if (!in_frame) begin
        if (!stray_reported) begin
          fail("map_valid outside a frame");
          stray_reported = 1'b1;
        end
      end
      if (in_frame) begin
        compare_group();
      end
    end else if (in_frame) begin
      if (!cut_allowed) begin
        fail($sformatf("map_valid run of frame %0d ended after %0d groups", active_frame.number, group_index));
      end
      frames_cut = frames_cut + 1;
      in_frame = 1'b0;
    end
  endfunction

  // ======================================================================
  // Port assertions and windows
  // ======================================================================

  function automatic void check_unknowns();
    if ($isunknown({enc_ready, map_valid, map_first, rsp_valid, rsp_last})) begin
      fail($sformatf("unknown control output enc_ready %b map_valid %b map_first %b rsp_valid %b rsp_last %b",
                     enc_ready, map_valid, map_first, rsp_valid, rsp_last));
    end
    if (map_valid === 1'b1 && $isunknown(map_data)) begin
      fail("unknown map_data");
    end
    if (rsp_valid === 1'b1 && $isunknown(rsp_data)) begin
      fail("unknown rsp_data");
    end
  endfunction

  // qualifiers stay low outside valid cycles, and enc_ready ignores the link inputs
  function automatic void check_qualifiers();
    if (map_valid === 1'b0 && map_first !== 1'b0) begin
      fail("map_first high without map_valid");
    end
    if (rsp_valid === 1'b0 && rsp_last !== 1'b0) begin
      fail("rsp_last high without rsp_valid");
    end
    if (enc_ready !== ready_before_drive) begin
      fail("enc_ready changed with the link inputs");
    end
  endfunction

  function automatic void check_pin_window();
    bit settled;
    settled = cycle >= pin_start + RESET_SETTLE;
    if (rst_n === 1'b1 && settled && cycle >= pin_release + 3 && enc_ready === 1'b1) begin
      if (map_valid !== 1'b0 || rsp_valid !== 1'b0) begin
        fail("output valid when enc_ready returned after reset");
      end
      if (cycle - pin_release < PIN_STRETCH) begin
        fail($sformatf("enc_ready back %0d cycles after rst_n rose, reset stretch is %0d",
                       cycle - pin_release, PIN_STRETCH));
      end
      pin_window = 1'b0;
      pin_return = cycle;
      model_pin_reset();
      monitors_on = 1'b1;
      note($sformatf("reset ended, enc_ready after %0d cycles", cycle - pin_release));
      return;
    end
    if (settled) begin
      if (enc_ready !== 1'b0) begin
        fail("enc_ready high during reset");
      end
      if (map_valid !== 1'b0) begin
        fail("map_valid high during reset");
      end
      if (rsp_valid !== 1'b0) begin
        fail("rsp_valid high during reset");
      end
    end
    if (rst_n === 1'b1 && cycle > pin_release + 200) begin
      fail("enc_ready still low 200 cycles after reset");
      pin_release = cycle;
    end
  endfunction

  // Two or three words may be taken from the cycle of the fall on, and the
  // port valids must be 0 from cycle 3 until enc_ready returns
  function automatic void check_pin_fall();
    int offset;
    string where;
    offset = cycle - pin_start;
    where = $sformatf("cycle %0d after rst_n fell at phase %0d, low for %0d cycles",
                      offset, fall_phase, fall_length);

    // state at the fall
    if (offset == 0) begin
      if (map_valid === 1'b1) begin
        falls_in_frame = falls_in_frame + 1;
      end
      if (rsp_valid === 1'b1) begin
        falls_with_response = falls_with_response + 1;
      end
    end

    // outputs stopped
    if (offset >= FALL_STOP) begin
      if (map_valid !== 1'b0 && !fall_map_reported) begin
        fail({"map_valid high in ", where});
        fall_map_reported = 1'b1;
      end
      if (rsp_valid !== 1'b0 && !fall_response_reported) begin
        fail({"rsp_valid high in ", where});
        fall_response_reported = 1'b1;
      end
    end

    // return after the stretch
    if (offset >= FALL_STOP && rst_n === 1'b1 && cycle - pin_release >= PIN_STRETCH
        && enc_ready === 1'b1) begin
      if (fall_taken < FALL_LEAST || fall_taken > FALL_MOST) begin
        fail($sformatf("%0d words taken after rst_n fell at phase %0d, low for %0d cycles, expected %0d to %0d",
                       fall_taken, fall_phase, fall_length, FALL_LEAST, FALL_MOST));
      end
      note($sformatf("rst_n fell at phase %0d for %0d cycles, %0d words taken",
                     fall_phase, fall_length, fall_taken));
      fall_watch = 1'b0;
      return;
    end

    // transfers and gaps
    if (enc_valid === 1'b1 && enc_ready === 1'b1) begin
      fall_taken = fall_taken + 1;
    end
    if (offset >= FALL_STOP && enc_ready !== 1'b0 && !fall_ready_reported) begin
      fail({"enc_ready high in ", where});
      fall_ready_reported = 1'b1;
    end
  endfunction

  function automatic void check_stalls();
    if (datapath_window) begin
      if (map_valid === 1'b1) begin
        datapath_map_last = cycle;
      end
      if (cycle == datapath_start + 1 && enc_ready !== 1'b0) begin
        fail("enc_ready high in the cycle after a datapath reset packet");
      end
      if (cycle > datapath_start + 1 && enc_ready === 1'b1) begin
        if (cycle - datapath_start - 1 < DATAPATH_HOLD) begin
          fail($sformatf("enc_ready low for only %0d cycles after a datapath reset packet",
                         cycle - datapath_start - 1));
        end
        if (cycle - datapath_start - 1 > DATAPATH_MOST) begin
          fail($sformatf("enc_ready low for %0d cycles after a datapath reset packet",
                         cycle - datapath_start - 1));
        end
        // The reset lasts at least 8 cycles and its last cycle is the
        // second before enc_ready returns, so map_valid is 0 in the 9
        // cycles before the return
        if (cycle - datapath_map_last <= DATAPATH_QUIET) begin
          fail($sformatf("map_valid high %0d cycles before enc_ready returned after a datapath reset packet",
                         cycle - datapath_map_last));
        end
        datapath_window = 1'b0;
        if (in_frame) begin
          fail($sformatf("frame %0d still delivered after the datapath reset", active_frame.number));
          in_frame = 1'b0;
        end
        frames_cut = frames_cut + frame_queue.size();
        frame_queue.delete();
        note($sformatf("datapath reset held enc_ready low for %0d cycles", cycle - datapath_start - 1));
        if (cycle - datapath_start - 1 < datapath_low_least) begin
          datapath_low_least = cycle - datapath_start - 1;
        end
        if (cycle - datapath_start - 1 > datapath_low_most) begin
          datapath_low_most = cycle - datapath_start - 1;
        end
      end else if (cycle > datapath_start + STALL_LIMIT) begin
        fail("enc_ready still low long after a datapath reset packet");
        datapath_window = 1'b0;
      end
    end
    if (stall_window) begin
      if (cycle == stall_start + 1 && enc_ready !== 1'b0) begin
        fail("enc_ready high in the cycle after a table payload");
      end
      if (cycle > stall_start + 1 && enc_ready === 1'b1) begin
        stall_window = 1'b0;
      end else if (cycle > stall_start + STALL_LIMIT) begin
        fail("enc_ready still low long after a table write");
        stall_window = 1'b0;
      end
    end
    if (ready_must_hold && enc_ready !== 1'b1) begin
      fail("enc_ready low during traffic with status reads only");
    end
  endfunction

  function automatic void check_response_hold();
    if (previous_pending && !pin_window) begin
      if (rsp_valid !== 1'b1 || rsp_data !== previous_data || rsp_last !== previous_last) begin
        fail($sformatf("response word %08h changed to %08h before it was taken", previous_data, rsp_data));
      end
    end
    previous_pending = rsp_valid === 1'b1 && rsp_ready !== 1'b1;
    previous_data = rsp_data;
    previous_last = rsp_last;
  endfunction

  // ======================================================================
  // Case files
  // ======================================================================

  // unread lines keep the all-ones fill, which no valid line can hold
  function automatic int case_length_in();
    for (int k = 0; k < CASE_LINES; k++) begin
      if (case_in[k] === '1) begin
        return k;
      end
    end
    return CASE_LINES;
  endfunction

  function automatic int case_length_out();
    for (int k = 0; k < CASE_LINES; k++) begin
      if (case_out[k] === '1) begin
        return k;
      end
    end
    return CASE_LINES;
  endfunction

  function automatic int case_length_rsp();
    for (int k = 0; k < CASE_LINES; k++) begin
      if (case_rsp[k] === '1) begin
        return k;
      end
    end
    return CASE_LINES;
  endfunction

  function automatic void check_case_outputs();
    if (map_valid === 1'b1) begin
      if (case_out_index >= case_out_count) begin
        if (case_out_index == case_out_count) begin
          fail("output group beyond the case file");
        end
      end else if ({map_first, map_data} !== case_out[case_out_index][192:0]) begin
        fail($sformatf("case group %0d differs from the case file", case_out_index));
      end
      case_out_index = case_out_index + 1;
    end
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      if (case_rsp_index >= case_rsp_count) begin
        if (case_rsp_index == case_rsp_count) begin
          fail("response word beyond the case file");
        end
      end else if ({rsp_last, rsp_data} !== case_rsp[case_rsp_index][32:0]) begin
        fail($sformatf("case response word %0d is %09h, file %09h", case_rsp_index,
                       {3'b000, rsp_last, rsp_data}, case_rsp[case_rsp_index]));
      end
      case_rsp_index = case_rsp_index + 1;
    end
  endfunction

  // ======================================================================
  // Sampling at the falling edge
  // ======================================================================

  task automatic sample();
    if (cycle >= RESET_SETTLE) begin
      check_unknowns();
    end
    if (fall_watch) begin
      check_pin_fall();
    end
    if (pin_window) begin
      check_pin_window();
    end
    if (monitors_on) begin
      check_qualifiers();
      check_stalls();
    end
    if (current_busy && enc_valid === 1'b1 && enc_ready === 1'b1) begin
      accept_item(current_item);
      current_busy = 1'b0;
    end
    if (monitors_on) begin
      monitor_map();
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
        take_response_word(rsp_data, rsp_last);
      end
      if (case_active) begin
        check_case_outputs();
      end
      check_response_hold();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  endtask

  // ======================================================================
  // Driving after the rising edge
  // ======================================================================

  task automatic drive();
    ready_before_drive = enc_ready;
    if (!current_busy && idle_left == 0 && link_queue.size() > 0) begin
      if (bubble_percent == 0 || $urandom_range(99, 0) >= bubble_percent) begin
        popped_item = link_queue.pop_front();
        if (popped_item.kind == ITEM_IDLE) begin
          idle_left = popped_item.idle;
        end else begin
          current_item = popped_item;
          current_busy = 1'b1;
        end
      end
    end
    if (current_busy) begin
      enc_valid = 1'b1;
      enc_type = current_item.kind == ITEM_CONFIG;
      enc_first = current_item.first;
      enc_data = current_item.data;
    end else begin
      enc_valid = 1'b0;
      enc_type = 1'($urandom);
      enc_first = 1'($urandom);
      enc_data = random_word();
      if (idle_left > 0) begin
        idle_left = idle_left - 1;
      end
    end
    if (ready_percent >= 100) begin
      rsp_ready = 1'b1;
    end else if (ready_percent <= 0) begin
      rsp_ready = 1'b0;
    end else begin
      rsp_ready = $urandom_range(99, 0) < ready_percent;
    end
  endtask

  // ======================================================================
  // Waiting
  // ======================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic bit link_idle();
    return link_queue.size() == 0 && !current_busy && idle_left == 0;
  endfunction

  task automatic wait_link_idle(int limit = 20000);
    int start;
    start = cycle;
    while (!link_idle()) begin
      if (cycle > start + limit) begin
        fail("link queue not drained");
        return;
      end
      @(sampled);
    end
  endtask

  task automatic wait_data_accepted(int count, int limit = 20000);
    int start;
    start = cycle;
    while (data_accepted < count) begin
      if (cycle > start + limit) begin
        fail($sformatf("only %0d of %0d data words accepted", data_accepted, count));
        return;
      end
      @(sampled);
    end
  endtask

  task automatic wait_responses(int limit = 400);
    int start;
    wait_link_idle();
    start = cycle;
    while (responses_outstanding() > 0) begin
      if (cycle > start + limit) begin
        fail($sformatf("%0d responses missing", responses_outstanding()));
        response_queue.delete();
        response_index = 0;
        return;
      end
      @(sampled);
    end
  endtask

  task automatic wait_quiet(int limit = 4000);
    int start;
    wait_link_idle();
    start = cycle;
    while (frame_queue.size() > 0 || in_frame || responses_outstanding() > 0
           || stall_window || datapath_window) begin
      if (cycle > start + limit) begin
        if (frame_queue.size() > 0 || in_frame) begin
          fail($sformatf("%0d frames not delivered", frame_queue.size() + (in_frame ? 1 : 0)));
        end
        if (responses_outstanding() > 0) begin
          fail($sformatf("%0d responses not delivered", responses_outstanding()));
        end
        frame_queue.delete();
        in_frame = 1'b0;
        response_queue.delete();
        response_index = 0;
        return;
      end
      @(sampled);
    end
  endtask

  // The first cycle of enc_ready after a pin reset is phase 1, one core
  // cycle after the quarter edge that releases the domains
  function automatic int core_phase(int at);
    return (at - pin_return + 1) % 4;
  endfunction

  // one letter a word: D data, S status read, U unknown opcode
  task automatic offer_words(string pattern);
    link_queue.delete();
    for (int k = 0; k < pattern.len(); k++) begin
      case (pattern[k])
        "S":     push_status_read();
        "U":     push_unknown(4'd9);
        default: push_data(1'b0, random_word());
      endcase
    end
  endtask

  // rst_n falls and rises with the link inputs, the fall in a core cycle of
  // the given phase, and a pattern replaces the queued words from the fall
  task automatic pin_reset(int low_cycles, int phase, string pattern = "");
    while (core_phase(cycle + 1) != phase) begin
      @(sampled);
    end
    if (pattern.len() > 0) begin
      offer_words(pattern);
    end

    // fall
    @(posedge clk_core);
    #0.05;
    rst_n = 1'b0;
    pin_start = cycle;
    pin_window = 1'b1;
    pin_release = cycle + 1000000;
    fall_watch = 1'b1;
    fall_phase = phase;
    fall_length = low_cycles;
    fall_taken = 0;
    fall_ready_reported = 1'b0;
    fall_map_reported = 1'b0;
    fall_response_reported = 1'b0;

    // rise
    repeat (low_cycles) @(posedge clk_core);
    #0.05;
    rst_n = 1'b1;
    pin_release = cycle;
    @(sampled);
  endtask

  // a word offered in every cycle across the fall, and optionally a
  // response held at the port by rsp_ready low
  task automatic pin_reset_offered(int low_cycles, int phase, string pattern, bit hold_response);
    int start;
    if (hold_response) begin
      ready_percent = 0;
      holding = 1'b1;
      held_words = 0;
      push_status_read();
      start = cycle;
      while (rsp_valid !== 1'b1 || rsp_ready !== 1'b0) begin
        if (cycle > start + 200) begin
          fail("no response held before the fall of rst_n");
          break;
        end
        @(sampled);
      end
    end

    // lead-in covers the wait for the phase
    for (int w = 0; w < 8; w++) begin
      push_data(1'b0, random_word());
    end
    pin_reset(low_cycles, phase, pattern);
    while (pin_window || fall_watch) begin
      @(sampled);
    end
    holding = 1'b0;
    ready_percent = 100;
    wait_quiet();
  endtask

  task automatic learn_entries();
    push_status_read();
    wait_responses();
    if (!entries_known) begin
      fail("SCHEDULE_ENTRIES not learned from a response");
    end
  endtask

  // ======================================================================
  // Runs
  // ======================================================================

  // full rate with the default table, then with every entry rewritten
  task automatic run_workload();
    real rate;
    real lowest;
    learn_entries();
    for (int f = 0; f < 3; f++) begin
      push_frame(0);
    end
    for (int e = 0; e < entries; e++) begin
      push_table_write(7'(e), balanced_entry());
    end
    for (int f = 0; f < 3; f++) begin
      push_frame(1);
    end
    wait_quiet();

    lowest = 1.0e9;
    for (int b = 0; b < 2; b++) begin
      if (burst_groups[b] != 3 * FRAME_WORDS) begin
        fail($sformatf("burst %0d delivered %0d groups", b, burst_groups[b]));
        rate = 0.0;
      end else begin
        rate = 16.0 * burst_groups[b] / (burst_last_cycle[b] - burst_first_cycle[b] + 1);
      end
      note($sformatf("burst %0d: %0d groups in %0d cycles", b, burst_groups[b],
                     burst_last_cycle[b] - burst_first_cycle[b] + 1));
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE symbols_per_cycle %0.3f", lowest);
    $display("FIGURE steady_from_ns %0.3f", burst_first_ns[1]);
    $display("FIGURE steady_to_ns %0.3f", burst_last_ns[1]);
    if (lowest < 16.0) begin
      fail($sformatf("%0.3f symbols per cycle, below 16", lowest));
    end
  endtask

  // input bubbles, response backpressure and status reads
  task automatic run_bubbles();
    learn_entries();
    push_table_write(7'd0, balanced_entry());
    push_table_write(7'd1, balanced_entry());
    push_table_write(7'd2, balanced_entry());
    push_table_write(7'(entries - 1), balanced_entry());
    wait_link_idle();
    bubble_percent = 25;
    ready_percent = 40;
    for (int f = 0; f < 3; f++) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        push_data(w == 0, random_word());
        if (w == 100 || w == 350) begin
          push_status_read();
        end
        if ($urandom_range(63, 0) == 0) begin
          push_idle($urandom_range(6, 1));
        end
      end
      if (f == 1) begin
        push_table_write(7'd3, balanced_entry());
      end
      push_idle($urandom_range(12, 0));
    end
    push_status_read();
    wait_quiet(8000);
    bubble_percent = 0;
    ready_percent = 100;
  endtask

  // extreme entries at frame ends, frame starts and across both phases
  task automatic run_extremes();
    logic [191:0] planned [128];
    bit planned_set [128];
    int entry;
    learn_entries();
    for (int e = 0; e < 128; e++) begin
      planned_set[e] = 1'b0;
    end

    // (0,48,48,32) at frame start, (0,32,48,48) next, then (48,48,32,0)
    for (int g = 0; g < 8; g++) begin
      planned[g] = shaped_entry(0, 48, 48, 32);
      planned_set[g] = 1'b1;
      planned[g + 8] = shaped_entry(0, 32, 48, 48);
      planned_set[g + 8] = 1'b1;
      planned[g + 16] = shaped_entry(48, 48, 32, 0);
      planned_set[g + 16] = 1'b1;
      planned[g + 24] = shaped_entry(0, 48, 48, 32);
      planned_set[g + 24] = 1'b1;
    end
    for (int g = 120; g < 128; g++) begin
      entry = g % entries;
      if (entry >= 32) begin
        planned[entry] = shaped_entry(48, 48, 32, 0);
        planned_set[entry] = 1'b1;
      end
    end
    for (int e = 0; e < entries; e++) begin
      if (planned_set[e]) begin
        push_table_write(7'(e), planned[e]);
      end
    end

    // one bubble moves every later group end to the other core phase
    for (int f = 0; f < 4; f++) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        if ((f == 1 && w == 4 * 11 + 2) || (f == 3 && w == 4 * 20 + 3)) begin
          push_idle(1);
        end
        push_data(w == 0, random_word());
      end
    end
    wait_quiet();
    if (frames_delivered != 4) begin
      fail($sformatf("%0d of 4 frames delivered", frames_delivered));
    end
  endtask

  // table writes against the group in use, rejects and unknown opcodes
  task automatic run_config();
    int group;
    int position;
    learn_entries();
    for (int w = 0; w < FRAME_WORDS; w++) begin
      push_data(w == 0, random_word());
      group = w / 4;
      position = w % 4;
      if ((group == 20 && position == 0) || (group == 25 && position == 1)
          || (group == 30 && position == 2) || (group == 35 && position == 3)) begin
        push_table_write(7'(group % entries), balanced_entry());
      end
      if (group == 40 && position == 3) begin
        push_table_write(7'((group + 1) % entries), balanced_entry());
      end
      if (group == 45 && position == 3) begin
        push_table_header(7'((group + 1) % entries));
      end
      if (group == 46 && position == 0) begin
        push_config(balanced_entry());
      end
      if (group == 50 && position == 1) begin
        push_table_header(7'(group % entries));
      end
      if (group == 50 && position == 2) begin
        push_config(balanced_entry());
      end
      if (group == 55 && position == 0) begin
        push_table_write(7'(55 % entries), balanced_entry() ^ (192'd1 << $urandom_range(191, 0)));
        push_table_write(7'(56 % entries), balanced_entry() ^ (192'd1 << $urandom_range(191, 0)));
        push_table_write(7'(entries), balanced_entry());
        push_table_write(7'd127, balanced_entry());
      end
      if (group == 60 && position == 2) begin
        push_unknown(4'd0);
        push_unknown(4'd4);
        push_unknown(4'd15);
      end
      // Three one-word packets above put this payload in the other
      // place of the configuration queue
      if (group == 62 && position == 1) begin
        push_table_write(7'(63 % entries), balanced_entry());
      end
      if (w == 400) begin
        push_status_read();
      end
    end
    push_frame();
    push_status_read();
    push_idle(2 * COUNTER_MARGIN);
    push_control(1'b0, 1'b1);
    push_status_read();
    push_control(1'b0, 1'b0);
    push_frame();
    push_status_read();
    wait_quiet();
    if (frames_delivered != 3) begin
      fail($sformatf("%0d of 3 frames delivered", frames_delivered));
    end
  endtask

  // early enc_first at several word counts and a missing enc_first
  task automatic run_realign();
    learn_entries();
    for (int e = 0; e < 8; e++) begin
      push_table_write(7'(e), balanced_entry());
    end
    push_frame();
    push_frame(0, 4 * 50 + 3);
    push_frame(0, 256);
    push_frame(0, 1);
    push_frame(0, FRAME_WORDS - 1);
    push_frame();
    push_frame(0, FRAME_WORDS, 1'b0);
    push_frame();
    push_idle(2 * COUNTER_MARGIN);
    push_status_read();
    wait_quiet();
    if (frames_delivered != 3) begin
      fail($sformatf("%0d of 3 frames delivered", frames_delivered));
    end
    if (align_events.size() != 5) begin
      fail($sformatf("bench counted %0d alignment events", align_events.size()));
    end
  endtask

  // rst_n at each core phase with the link busy, then a word in the first
  // ready cycle
  task automatic run_pin_reset();
    learn_entries();
    for (int e = 0; e < 4; e++) begin
      push_table_write(7'(e), balanced_entry());
    end
    wait_link_idle();

    // phase 0 in mid-frame, with a held response that the reset must discard
    ready_percent = 0;
    holding = 1'b1;
    held_words = 0;
    push_frame();
    for (int w = 0; w < 300; w++) begin
      push_data(w == 0, random_word());
      if (w == 200) begin
        push_status_read();
      end
    end
    wait_data_accepted(FRAME_WORDS + 260);
    pin_reset(8, 0);
    link_flush();
    push_frame();
    while (pin_window || fall_watch) @(sampled);
    holding = 1'b0;
    ready_percent = 100;
    push_status_read();
    wait_quiet();

    // eight cycles low at the other phases, configuration words in the fall
    pin_reset_offered(8, 1, "DSDSDDDD", 1'b0);
    pin_reset_offered(8, 2, "SDDUDDDD", 1'b0);
    pin_reset_offered(8, 3, "DDSDDDDD", 1'b0);

    // shortest pulse at each phase
    pin_reset_offered(2, 0, "DDDDDDDD", 1'b1);
    pin_reset_offered(2, 1, "DDDSDDDD", 1'b0);
    pin_reset_offered(2, 2, "DDDDSDDD", 1'b0);
    pin_reset_offered(2, 3, "DUDDDDDD", 1'b1);

    // short pulse, status read first after it
    for (int w = 0; w < 300; w++) begin
      push_data(w == 0, random_word());
    end
    wait_data_accepted(data_accepted + 120);
    pin_reset(3, 2);
    link_flush();
    push_status_read();
    push_frame();
    push_status_read();
    while (pin_window || fall_watch) @(sampled);
    wait_quiet();
    if (frames_delivered != 2) begin
      fail($sformatf("%0d of 2 frames delivered after resets", frames_delivered));
    end
    if (falls_in_frame == 0) begin
      fail("no fall of rst_n while map_valid was high");
    end
    if (falls_with_response == 0) begin
      fail("no fall of rst_n while rsp_valid was high");
    end
  endtask

  // control packet with datapath_reset mid-frame and a frame right behind
  task automatic run_datapath_reset();
    learn_entries();
    for (int e = 0; e < 6; e++) begin
      push_table_write(7'(e), balanced_entry());
    end
    push_table_write(7'(entries - 1), balanced_entry());
    push_frame();
    push_frame(0, 200);
    push_control(1'b1, 1'b0);
    push_frame();
    push_frame();
    push_status_read();
    push_idle(2 * COUNTER_MARGIN);
    push_control(1'b0, 1'b1);
    push_status_read();
    wait_quiet();

    // right behind a last word, so that frame must never be delivered
    push_frame();
    push_control(1'b1, 1'b0);
    push_frame();
    wait_quiet();

    // from idle at each of the four core phases
    for (int gap = 0; gap < 4; gap++) begin
      push_idle(gap + 1);
      push_control(1'b1, 1'b0);
      wait_quiet();
    end
    note($sformatf("datapath reset held enc_ready low for %0d to %0d cycles",
                   datapath_low_least, datapath_low_most));

    // again from idle, with counters cleared by the same packet
    push_control(1'b1, 1'b1);
    push_frame();
    push_idle(2 * COUNTER_MARGIN);
    push_status_read();
    wait_quiet();
    if (frames_delivered != 4) begin
      fail($sformatf("%0d of 4 frames delivered", frames_delivered));
    end
  endtask

  // status reads against a blocked response stream
  task automatic run_response_full();
    learn_entries();
    ready_percent = 0;
    holding = 1'b1;
    held_words = 0;
    ready_must_hold = 1'b1;

    // early enc_first words give every held response its own align_events
    for (int k = 0; k < 6; k++) begin
      for (int w = 0; w <= k; w++) begin
        push_data(1'b1, random_word());
      end
      push_idle(COUNTER_MARGIN + 4);
      push_status_read();
    end
    push_frame();
    push_frame();
    wait_link_idle();
    wait_cycles(40);
    if (rsp_valid !== 1'b1) begin
      fail("no response waiting while rsp_ready is low");
    end
    ready_must_hold = 1'b0;
    holding = 1'b0;
    ready_percent = 100;
    wait_responses();
    push_status_read();
    wait_quiet();
    if (count_response_drops != 16'd4) begin
      fail($sformatf("bench expected %0d drops", count_response_drops));
    end
    ready_percent = 50;
    push_frame();
    push_status_read();
    wait_quiet();
    if (frames_delivered != 3) begin
      fail($sformatf("%0d of 3 frames delivered", frames_delivered));
    end
  endtask

  // status polls during full-rate traffic
  task automatic run_polls();
    int input_span;
    int output_span;
    learn_entries();
    ready_must_hold = 1'b1;
    push_frame();
    for (int f = 1; f < 4; f++) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        push_data(w == 0, random_word());
        if (w % 64 == 63) begin
          push_status_read();
        end
      end
    end
    wait_quiet();
    ready_must_hold = 1'b0;
    if (frames_delivered != 4) begin
      fail($sformatf("%0d of 4 frames delivered", frames_delivered));
    end
    input_span = last_input_cycle - first_input_cycle + 1;
    output_span = last_output_cycle - first_output_cycle + 1;
    note($sformatf("input %0.3f, output %0.3f symbols per cycle",
                   16.0 * 4 * FRAME_WORDS / input_span, 16.0 * 4 * FRAME_WORDS / output_span));
    if (input_span != output_span) begin
      fail($sformatf("output span %0d cycles, input span %0d", output_span, input_span));
    end
  endtask

  // case from the reference model, with bubbles and response backpressure;
  // the cases are written by model/make_cases.py for this entry count
  localparam int CASE_ENTRIES = 32;

  task automatic run_case(string name);
    int count;
    for (int k = 0; k < CASE_LINES; k++) begin
      case_in[k] = '1;
      case_out[k] = '1;
      case_rsp[k] = '1;
    end
    $readmemh({"tests/cases/", name, ".in"}, case_in);
    $readmemh({"tests/cases/", name, ".out"}, case_out);
    $readmemh({"tests/cases/", name, ".rsp"}, case_rsp);
    count = case_length_in();
    case_out_count = case_length_out();
    case_rsp_count = case_length_rsp();
    note($sformatf("case %s: %0d link words, %0d groups, %0d response words",
                   name, count, case_out_count, case_rsp_count));
    if (count == 0 || case_out_count == 0) begin
      fail($sformatf("case %s not read", name));
      return;
    end

    learn_entries();
    if (entries != CASE_ENTRIES) begin
      fail($sformatf("case %s was made for %0d entries, the slice has %0d",
                     name, CASE_ENTRIES, entries));
      return;
    end
    case_active = 1'b1;
    case_out_index = 0;
    case_rsp_index = 0;
    bubble_percent = 10;
    ready_percent = 60;
    for (int k = 0; k < count; k++) begin
      push_raw(case_in[k][196], case_in[k][192], case_in[k][191:0]);
    end
    wait_quiet(8000);
    bubble_percent = 0;
    ready_percent = 100;
    if (case_out_index != case_out_count) begin
      fail($sformatf("%0d of %0d case groups delivered", case_out_index, case_out_count));
    end
    if (case_rsp_index != case_rsp_count) begin
      fail($sformatf("%0d of %0d case response words delivered", case_rsp_index, case_rsp_count));
    end
    case_active = 1'b0;
  endtask

  // ======================================================================
  // Main
  // ======================================================================

  task automatic initialize();
    cycle = 0;
    errors = 0;
    messages = 0;
    cycle_limit = 40000;
    current_busy = 1'b0;
    idle_left = 0;
    bubble_percent = 0;
    ready_percent = 100;
    ready_must_hold = 1'b0;
    ready_before_drive = 1'b0;
    data_accepted = 0;
    monitors_on = 1'b0;
    pin_window = 1'b0;
    pin_start = 0;
    pin_release = 0;
    pin_return = 0;
    datapath_window = 1'b0;
    datapath_start = 0;
    datapath_map_last = -1000000;
    stall_window = 1'b0;
    stall_start = 0;
    fall_watch = 1'b0;
    fall_phase = 0;
    fall_length = 0;
    fall_taken = 0;
    fall_ready_reported = 1'b0;
    fall_map_reported = 1'b0;
    fall_response_reported = 1'b0;
    falls_in_frame = 0;
    falls_with_response = 0;
    entries = 64;
    entries_known = 1'b0;
    aligned = 1'b0;
    word_count = 0;
    group_entry = DEFAULT_ENTRY;
    assembly_burst = 0;
    assembly_first_cycle = 0;
    frames_built = 0;
    payload_pending = 1'b0;
    pending_entry = '0;
    pending_tag = '0;
    count_table_writes = '0;
    count_table_rejects = '0;
    count_response_drops = '0;
    clear_cycle = -1000000;
    holding = 1'b0;
    held_words = 0;
    response_index = 0;
    previous_pending = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    responses_taken = 0;
    in_frame = 1'b0;
    group_index = 0;
    frame_mismatch = 1'b0;
    stray_reported = 1'b0;
    frames_delivered = 0;
    frames_cut = 0;
    run_latency = -1;
    max_latency = 0;
    first_output_cycle = -1;
    last_output_cycle = -1;
    first_input_cycle = -1;
    last_input_cycle = -1;
    case_active = 1'b0;
    case_out_count = 0;
    case_rsp_count = 0;
    case_out_index = 0;
    case_rsp_index = 0;
    for (int b = 0; b < 4; b++) begin
      burst_first_cycle[b] = 0;
      burst_last_cycle[b] = 0;
      burst_groups[b] = 0;
      burst_first_ns[b] = 0.0;
      burst_last_ns[b] = 0.0;
    end
    for (int e = 0; e < 128; e++) begin
      table_model[e] = DEFAULT_ENTRY;
    end

    // pins
    clk_core = 1'b0;
    rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    enc_valid = 1'b0;
    enc_type = 1'b0;
    enc_first = 1'b0;
    enc_data = '0;
    rsp_ready = 1'b1;
  endtask

  initial begin
    initialize();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      forever begin
        @(posedge clk_core);
        cycle = cycle + 1;
        #0.05;
        drive();
      end
      forever begin
        @(negedge clk_core);
        sample();
        -> sampled;
      end
    join_none

    // power-on reset
    rst_n = 1'b0;
    pin_start = 0;
    pin_window = 1'b1;
    pin_release = 1000000;
    wait_cycles(16);
    rst_n = 1'b1;
    pin_release = cycle;
    while (pin_window) @(sampled);

    note($sformatf("test %s", test_name));
    case (test_name)
      "workload":       run_workload();
      "bubbles":        run_bubbles();
      "extremes":       run_extremes();
      "config":         run_config();
      "realign":        run_realign();
      "pin_reset":      run_pin_reset();
      "datapath_reset": run_datapath_reset();
      "response_full":  run_response_full();
      "polls":          run_polls();
      "case_mixed":     run_case("mixed");
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();

    note($sformatf("%0d frames delivered, %0d cut, %0d response words, latency %0d",
                   frames_delivered, frames_cut, responses_taken, run_latency));
    if (frames_delivered > 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
