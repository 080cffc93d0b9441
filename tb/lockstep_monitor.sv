// Lockstep rules and stall

`timescale 1ns/1ps

module lockstep_monitor (
  input  logic clk,
  input  logic fab_in_valid,
  input  logic fab_in_ready,
  input  logic fab_out_valid,
  input  logic fab_out_ready,
  input  logic pcs_tx_valid,
  input  logic ctl_stall,
  input  logic ctl_credit_in,
  input  logic ctl_credit_out
);

  import bench_pkg::*;

  int in_beat = 0;
  bit awaiting_marker = 1'b0;
  bit tx_run = 1'b0;
  int markers = 0;
  bit outstanding = 1'b0;
  int our_credits = 0;
  int out_beat = 0;
  bit stream_active = 1'b0;
  int stream_index = 0;
  bit pending_before = 1'b0;
  bit pending_two_before = 1'b0;
  bit stall_high_expected = 1'b0;
  int landed = 0;
  bit trace = 1'b0;
  logic stall_before = 1'b1;
  logic ready_before = 1'b0;

  initial
    trace = $test$plusargs("trace");

  function automatic void restart();
    in_beat = 0;
    awaiting_marker = 1'b0;
    tx_run = 1'b0;
    markers = 0;
    outstanding = 1'b0;
    our_credits = 0;
    out_beat = 0;
    stream_active = 1'b0;
    stream_index = 0;
    pending_before = 1'b0;
    pending_two_before = 1'b0;
    landed = 0;
  endfunction

  function automatic int minimum(int a, int b);
    return a < b ? a : b;
  endfunction

  always @(posedge clk) begin
    if (quiet_expected) begin
      if (ctl_stall !== 1'b1)
        bench_error("ctl_stall not high while the block is reset or not yet enabled");
      if (fab_in_ready !== 1'b0)
        bench_error("fab_in_ready not low while the block is reset or not yet enabled");
      if (fab_out_valid !== 1'b0)
        bench_error("fab_out_valid not low while the block is reset or not yet enabled");
      if (pcs_tx_valid !== 1'b0)
        bench_error("pcs_tx_valid not low while the block is reset or not yet enabled");
      if (ctl_credit_out !== 1'b0)
        bench_error("ctl_credit_out not low while the block is reset or not yet enabled");
    end
    if (stall_high_expected && ctl_stall !== 1'b1)
      bench_error("ctl_stall low while a side is not running or the link has stopped");

    if (trace && (ctl_stall !== stall_before || fab_in_ready !== ready_before || ctl_credit_in === 1'b1
                  || ctl_credit_out === 1'b1))
      bench_note($sformatf("trace: stall %b ready %b credit in %b out %b; started %0d sampled %0d markers %0d credits %0d streams %0d",
                           ctl_stall, fab_in_ready, ctl_credit_in, ctl_credit_out, cycles_started, cycles_sampled,
                           markers, our_credits, stream_index));
    stall_before = ctl_stall;
    ready_before = fab_in_ready;

    if (core_in_reset) begin
      restart();
    end else begin
      // This end's frames: count markers, and check that the fabric waits for them
      if (tx_run && pcs_tx_valid !== 1'b1) begin
        tx_run = 1'b0;
        markers++;
        awaiting_marker = 1'b0;
        outstanding = 1'b1;
      end
      if (pcs_tx_valid === 1'b1 && !tx_run) begin
        tx_run = 1'b1;
        if (cycles_sampled <= markers)
          bench_error($sformatf("frame %0d starts before its cycle has been sampled", markers));
      end
      if (ctl_credit_in === 1'b1 && outstanding) begin
        outstanding = 1'b0;
        our_credits++;
      end

      if (awaiting_marker && fab_in_ready === 1'b1)
        bench_error($sformatf("fab_in_ready high before the marker of cycle %0d has been sent", cycles_sampled - 1));
      if (fab_in_valid === 1'b1 && fab_in_ready === 1'b1) begin
        if (in_beat == 0)
          cycles_started++;
        if (in_beat == ROWS - 1) begin
          cycles_sampled++;
          awaiting_marker = 1'b1;
          in_beat = 0;
        end else begin
          in_beat++;
        end
      end

      // Stream-out of far frame k waits for the last beat of this end's cycle k
      if (fab_out_valid === 1'b1 && !stream_active) begin
        stream_active = 1'b1;
        if (cycles_sampled < stream_index + 1) begin
          bench_error($sformatf("stream-out of far frame %0d starts before beat %0d of cycle %0d has been taken",
                                stream_index, ROWS - 1, stream_index));
        end
      end
      if (fab_out_valid === 1'b1 && fab_out_ready === 1'b1) begin
        if (out_beat == ROWS - 1) begin
          out_beat = 0;
          stream_active = 1'b0;
          stream_index++;
        end else begin
          out_beat++;
        end
      end

      if (ctl_credit_out === 1'b1) begin
        landed++;
        if (cycles_sampled < landed)
          early_arrivals++;
        if (stream_active)
          stream_collision_chances++;
      end

      // Stall: rises in the cycle after beat 0 is taken, and falls two cycles after the credit or the
      // last stream-out beat that clears the cycle's last condition
      begin
        bit pending;
        bit expected_high;
        pending = cycles_started > minimum(our_credits, stream_index);
        expected_high = pending_before || pending_two_before;
        if (!ignore_stall && expected_high && ctl_stall !== 1'b1)
          bench_error($sformatf("ctl_stall low while cycle %0d waits for its frame, credit or stream-out", cycles_started - 1));
        if (!ignore_stall && link_running && !expected_high && ctl_stall !== 1'b0)
          bench_error($sformatf("ctl_stall high although cycle %0d is complete and the link runs (credits %0d, streams %0d)",
                                cycles_started - 1, our_credits, stream_index));
        pending_two_before = pending_before;
        pending_before = pending;
      end
    end
  end

endmodule
