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
  // This end's frame, counted from 0 after a restart, whose credit is never returned
  int withheld_credit = -1;
  // Frames from this one on reach a stopped link: they are sent, but must not land
  int dropped_from = -1;
  // Words of a run that no receiver may take as a frame, sent when set
  int junk_words = 0;
  bit junk = 1'b0;
  // Cycles that the link adds to the far end's words and credits; change it only while nothing is in flight
  int link_delay = 0;
  // Buffer depth that overflow words are packed against, and the most words an overflow word carries
  int pack_depth = FAR_TX_DEPTH;
  int pack_limit = 6;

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

  // Words after which a bank of this end's model is at the packing depth
  bit word_full [$];
  bit sending_full = 1'b0;

  // Link delay line
  logic [255:0] line_data [$];
  bit line_valid [$];
  bit line_credit [$];
  logic [255:0] word_out;
  bit valid_out;
  bit credit_out;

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
    word_out = '0;
    valid_out = 1'b0;
    credit_out = 1'b0;
    for (int b = 0; b < BANKS; b++)
      occupancy[b] = 0;
  end

  function automatic bit idle();
    return !sending && !awaiting_credit;
  endfunction

  // A word or credit is still on its way to this end
  function automatic bit in_flight();
    foreach (line_valid[k])
      if (line_valid[k] || line_credit[k])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int credits_in_flight();
    int count = 0;
    foreach (line_credit[k])
      count += int'(line_credit[k]);
    return count;
  endfunction

  function automatic void set_link_delay(int cycles);
    if (in_flight())
      bench_error("far end: link delay changed while words or credits were in flight");
    line_data.delete();
    line_valid.delete();
    line_credit.delete();
    link_delay = cycles;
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
    withheld_credit = -1;
    dropped_from = -1;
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
    bit full = 1'b0;
    for (int b = 0; b < BANKS; b++)
      if (occupancy[b] >= pack_depth)
        full = 1'b1;
    words.push_back(word);
    word_full.push_back(full);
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
    word_full.delete();
    for (int b = 0; b < BANKS; b++)
      occupancy[b] = 0;
    for (int s = 0; s < slots; s++) begin
      int inserts [0:BANKS-1];
      logic [3:0] valid_banks = scheduled_inserts(table_id, s);
      for (int b = 0; b < BANKS; b++)
        inserts[b] = int'(valid_banks[b]);
      buffer_step(inserts);
      push_word(scheduled_word(table_id, s, record, 1'b1));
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
        if (taken.size() < pack_limit && count[bank] < 2 && count[bank] < room(bank, depth)) begin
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

  // Set index bit 9 in one slot of overflow word number overflow_number; the slot's bank is unchanged
  function automatic void set_index_bit(int slots, int overflow_number, int slot);
    words[slots + overflow_number][42*slot + 41] = 1'b1;
    if (trace)
      bench_note($sformatf("trace: far end sets index bit 9 in slot %0d of overflow word %0d", slot, overflow_number));
  endfunction

  // First overflow word that takes a bank past the planned depth under the buffer law, or -1
  function automatic int first_overrun(int table_id, int slots, int overflow_count);
    int load [0:BANKS-1];
    for (int b = 0; b < BANKS; b++)
      load[b] = 0;
    for (int k = 0; k < slots + overflow_count; k++) begin
      int inserts [0:BANKS-1];
      for (int b = 0; b < BANKS; b++)
        inserts[b] = 0;
      if (k < slots) begin
        logic [3:0] valid_banks = scheduled_inserts(table_id, k);
        for (int b = 0; b < BANKS; b++)
          inserts[b] = int'(valid_banks[b]);
      end else begin
        for (int slot = 0; slot < int'(words[k][255:252]); slot++)
          inserts[int'(words[k][42*slot + 33 +: 2])]++;
      end
      for (int b = 0; b < BANKS; b++) begin
        load[b] = load[b] + inserts[b] - (load[b] > 0 ? 1 : 0);
        if (load[b] > RX_CHECK_DEPTH && k >= slots)
          return k - slots;
      end
    end
    return -1;
  endfunction

  // Corrupt the built frame as the fault asks
  function automatic void apply_fault(int record);
    int slots = table_slots[record_far_table[record]];
    int overflow_count = words.size() - slots - 1;
    case (fault)
      FAULT_BANK, FAULT_INDEX_BANK: begin
        // Three words of one bank in slots 0, 2 and 3, with other banks between and after them; for INDEX with
        // BANK the third of them also has index bit 9 set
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
          if (fault == FAULT_INDEX_BANK)
            set_index_bit(slots, 0, 3);
        end
      end
      FAULT_INDEX_FIRST, FAULT_INDEX_EARLY: set_index_bit(slots, 0, 0);
      FAULT_INDEX_MIDDLE: set_index_bit(slots, overflow_count / 2, int'(words[slots + overflow_count / 2][255:252]) - 1);
      FAULT_INDEX_LAST: set_index_bit(slots, overflow_count - 1, int'(words[slots + overflow_count - 1][255:252]) - 1);
      FAULT_INDEX_OVERRUN: begin
        int overrun = first_overrun(record_far_table[record], slots, overflow_count);
        if (overrun < 0)
          bench_error($sformatf("far end: the frame of record %0d overruns no bank", record));
        else
          set_index_bit(slots, overrun, int'(words[slots + overrun][255:252]) - 1);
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
    bit dropped = dropped_from >= 0 && sent >= dropped_from;
    int expectation = (faulty || dropped) ? FRAME_BAD : (sent == optional_frame ? FRAME_MAY_LAND : FRAME_GOOD);
    overflow_count = build_frame(record, (faulty && (fault == FAULT_OVERRUN || fault == FAULT_INDEX_OVERRUN)) ? 1000 : pack_depth);
    // The model packs against the smallest depth; a frame packed deeper or thinner has its own word count
    if (!(faulty && (fault == FAULT_OVERRUN || fault == FAULT_INDEX_OVERRUN)) && pack_depth == FAR_TX_DEPTH && pack_limit == 6
        && overflow_count != far_overflow_words[record])
      bench_error($sformatf("far end packed record %0d into %0d overflow words, the model into %0d",
                            record, overflow_count, far_overflow_words[record]));
    if (faulty)
      apply_fault(record);
    frame_good = !faulty && !dropped;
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
        if (near_markers - 1 != withheld_credit)
          credit_due.push_back(cycle - 1 + credit_delay + jitter);
      end
    end
    credit_out = 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_out = 1'b1;
    end
    if (spurious_credit_at >= 0 && cycle >= spurious_credit_at) begin
      spurious_credit_at = -1;
      credit_out = 1'b1;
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
      word_out = words.pop_front();
      valid_out = 1'b1;
      sending_full = word_full.size() > 0 ? word_full.pop_front() : 1'b0;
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
      valid_out = 1'b0;
      word_out = '0;
      sending_full = 1'b0;
    end

    // Pass words and credits through the link delay
    line_data.push_back(word_out);
    line_valid.push_back(valid_out);
    line_credit.push_back(credit_out);
    if (line_valid.size() > link_delay) begin
      tx_data = line_data.pop_front();
      tx_valid = line_valid.pop_front();
      credit = line_credit.pop_front();
    end else begin
      tx_data = '0;
      tx_valid = 1'b0;
      credit = 1'b0;
    end
  end

endmodule
