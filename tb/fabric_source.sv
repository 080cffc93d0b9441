// Emulator fabric source

`timescale 1ns/1ps

module fabric_source (
  input  logic         clk,
  input  logic         step,
  input  logic         ready,
  input  logic         stall,
  output logic [255:0] data,
  output logic         valid,
  output logic         last
);

  import bench_pkg::*;

  logic [31:0] random_state;

  int beats_taken = 0;
  bit sending = 1'b0;

  // Seed from +seed, so that every simulator draws the same sequence
  initial begin
    int value;
    value = 1;
    if ($value$plusargs("seed=%d", value))
      ;
    random_state = 32'h9E37_79B9 ^ value;
    if (random_state == 0)
      random_state = 1;
  end

  initial begin
    data = '0;
    valid = 1'b0;
    last = 1'b0;
  end

  function automatic logic [255:0] beat_data(int record, int beat);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[32*lane +: 32] = near_image[record][8*beat + lane];
    return word;
  endfunction

  // Cycles run in one process; callers post a request and wait for it
  int request_count = 0;
  int done_count = 0;
  int request_first;
  int request_cycles;
  int request_gap;
  int request_stop;
  int request_last;
  bit request_wait_stall;

  initial forever begin
    wait (request_count != done_count);
    for (int record = request_first; record < request_first + request_cycles; record++) begin
      // The emulator steps only while ctl_stall is low
      if (request_wait_stall) begin
        int waited;
        waited = 0;
        while (stall !== 1'b0 && waited < 40000) begin
          @(negedge clk);
          waited++;
        end
        if (stall !== 1'b0)
          bench_error($sformatf("ctl_stall still high after %0d cycles, before the cycle of record %0d", waited, record));
      end
      send_cycle(record, request_gap, request_stop, request_last);
    end
    done_count = request_count;
  end

  // Send beats 0 to stop_after-1 of a cycle; valid is low in about gap_percent of the cycles
  task automatic send_cycle(input int record, input int gap_percent, input int stop_after, input int last_mode);
    int beat = 0;
    int waited = 0;
    logic [31:0] draw;
    sending = 1'b1;
    beats_taken = 0;
    while (beat < stop_after) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) begin
        bench_error($sformatf("cycle of record %0d: only %0d beats taken in %0d cycles", record, beat, waited));
        break;
      end
      random_state = next_random(random_state);
      draw = random_state;
      if (gap_percent > 0 && int'(draw % 100) < gap_percent) begin
        valid = 1'b0;
        last = 1'b0;
        continue;
      end
      valid = 1'b1;
      data = beat_data(record, beat);
      last = (beat == ROWS - 1);
      if (last_mode == LAST_EXTRA && beat == 5)
        last = 1'b1;
      if (last_mode == LAST_MISSING && beat == ROWS - 1)
        last = 1'b0;

      // Ready comes from a register, so the beat is taken on the coming edge
      if (ready === 1'b1) begin
        if (beat == ROWS - 1)
          sampled_records.push_back(record);
        beat++;
        beats_taken = beat;
      end
    end
    @(negedge clk);
    valid = 1'b0;
    last = 1'b0;
    sending = 1'b0;
  endtask

  // Emulator cycles of consecutive records, each once ctl_stall is low
  task automatic run(input int first, input int cycles, input int gap_percent, input int last_mode = LAST_CORRECT,
                     input int stop_after = ROWS, input bit wait_stall = 1'b1);
    request_first = first;
    request_cycles = cycles;
    request_gap = gap_percent;
    request_stop = stop_after;
    request_last = last_mode;
    request_wait_stall = wait_stall;
    request_count++;
    wait (done_count == request_count);
    @(posedge step);
  endtask

endmodule
