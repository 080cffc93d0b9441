// Receive link monitor: landing, credit latency and receive throughput

`timescale 1ns/1ps

module link_monitor (
  input  logic         clk,
  input  logic         rx_valid,
  input  logic         credit_out
);

  import bench_pkg::*;

  int cycle = 0;
  bit in_run = 1'b0;
  int run_words = 0;
  int pending_marker [$];
  int pending_record [$];
  bit pending_optional [$];
  bit wait_gap = 1'b1;

  // Figures
  int max_latency = -1;
  int credits = 0;
  longint rx_words = 0;
  longint rx_cycles = 0;
  int frames_seen = 0;
  int last_frame_words = 0;

  function automatic void restart();
    in_run = 1'b0;
    run_words = 0;
    pending_marker.delete();
    pending_record.delete();
    pending_optional.delete();
    wait_gap = 1'b1;
  endfunction

  function automatic void end_of_run();
    int record;
    int good;
    if (rx_frame_records.size() == 0) begin
      bench_error("frame on pcs_rx that no sender announced");
      return;
    end
    record = rx_frame_records.pop_front();
    good = rx_frame_good.pop_front();
    frames_seen++;
    last_frame_words = run_words;
    rx_cycles += run_words;
    if (good == FRAME_GOOD) begin
      // The marker was the run's last word, in the previous cycle
      pending_marker.push_back(cycle - 1);
      pending_record.push_back(record);
      pending_optional.push_back(1'b0);
      landed_records.push_back(record);
      rx_words += run_words;
    end else if (good == FRAME_MAY_LAND) begin
      pending_marker.push_back(cycle - 1);
      pending_record.push_back(record);
      pending_optional.push_back(1'b1);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (core_in_reset || link_draining) begin
      restart();
    end else begin
      if (in_run && rx_valid !== 1'b1) begin
        in_run = 1'b0;
        end_of_run();
      end

      if (credit_out === 1'b1) begin
        if (pending_marker.size() == 0) begin
          bench_error("ctl_credit_out pulse with no landed frame");
        end else begin
          int latency;
          int record;
          latency = cycle - pending_marker.pop_front();
          record = pending_record.pop_front();
          if (pending_optional.pop_front()) begin
            landed_records.push_back(record);
            bench_note($sformatf("frame of record %0d landed", record));
          end
          credits++;
          if (latency > max_latency)
            max_latency = latency;
          if (latency != CREDIT_CYCLES)
            bench_error($sformatf("credit of record %0d came %0d cycles after its marker, specified %0d",
                                  record, latency, CREDIT_CYCLES));
        end
      end else if (credit_out !== 1'b0) begin
        bench_error("ctl_credit_out unknown");
      end

      if (pending_marker.size() > 0 && cycle - pending_marker[0] > CREDIT_LIMIT) begin
        if (pending_optional[0])
          bench_note($sformatf("frame of record %0d did not land", pending_record[0]));
        else
          bench_error($sformatf("no credit for record %0d within %0d cycles of its marker", pending_record[0], CREDIT_LIMIT));
        void'(pending_marker.pop_front());
        void'(pending_record.pop_front());
        void'(pending_optional.pop_front());
      end

      if (rx_valid !== 1'b1)
        wait_gap = 1'b0;
      if (rx_valid === 1'b1 && !wait_gap) begin
        if (!in_run) begin
          in_run = 1'b1;
          run_words = 0;
        end
        run_words++;
      end
    end
  end

endmodule
