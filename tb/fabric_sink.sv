// Emulator fabric sink

`timescale 1ns/1ps

module fabric_sink (
  input  logic         clk,
  input  logic [255:0] data,
  input  logic         valid,
  input  logic         last,
  output logic         ready
);

  import bench_pkg::*;

  int mode = READY_ALWAYS;
  // Hold ready low from this beat of the next stream until released
  int hold_at_beat = -1;
  bit holding = 1'b0;
  bit release_hold = 1'b0;

  logic [31:0] random_state;

  int burst_left = 0;
  bit burst_ready = 1'b1;

  int beat = 0;
  int record = -1;
  bit presented = 1'b0;
  logic [255:0] presented_data;
  logic presented_last;
  int beats_checked = 0;
  int stalled_beats = 0;

  bit trace = 1'b0;

  // Seed from +seed, so that every simulator draws the same sequence
  initial begin
    int value;
    value = 1;
    if ($value$plusargs("seed=%d", value))
      ;
    random_state = 32'h6A09_E667 ^ value;
    if (random_state == 0)
      random_state = 1;
  end

  initial begin
    ready = 1'b0;
    trace = $test$plusargs("trace");
  end

  function automatic void restart();
    beat = 0;
    record = -1;
    presented = 1'b0;
    holding = 1'b0;
    hold_at_beat = -1;
  endfunction

  // Choose ready for this cycle: held, in random bursts, or high
  task automatic choose_ready(output bit value);
    logic [31:0] draw;
    value = 1'b1;
    if (holding) begin
      if (release_hold) begin
        holding = 1'b0;
        release_hold = 1'b0;
      end else begin
        value = 1'b0;
        return;
      end
    end
    if (hold_at_beat >= 0 && record >= 0 && beat == hold_at_beat && valid === 1'b1) begin
      if (trace)
        bench_note($sformatf("trace: stream-out held at beat %0d", beat));
      holding = 1'b1;
      hold_at_beat = -1;
      value = 1'b0;
      return;
    end
    if (mode == READY_BURSTS) begin
      if (burst_left == 0) begin
        burst_ready = !burst_ready;
        random_state = next_random(random_state);
        draw = random_state;
        burst_left = burst_ready ? 1 + int'(draw % 24) : 1 + int'(draw % 48);
      end
      burst_left--;
      value = burst_ready;
    end
  endtask

  bit chosen;

  always @(negedge clk) begin
    if (core_in_reset) begin
      ready = 1'b0;
      restart();
    end else begin
      // Check that a presented beat holds until it is taken
      if (presented) begin
        if (valid !== 1'b1)
          bench_error($sformatf("fab_out_valid fell before beat %0d was taken", beat));
        else if (data !== presented_data || last !== presented_last)
          bench_error($sformatf("fab_out beat %0d changed while fab_out_ready was low", beat));
      end
      choose_ready(chosen);
      ready = chosen;
      if (trace && valid === 1'b1)
        bench_note($sformatf("trace: sink beat %0d ready %b", beat, chosen));
      presented = 1'b0;
      if (valid === 1'b1) begin
        if (record < 0) begin
          if (landed_records.size() == 0) begin
            bench_error("fab_out_valid high with no landed frame to stream");
          end else begin
            record = landed_records[0];
            beat = 0;
            if (trace)
              bench_note($sformatf("trace: stream-out of record %0d starts", record));
          end
        end
        if (record >= 0) begin
          if (ready) begin
            check_beat();
            beat++;
            if (beat == ROWS) begin
              void'(landed_records.pop_front());
              streams_done++;
              record = -1;
              beat = 0;
            end
          end else begin
            presented = 1'b1;
            presented_data = data;
            presented_last = last;
            stalled_beats++;
          end
        end
      end else if (valid !== 1'b0) begin
        bench_error("fab_out_valid unknown");
      end
    end
  end

  task automatic check_beat();
    int wrong = 0;
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] expected = stream_word(record, 8*beat + lane);
      if (data[32*lane +: 32] !== expected) begin
        wrong++;
        if (wrong <= 2)
          bench_error($sformatf("stream of record %0d, word %0d: got %h, expected %h",
                                record, 8*beat + lane, data[32*lane +: 32], expected));
      end
    end
    if (last !== (beat == ROWS - 1))
      bench_error($sformatf("stream of record %0d: fab_out_last is %b on beat %0d", record, last, beat));
    beats_checked++;
  endtask

endmodule
