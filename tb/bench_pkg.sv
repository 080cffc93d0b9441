// Testbench case data and shared state

`timescale 1ns/1ps

package bench_pkg;

  // Revision p512 has 512 words in 64 rows, slot tables of 128 entries, and cases of its own
`ifdef CROCODILE_DMX_P512
  localparam int WORDS = 512;
  localparam int ROWS = 64;
  localparam int MAX_SLOTS = 128;
  localparam string CASE_PREFIX = "p512_";
`else
  localparam int WORDS = 1024;
  localparam int ROWS = 128;
  localparam int MAX_SLOTS = 256;
  localparam string CASE_PREFIX = "";
`endif
  localparam int BANKS = 4;
  localparam int MAX_TABLES = 8;
  localparam int MAX_RECORDS = 52;
  localparam int CASE_WORDS = 1 << 15;
  localparam logic [31:0] CASE_MAGIC = 32'h444D5843;
  localparam logic [31:0] CASE_END = 32'h454E4421;
  localparam int NO_TABLE = -1;

  // Planned receive write-buffer depth; the far-end model checks this end's frames against it
  localparam int RX_CHECK_DEPTH = 10;
  // The far-end model sends against the smallest accepted depth, as the generator does
  localparam int FAR_TX_DEPTH = 4;
  localparam int CREDIT_CYCLES = 6;
  localparam int CREDIT_LIMIT = 7;
  // Link delay of the far end in the long-delay restart, in core cycles
  localparam int LONG_LINK_DELAY = 4000;

  // Register map
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CTRL = 13'h004;
  localparam logic [12:0] REG_STATUS = 13'h008;
  localparam logic [12:0] REG_TX_SLOTS = 13'h00C;
  localparam logic [12:0] REG_RX_SLOTS = 13'h010;
  localparam logic [12:0] REG_ERR_CAUSE = 13'h014;
  localparam logic [12:0] REG_ERR_COUNT = 13'h018;
  localparam logic [12:0] REG_TX_FRAMES = 13'h01C;
  localparam logic [12:0] REG_RX_FRAMES = 13'h020;
  localparam logic [12:0] REG_CREDIT_TIMEOUT = 13'h024;
  localparam logic [12:0] TX_TABLE_BASE = 13'h800;
  localparam logic [12:0] RX_TABLE_BASE = 13'h1000;

  // Revision: the ID and whether INIT clears ERR_COUNT
`ifdef CROCODILE_DMX_P512
  localparam string REVISION = "p512";
  localparam logic [31:0] ID_VALUE = 32'h444D5804;
  localparam bit INIT_CLEARS_ERR_COUNT = 1'b0;
`elsif CROCODILE_DMX_WD
  localparam string REVISION = "wd";
  localparam logic [31:0] ID_VALUE = 32'h444D5803;
  localparam bit INIT_CLEARS_ERR_COUNT = 1'b0;
`elsif CROCODILE_DMX_M1
  localparam string REVISION = "m1";
  localparam logic [31:0] ID_VALUE = 32'h444D5802;
  localparam bit INIT_CLEARS_ERR_COUNT = 1'b0;
`else
  localparam string REVISION = "base";
  localparam logic [31:0] ID_VALUE = 32'h444D5801;
  localparam bit INIT_CLEARS_ERR_COUNT = 1'b1;
