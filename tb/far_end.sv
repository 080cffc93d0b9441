// Far-end model of the link

`timescale 1ns/1ps

module far_end (
  input  logic         clk,
  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         credit,
  input  logic [255:0] rx_data,
  input  logic         rx_valid,
  input  logic         credit_in
);

  import bench_pkg::*;

  // Controls
  int plan [$];
  bit tx_enable = 1'b0;
  bit rx_enable = 1'b0;
  int step_delay = 140;
  int credit_delay = CREDIT_CYCLES;
  int credit_jitter = 0;
  bit ignore_lockstep = 1'b0;
  int fault = FAULT_NONE;
  int fault_frame = -1;
  // A frame whose landing the bench does not predict
  int optional_frame = -1;
  // Words of a run that no receiver may take as a frame, sent when set
  int junk_words = 0;
  bit junk = 1'b0;

  // State
  int cycle = 0;
  logic [31:0] random_state;
  logic [255:0] words [$];
  bit sending = 1'b0;
  bit frame_good = 1'b1;
  bit awaiting_credit = 1'b0;
  bit stopped = 1'b0;
  int gap = 0;
  int sent = 0;
  int sequence_number = 0;
  int near_markers = 0;
  int near_marker_cycle [$];
  int credit_due [$];
  int spurious_credit_at = -1;
  bit in_run = 1'b0;
  logic [255:0] run_last;
  int occupancy [0:BANKS-1];
  bit trace = 1'b0;

  // Seed from +seed, so that every simulator draws the same sequence
  initial begin
    int value;
    value = 1;
    if ($value$plusargs("seed=%d", value))
      ;
    random_state = 32'hA54F_F53A ^ value;
    if (random_state == 0)
      random_state = 1;
  end

  initial
    trace = $test$plusargs("trace");

  initial begin
    tx_data = '0;
    tx_valid = 1'b0;
    credit = 1'b0;
    for (int b = 0; b < BANKS; b++)
      occupancy[b] = 0;
  end

  function automatic bit idle();
    return !sending && !awaiting_credit;
  endfunction

  // Forget the link state, as the far end's own initialization does
  function automatic void restart();
    plan.delete();
    words.delete();
    tx_enable = 1'b0;
    rx_enable = 1'b0;
    ignore_lockstep = 1'b0;
    fault = FAULT_NONE;
    fault_frame = -1;
    optional_frame = -1;
    awaiting_credit = 1'b0;
    stopped = 1'b0;
    sent = 0;
    sequence_number = 0;
    near_markers = 0;
    near_marker_cycle.delete();
    credit_due.delete();
    spurious_credit_at = -1;
    in_run = 1'b0;
  endfunction

  function automatic void push_word(logic [255:0] word);
    words.push_back(word);
  endfunction

  function automatic logic [255:0] overflow_word(int indices [$], int record);
    logic [255:0] word = '0;
    word[255:252] = 4'(indices.size());
    foreach (indices[k])
      word[42*k +: 42] = {10'(indices[k]), far_image[record][indices[k]]};
    return word;
  endfunction

  function automatic int room(int bank, int depth);
    return depth - occupancy[bank] + (occupancy[bank] > 0 ? 1 : 0);
  endfunction

  function automatic void buffer_step(int inserts [0:BANKS-1]);
    for (int b = 0; b < BANKS; b++)
      occupancy[b] = occupancy[b] + inserts[b] - (occupancy[b] > 0 ? 1 : 0);
  endfunction

  // Build a frame: scheduled section from the far table, then overflow words packed in the model's order
  function automatic int build_frame(int record, int depth);
    int table_id = record_far_table[record];
    int slots = table_slots[table_id];
    int pending [$];
    int overflow_count = 0;
    logic [255:0] marker;
    words.delete();
    for (int b = 0; b < BANKS; b++)
      occupancy[b] = 0;
    for (int s = 0; s < slots; s++) begin
      int inserts [0:BANKS-1];
      logic [3:0] valid_banks = scheduled_inserts(table_id, s);
      push_word(scheduled_word(table_id, s, record, 1'b1));
      for (int b = 0; b < BANKS; b++)
        inserts[b] = int'(valid_banks[b]);
      buffer_step(inserts);
    end
    for (int k = 0; k < far_overflow_count[record]; k++)
      pending.push_back(far_overflow_list[record][k]);
    while (pending.size() > 0) begin
      int taken [$];
      int remaining [$];
      int count [0:BANKS-1];
      for (int b = 0; b < BANKS; b++)
        count[b] = 0;
      foreach (pending[k]) begin
        int bank = (pending[k] >> 1) & 3;
        if (taken.size() < 6 && count[bank] < 2 && count[bank] < room(bank, depth)) begin
          taken.push_back(pending[k]);
          count[bank]++;
        end else begin
          remaining.push_back(pending[k]);
        end
      end
      if (taken.size() == 0) begin
        bench_error($sformatf("far end: nothing fits in an overflow word of record %0d", record));
        break;
      end
      buffer_step(count);
      push_word(overflow_word(taken, record));
      overflow_count++;
      pending = remaining;
    end
    marker = '0;
    marker[255:252] = 4'hF;
    marker[31:16] = 16'(sequence_number);
    marker[15:0] = 16'(overflow_count);
    push_word(marker);
    return overflow_count;
  endfunction

  // Corrupt the built frame as the fault asks
  function automatic void apply_fault(int record);
    int slots = table_slots[record_far_table[record]];
    case (fault)
      FAULT_BANK: begin
        // Three words of one bank in slots 0, 2 and 3, with other banks between and after them
        int same [$];
        int other [$];
        int slots_word [$];
        for (int k = 0; k < far_overflow_count[record]; k++) begin
          int index = far_overflow_list[record][k];
          if (((index >> 1) & 3) == 0 && same.size() < 3)
            same.push_back(index);
          else if (((index >> 1) & 3) != 0 && other.size() < 3)
            other.push_back(index);
        end
        if (same.size() < 3 || other.size() < 3) begin
          bench_error($sformatf("far end: record %0d lacks the words for a BANK fault", record));
        end else begin
          slots_word = '{same[0], other[0], same[1], same[2], other[1], other[2]};
          words[slots] = overflow_word(slots_word, record);
        end
      end
      FAULT_HEADER: words[slots][255:252] = 4'h7;
      FAULT_MARKER_COUNT: words[words.size() - 1][15:0] = words[words.size() - 1][15:0] + 16'd1;
      FAULT_MARKER_SEQUENCE: words[words.size() - 1][31:16] = words[words.size() - 1][31:16] + 16'd1;
      FAULT_SHORT: void'(words.pop_back());
      FAULT_SHORT_SCHEDULED: while (words.size() > slots / 2) void'(words.pop_back());
      FAULT_LONG: words.push_back(words[0]);
      default: ;
    endcase
  endfunction

  function automatic bit may_send();
    if (!tx_enable || stopped || sending || awaiting_credit || plan.size() == 0 || gap > 0)
      return 1'b0;
    if (sent == 0 || ignore_lockstep)
      return 1'b1;
    return near_markers >= sent && cycle >= near_marker_cycle[sent - 1] + step_delay;
  endfunction

  function automatic void start_frame();
    int record = plan.pop_front();
    int overflow_count;
    bit faulty = (sent == fault_frame) && fault != FAULT_NONE && fault != FAULT_CREDIT;
    int expectation = faulty ? FRAME_BAD : (sent == optional_frame ? FRAME_MAY_LAND : FRAME_GOOD);
    overflow_count = build_frame(record, (faulty && fault == FAULT_OVERRUN) ? 1000 : FAR_TX_DEPTH);
    if (!(faulty && fault == FAULT_OVERRUN) && overflow_count != far_overflow_words[record])
      bench_error($sformatf("far end packed record %0d into %0d overflow words, the model into %0d",
                            record, overflow_count, far_overflow_words[record]));
    if (faulty)
      apply_fault(record);
    frame_good = !faulty;
    rx_frame_records.push_back(record);
    rx_frame_good.push_back(expectation);
    sending = 1'b1;
    if (trace)
      bench_note($sformatf("trace: far end starts the frame of record %0d, %0d words", record, words.size()));
  endfunction

  always @(negedge clk) begin
    cycle++;

    // Frames of this end: credit each whole frame after the credit delay
    if (rx_valid === 1'b1) begin
      in_run = 1'b1;
      run_last = rx_data;
    end else if (in_run) begin
      in_run = 1'b0;
      if (run_last[255:252] == 4'hF && rx_enable) begin
        int jitter;
        jitter = 0;
        if (credit_jitter > 0) begin
          logic [31:0] draw;
          random_state = next_random(random_state);
          draw = random_state;
          jitter = int'(draw % (credit_jitter + 1));
        end
        near_marker_cycle.push_back(cycle - 1);
        near_markers++;
        credit_due.push_back(cycle - 1 + credit_delay + jitter);
      end
    end
    credit = 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit = 1'b1;
    end
    if (spurious_credit_at >= 0 && cycle >= spurious_credit_at) begin
      spurious_credit_at = -1;
      credit = 1'b1;
    end

    // Credits for the far end's own frames
    if (credit_in === 1'b1)
      awaiting_credit = 1'b0;

    // Send one word a cycle from the first word to the marker
    if (gap > 0)
      gap--;
    if (!sending && gap == 0 && junk_words > 0) begin
      // Headers that are not legal anywhere after the scheduled section
      words.delete();
      for (int k = 0; k < junk_words; k++)
        words.push_back({4'h7, 252'(k)});
      junk_words = 0;
      rx_frame_records.push_back(-1);
      rx_frame_good.push_back(FRAME_BAD);
      frame_good = 1'b0;
      junk = 1'b1;
      sending = 1'b1;
    end else if (!sending && may_send())
      start_frame();
    if (sending) begin
      tx_data = words.pop_front();
      tx_valid = 1'b1;
      if (words.size() == 0) begin
        sending = 1'b0;
        gap = 2;
        if (!junk) begin
          sent++;
          sequence_number = (sequence_number + 1) & 16'hFFFF;
          if (frame_good)
            awaiting_credit = 1'b1;
          else
            stopped = 1'b1;
        end
        junk = 1'b0;
      end
    end else begin
      tx_valid = 1'b0;
      tx_data = '0;
    end
  end

endmodule
