// Checker of the frames this end sends

`timescale 1ns/1ps

module frame_checker (
  input  logic         clk,
  input  logic [255:0] pcs_data,
  input  logic         pcs_valid,
  input  logic         credit_in
);

  import bench_pkg::*;

  // Far end's receive image of this partition, updated at each marker
  logic [31:0] receive_image [0:WORDS-1];
  logic [31:0] pending_value [0:WORDS-1];
  bit pending_set [0:WORDS-1];
  bit seen [0:WORDS-1];

  bit in_frame = 1'b0;
  bit after_marker = 1'b0;
  bit outstanding = 1'b0;
  bit report_frames = 1'b0;
  int record = -1;
  int table_id = 0;
  int slots = 0;
  int position = 0;
  int overflow_words = 0;
  int overflow_entries = 0;
  int sequence_number = 0;
  int occupancy [0:BANKS-1];
  int frame_start_cycle = 0;
  int cycle = 0;

  // Overflow grants: words left in each FIFO (lane), overflow words each lane has waited, and the places
  // where the round-robin order may start
  localparam int MAX_SKIPPED = 2;
  int lane_left [0:7];
  int lane_skipped [0:7];
  logic [7:0] order_starts = 8'hFF;
  int order_checked = 0;
  int longest_skip = 0;

  // Figures
  int frames_checked = 0;
  longint link_words = 0;
  longint link_cycles = 0;
  int frame_words_of [0:MAX_RECORDS-1];
  int frame_entries_of [0:MAX_RECORDS-1];

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      receive_image[w] = '0;
      pending_set[w] = 1'b0;
      seen[w] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++)
      occupancy[b] = 0;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      frame_words_of[r] = 0;
      frame_entries_of[r] = 0;
    end
  end

  function automatic void restart();
    for (int w = 0; w < WORDS; w++) begin
      receive_image[w] = '0;
      pending_set[w] = 1'b0;
      seen[w] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++)
      occupancy[b] = 0;
    in_frame = 1'b0;
    after_marker = 1'b0;
    outstanding = 1'b0;
    sequence_number = 0;
    record = -1;
    order_starts = 8'hFF;
  endfunction

  // Apply the buffer law of each far-end bank to this cycle's inserts
  function automatic void buffer_step(logic [3:0] inserts_low, logic [3:0] inserts_high, int word);
    for (int b = 0; b < BANKS; b++) begin
      int inserts = int'(inserts_low[b]) + int'(inserts_high[b]);
      int drain = occupancy[b] > 0 ? 1 : 0;
      occupancy[b] = occupancy[b] + inserts - drain;
      if (occupancy[b] > RX_CHECK_DEPTH)
        bench_error($sformatf("frame of record %0d, word %0d: far-end bank %0d buffer at %0d of %0d",
                              record, word, b, occupancy[b], RX_CHECK_DEPTH));
    end
  endfunction

  function automatic void start_frame();
    if (sampled_records.size() == 0) begin
      bench_error("pcs_tx frame starts with no sampled cycle");
      record = -1;
      return;
    end
    if (outstanding)
      bench_error("pcs_tx frame starts before the credit of the previous frame");
    record = sampled_records.pop_front();
    table_id = record_near_table[record];
    slots = table_slots[table_id];
    position = 0;
    overflow_words = 0;
    overflow_entries = 0;
    frame_start_cycle = cycle;
    for (int w = 0; w < WORDS; w++) begin
      pending_set[w] = 1'b0;
      seen[w] = 1'b0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_left[lane] = 0;
      lane_skipped[lane] = 0;
    end
    for (int w = 0; w < WORDS; w++)
      if (near_overflow[record][w])
        lane_left[w % 8]++;
    if (loopback) begin
      rx_frame_records.push_back(record);
      rx_frame_good.push_back(FRAME_GOOD);
    end
  endfunction

  function automatic void check_scheduled(logic [255:0] word);
    logic [255:0] expected = scheduled_word(table_id, position, record, 1'b0);
    logic [63:0] entry = table_entry[table_id][position];
    if (word !== expected) begin
      for (int lane = 0; lane < 8; lane++)
        if (word[32*lane +: 32] !== expected[32*lane +: 32]) begin
          bench_error($sformatf("frame of record %0d, scheduled word %0d, lane %0d: got %h, expected %h",
                                record, position, lane, word[32*lane +: 32], expected[32*lane +: 32]));
          break;
        end
    end
    for (int b = 0; b < BANKS; b++) begin
      int row = entry_row(entry, b);
      if (entry[9*b + 7]) begin
        pending_value[8*row + 2*b] = word[64*b +: 32];
        pending_set[8*row + 2*b] = 1'b1;
      end
      if (entry[9*b + 8]) begin
        pending_value[8*row + 2*b + 1] = word[64*b + 32 +: 32];
        pending_set[8*row + 2*b + 1] = 1'b1;
      end
    end
    buffer_step(scheduled_inserts(table_id, position), 4'b0, position);
  endfunction

  // Round robin over the eight FIFOs, up to six grants a word. The granted lanes must be the first eligible
  // ones in ring order from the current start. The start moves to the first eligible lane left out, and stays
  // where it is while no lane is left out, across frames too; only an initialization makes it unknown again.
  // Eligible means words left, except that a bank whose far-end buffer is full takes one of its two lanes,
  // and which one is free.
  function automatic void check_grant_order(logic [7:0] granted);
    logic [7:0] requesting;
    logic [3:0] limited;
    logic [7:0] next_starts = '0;
    bit consistent = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      requesting[lane] = lane_left[lane] > 0;
    for (int b = 0; b < BANKS; b++)
      limited[b] = occupancy[b] == RX_CHECK_DEPTH && requesting[2*b] && requesting[2*b + 1];
    for (int start = 0; start < 8; start++) begin
      if (!order_starts[start])
        continue;
      for (int choice = 0; choice < 16; choice++) begin
        logic [7:0] eligible = requesting;
        logic [7:0] expected = '0;
        int count = 0;
        int seventh = -1;
        if ((4'(choice) & ~limited) != '0)
          continue;
        for (int b = 0; b < BANKS; b++)
          if (limited[b])
            eligible[2*b + (choice[b] ? 0 : 1)] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          int lane = (start + k) % 8;
          if (eligible[lane]) begin
            if (count < 6)
              expected[lane] = 1'b1;
            else if (count == 6)
              seventh = lane;
            count++;
          end
        end
        if (expected == granted) begin
          consistent = 1'b1;
          if (seventh >= 0)
            next_starts[seventh] = 1'b1;
          else
            next_starts[start] = 1'b1;
        end
      end
    end
    order_checked++;
    if (!consistent) begin
      bench_error($sformatf("frame of record %0d, overflow word %0d: lanes %b granted, not the round-robin order (lanes with words left %b, start one of %b, banks at the limit %b)",
                            record, overflow_words, granted, requesting, order_starts, limited));
      next_starts = 8'hFF;
    end
    order_starts = next_starts;

    // Bound on the wait of a lane with words left
    for (int lane = 0; lane < 8; lane++) begin
      if (!requesting[lane] || granted[lane])
        lane_skipped[lane] = 0;
      else begin
        lane_skipped[lane]++;
        if (lane_skipped[lane] > longest_skip)
          longest_skip = lane_skipped[lane];
        if (lane_skipped[lane] > MAX_SKIPPED)
          bench_error($sformatf("frame of record %0d, overflow word %0d: lane %0d passed over %0d words in a row with %0d words left",
                                record, overflow_words, lane, lane_skipped[lane], lane_left[lane]));
      end
    end
  endfunction

  function automatic void check_overflow(logic [255:0] word);
    int count = int'(word[255:252]);
    int per_bank [0:BANKS-1];
    logic [3:0] low = '0;
    logic [3:0] high = '0;
    logic [7:0] granted = '0;
    logic [7:0] granted_lanes_seen = '0;
    for (int b = 0; b < BANKS; b++)
      per_bank[b] = 0;
    if (count > 6 || count < 1) begin
      bench_error($sformatf("frame of record %0d, word %0d: header %h", record, position, word[255:252]));
      return;
    end
    if ((word[251:0] >> (42*count)) != '0)
      bench_error($sformatf("frame of record %0d, overflow word %0d: unused bits not zero", record, position));
    for (int slot = 0; slot < count; slot++)
      granted[int'(word[42*slot + 32 +: 3])] = 1'b1;
    check_grant_order(granted);
    for (int slot = 0; slot < count; slot++) begin
      int index = int'(word[42*slot + 32 +: 10]);
      logic [31:0] value = word[42*slot +: 32];
      int bank = (index >> 1) & 3;
      per_bank[bank]++;
      if (per_bank[bank] == 1)
        low[bank] = 1'b1;
      else
        high[bank] = 1'b1;
      if (!near_overflow[record][index])
        bench_error($sformatf("frame of record %0d: word %0d sent in overflow but not a changed unscheduled word",
                              record, index));
      else if (seen[index])
        bench_error($sformatf("frame of record %0d: word %0d sent twice", record, index));
      else if (value !== near_image[record][index])
        bench_error($sformatf("frame of record %0d: word %0d sent as %h, expected %h",
                              record, index, value, near_image[record][index]));
      if (granted_lanes_seen[index % 8])
        bench_error($sformatf("frame of record %0d, overflow word %0d: two words of lane %0d", record, overflow_words, index % 8));
      granted_lanes_seen[index % 8] = 1'b1;
      if (near_overflow[record][index] && !seen[index])
        lane_left[index % 8]--;
      seen[index] = 1'b1;
      pending_value[index] = value;
      pending_set[index] = 1'b1;
      overflow_entries++;
    end
    for (int b = 0; b < BANKS; b++)
      if (per_bank[b] > 2)
        bench_error($sformatf("frame of record %0d, word %0d: %0d words for bank %0d", record, position, per_bank[b], b));
    buffer_step(low, high, position);
    overflow_words++;
  endfunction

  function automatic void check_marker(logic [255:0] word);
    int mismatched = 0;
    if (word[251:32] !== '0)
      bench_error($sformatf("frame of record %0d: marker bits 251 to 32 not zero", record));
    if (word[31:16] !== sequence_number[15:0])
      bench_error($sformatf("frame of record %0d: marker sequence_number %0d, expected %0d", record, word[31:16], sequence_number));
    if (word[15:0] !== overflow_words[15:0])
      bench_error($sformatf("frame of record %0d: marker count %0d, %0d overflow words sent", record, word[15:0], overflow_words));
    if (overflow_entries != near_overflow_count[record])
      bench_error($sformatf("frame of record %0d: %0d overflow words sent, %0d changed unscheduled words",
                            record, overflow_entries, near_overflow_count[record]));
    sequence_number = (sequence_number + 1) & 16'hFFFF;
    buffer_step(4'b0, 4'b0, position);
    for (int w = 0; w < WORDS; w++)
      if (pending_set[w])
        receive_image[w] = pending_value[w];
    for (int w = 0; w < WORDS; w++)
      if (receive_image[w] !== near_image[record][w]) begin
        mismatched++;
        if (mismatched <= 2)
          bench_error($sformatf("far end's image after frame of record %0d: word %0d is %h, expected %h",
                                record, w, receive_image[w], near_image[record][w]));
      end
    frames_checked++;
    frames_sent++;
    outstanding = 1'b1;
    frame_words_of[record] = position + 1;
    frame_entries_of[record] = overflow_entries;
    link_words += position + 1;
    link_cycles += cycle - frame_start_cycle + 1;
    if (report_frames)
      bench_note($sformatf("frame of record %0d: %0d link words, %0d scheduled, %0d overflow words with %0d words, %0d words changed",
                           record, position + 1, slots, overflow_words, overflow_entries, near_change_count[record]));
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (core_in_reset) begin
      in_frame = 1'b0;
      after_marker = 1'b0;
    end else begin
      if (credit_in === 1'b1)
        outstanding = 1'b0;
      if (pcs_valid === 1'b1) begin
        if (after_marker)
          bench_error($sformatf("pcs_tx_valid high in the cycle after the marker of record %0d", record));
        after_marker = 1'b0;
        if (!in_frame) begin
          in_frame = 1'b1;
          start_frame();
        end
        if (record >= 0) begin
          if (position < slots)
            check_scheduled(pcs_data);
          else if (pcs_data[255:252] == 4'hF) begin
            check_marker(pcs_data);
            in_frame = 1'b0;
            after_marker = 1'b1;
          end else
            check_overflow(pcs_data);
          position++;
        end
      end else begin
        if (pcs_valid !== 1'b0)
          bench_error("pcs_tx_valid unknown");
        if (in_frame && record >= 0)
          bench_error($sformatf("pcs_tx_valid fell before the marker of record %0d, after %0d words", record, position));
        in_frame = 1'b0;
        after_marker = 1'b0;
        buffer_step(4'b0, 4'b0, -1);
      end
    end
  end

endmodule