`endif

  localparam int CTRL_TX_EN = 0;
  localparam int CTRL_RX_EN = 1;
  localparam int CTRL_INIT = 8;

  localparam int STATUS_TX_IDLE = 0;
  localparam int STATUS_RX_IDLE = 1;
  localparam int STATUS_INIT_BUSY = 2;
  localparam int STATUS_LINK_ERR = 3;
  localparam int STATUS_MAP_BUSY = 4;
  localparam int STATUS_CREDIT_OUT = 5;
  localparam int STATUS_STALL = 6;

  localparam int CAUSE_HEADER = 0;
  localparam int CAUSE_BANK = 1;
  localparam int CAUSE_MARKER = 2;
  localparam int CAUSE_SHORT = 3;
  localparam int CAUSE_LONG = 4;
  localparam int CAUSE_EARLY = 5;
  localparam int CAUSE_OVERRUN = 6;
  localparam int CAUSE_CREDIT = 7;
  localparam int CAUSE_FAB_LAST = 8;
  localparam int CAUSE_CREDIT_TIMEOUT = 9;
  localparam int CAUSE_INDEX = 10;

  // Far-end faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_BANK = 1;
  localparam int FAULT_HEADER = 2;
  localparam int FAULT_MARKER_COUNT = 3;
  localparam int FAULT_MARKER_SEQUENCE = 4;
  localparam int FAULT_SHORT = 5;
  localparam int FAULT_SHORT_SCHEDULED = 6;
  localparam int FAULT_LONG = 7;
  localparam int FAULT_EARLY = 8;
  localparam int FAULT_EARLY_AFTER_CREDIT = 9;
  localparam int FAULT_OVERRUN = 10;
  localparam int FAULT_CREDIT = 11;
  // Revision p512: an overflow index of 512 or more in the first, a middle or the last overflow word, with BANK
  // in the same word, in the word that would overrun a bank, or in the first word of an early frame
  localparam int FAULT_INDEX_FIRST = 12;
  localparam int FAULT_INDEX_MIDDLE = 13;
  localparam int FAULT_INDEX_LAST = 14;
  localparam int FAULT_INDEX_BANK = 15;
  localparam int FAULT_INDEX_OVERRUN = 16;
  localparam int FAULT_INDEX_EARLY = 17;

  // Fabric modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_BURSTS = 1;
  localparam int LAST_CORRECT = 0;
  localparam int LAST_EXTRA = 1;
  localparam int LAST_MISSING = 2;

  // Case data
  logic [31:0] case_mem [0:CASE_WORDS-1];
  int table_count;
  int record_count;
  logic [63:0] table_entry [0:MAX_TABLES-1][0:255];
  int table_slots [0:MAX_TABLES-1];
  int table_length [0:MAX_TABLES-1];
  bit record_far_end [0:MAX_RECORDS-1];
  int record_near_table [0:MAX_RECORDS-1];
  int record_far_table [0:MAX_RECORDS-1];
  logic [31:0] near_image [0:MAX_RECORDS-1][0:WORDS-1];
  logic [31:0] far_image [0:MAX_RECORDS-1][0:WORDS-1];
  bit near_overflow [0:MAX_RECORDS-1][0:WORDS-1];
  int near_overflow_count [0:MAX_RECORDS-1];
  int near_change_count [0:MAX_RECORDS-1];
  int far_overflow_list [0:MAX_RECORDS-1][0:WORDS-1];
  int far_overflow_count [0:MAX_RECORDS-1];
  int far_overflow_words [0:MAX_RECORDS-1];
  logic [31:0] stream_checksum [0:MAX_RECORDS-1];

  // Shared bench state
  int error_count = 0;
  int error_limit = 20;
  bit loopback = 1'b1;
  bit link_running = 1'b0;
  bit quiet_expected = 1'b0;
  bit core_in_reset = 1'b1;
  bit ignore_stall = 1'b1;
  // Words and credits sent before a restart may still arrive; the receive monitor ignores them
  bit link_draining = 1'b0;
  // ERR_COUNT as the revision keeps it: framing errors since the last core reset, or since the last INIT
  int expected_err_count = 0;
  // CREDIT_TIMEOUT as last written; INIT keeps it and a core reset clears it
  int expected_credit_timeout = 0;

  // Records whose beats were all taken, waiting for this end's frame
  int sampled_records [$];
  // Records of frames on pcs_rx and whether each must land
  localparam int FRAME_BAD = 0;
  localparam int FRAME_GOOD = 1;
  localparam int FRAME_MAY_LAND = 2;
  int rx_frame_records [$];
  int rx_frame_good [$];
  // Records of landed frames waiting for their stream-out
  int landed_records [$];

  int cycles_started = 0;
  int cycles_sampled = 0;
  int frames_sent = 0;
  int streams_done = 0;
  int stream_collision_chances = 0;
  int early_arrivals = 0;

  function automatic void bench_error(string message);
    error_count++;
    $display("[%t] ERROR %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("[%t] too many errors", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void bench_note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Next state of a 32-bit xorshift generator; callers keep the state, since an inout argument
  // of a function called from a timed process was seen to lose its update in one simulator
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] image_checksum(int record, bit far);
    logic [31:0] checksum = 32'h811C9DC5;
    for (int w = 0; w < WORDS; w++)
      checksum = (checksum ^ (far ? far_image[record][w] : near_image[record][w])) * 32'h01000193;
    return checksum;
  endfunction

  function automatic logic [31:0] stream_word(int record, int index);
    return record_far_end[record] ? far_image[record][index] : near_image[record][index];
  endfunction

  // Row of bank b in a slot entry. The field keeps 7 bits, and revision p512 takes it modulo its 64 rows.
  function automatic int entry_row(logic [63:0] entry, int b);
    return int'(entry[9*b +: 7]) % ROWS;
  endfunction

  // Scheduled words: entry bits 9b+6..9b give bank b's row, 9b+7 and 9b+8 its two valid bits
  function automatic logic [255:0] scheduled_word(int table_id, int slot, int record, bit far);
    logic [255:0] word = '0;
    logic [63:0] entry = table_entry[table_id][slot];
    for (int b = 0; b < BANKS; b++) begin
      int row = entry_row(entry, b);
      if (entry[9*b + 7])
        word[64*b +: 32] = far ? far_image[record][8*row + 2*b] : near_image[record][8*row + 2*b];
      if (entry[9*b + 8])
        word[64*b + 32 +: 32] = far ? far_image[record][8*row + 2*b + 1] : near_image[record][8*row + 2*b + 1];
    end
    return word;
  endfunction

  function automatic logic [3:0] scheduled_inserts(int table_id, int slot);
    logic [3:0] inserts;
    logic [63:0] entry = table_entry[table_id][slot];
    for (int b = 0; b < BANKS; b++)
      inserts[b] = entry[9*b + 7] | entry[9*b + 8];
    return inserts;
  endfunction

  function automatic int case_word(inout int position);
    position++;
    return int'(case_mem[position - 1]);
  endfunction

  function automatic void apply_pairs(inout int position, input int record, input bit far);
    int count = case_word(position);
    for (int k = 0; k < count; k++) begin
      int index = case_word(position);
      logic [31:0] value = case_mem[position];
      position++;
      if (far)
        far_image[record][index] = value;
      else
        near_image[record][index] = value;
    end
    if (!far)
      near_change_count[record] = count;
  endfunction

  // Reads a generated case file; returns 0 if it is missing or malformed
  function automatic bit load_case(string path);
    int position = 0;
    for (int k = 0; k < CASE_WORDS; k++)
      case_mem[k] = '0;
    $readmemh(path, case_mem);
    if (case_mem[0] !== CASE_MAGIC || case_mem[1] !== 32'd1) begin
      $display("[%0t] ERROR case file %s is missing or not a case file", $time, path);
      return 1'b0;
    end
    position = 2;
    table_count = case_word(position);
    record_count = case_word(position);
    if (table_count > MAX_TABLES || record_count > MAX_RECORDS) begin
      $display("[%0t] ERROR case file %s is larger than the bench holds", $time, path);
      return 1'b0;
    end
    for (int t = 0; t < table_count; t++) begin
      table_slots[t] = case_word(position);
      table_length[t] = case_word(position);
      for (int e = 0; e < 256; e++)
        table_entry[t][e] = '0;
      for (int e = 0; e < table_length[t]; e++) begin
        table_entry[t][e][31:0] = case_mem[position];
        table_entry[t][e][63:32] = case_mem[position + 1];
        position += 2;
      end
    end
    for (int r = 0; r < record_count; r++) begin
      int flags = case_word(position);
      record_far_end[r] = flags[1];
      record_near_table[r] = case_word(position);
      record_far_table[r] = case_word(position);
      for (int w = 0; w < WORDS; w++) begin
        near_image[r][w] = (r == 0 || flags[0]) ? 32'h0 : near_image[r-1][w];
        far_image[r][w] = (r == 0 || flags[0]) ? 32'h0 : far_image[r-1][w];
        near_overflow[r][w] = 1'b0;
      end
      apply_pairs(position, r, 1'b0);
      near_overflow_count[r] = case_word(position);
      for (int k = 0; k < near_overflow_count[r]; k++)
        near_overflow[r][case_word(position)] = 1'b1;
      apply_pairs(position, r, 1'b1);
      far_overflow_count[r] = case_word(position);
      for (int k = 0; k < far_overflow_count[r]; k++)
        far_overflow_list[r][k] = case_word(position);
      far_overflow_words[r] = case_word(position);
      stream_checksum[r] = case_mem[position];
      position++;
      if (image_checksum(r, flags[1]) !== stream_checksum[r]) begin
        $display("[%0t] ERROR record %0d: the expected stream image disagrees with the model's checksum", $time, r);
        return 1'b0;
      end
    end
    if (case_mem[position] !== CASE_END) begin
      $display("[%0t] ERROR case file %s does not end where expected", $time, path);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void flush_link_state();
    sampled_records.delete();
    rx_frame_records.delete();
    rx_frame_good.delete();
    landed_records.delete();
    cycles_started = 0;
    cycles_sampled = 0;
    frames_sent = 0;
    streams_done = 0;
  endfunction

endpackage
