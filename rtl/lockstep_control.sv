// Credits and stall

module lockstep_control (
  input  logic clk,
  input  logic reset,
  input  logic init_busy,
  input  logic link_stop,
`ifdef CROCODILE_DMX_WD
  input  logic watchdog_fire,
`endif

  // Stall and credit pins
  input  logic ctl_credit_in,
  output logic ctl_credit_out,
  output logic ctl_stall,

  // Transmit side
  input  logic fab_in_valid,
  input  logic fab_in_ready,
  input  logic tx_running,
  input  logic beat_first_taken,
  input  logic beat_last_taken,
  input  logic marker_sent,
  output logic credit_ok,

  // Receive side
  input  logic rx_running,
  input  logic frame_landed,
  input  logic frame_committed,
  input  logic stream_done,
  output logic stream_permit,

  // Status and errors
  output logic credit_pending,
  output logic credit_error
);

  logic       credit_in;
  logic       marker_last;
  logic       marker_seen;
  logic       credit_outstanding;
  logic       credit_taken;
  logic       credit_outstanding_next;
  logic       cycle_open;
  logic       cycle_open_next;
  logic [1:0] stream_owed;
  logic [1:0] stream_owed_next;
  logic [1:0] permit_count;
  logic       stall_next;

  // Register the credit pin
  always_ff @(posedge clk) begin
    if (reset)
      credit_in <= 1'b0;
    else
      credit_in <= ctl_credit_in;
  end

  // Track the credit of the last frame sent
  // A marker counts one cycle late, so that the credit sampled in the cycle the
  // marker leaves is judged against the state before that marker.
  assign credit_taken = credit_in && marker_seen;

  always_comb begin
    credit_outstanding_next = credit_outstanding;
    if (marker_last)
      credit_outstanding_next = 1'b1;
    else if (credit_taken)
      credit_outstanding_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      marker_last        <= 1'b0;
      marker_seen        <= 1'b0;
      credit_outstanding <= 1'b0;
      credit_error       <= 1'b0;
    end else begin
      marker_last        <= marker_sent;
      marker_seen        <= marker_seen || marker_last;
      credit_outstanding <= credit_outstanding_next;
      credit_error       <= credit_taken && !credit_outstanding;
    end
  end

  assign credit_pending = credit_outstanding || marker_last;
  assign credit_ok      = !credit_pending;

  // Return a credit for each landed frame
  always_ff @(posedge clk) begin
    if (reset)
      ctl_credit_out <= 1'b0;
    else
      ctl_credit_out <= frame_landed && !init_busy;
  end

  // Count cycles that may be streamed out
  always_ff @(posedge clk) begin
    if (reset || init_busy)
      permit_count <= '0;
    else
      permit_count <= permit_count + {1'b0, beat_last_taken} - {1'b0, frame_committed};
  end

  assign stream_permit = permit_count != 2'd0;

  // Hold the stall through each emulation cycle
  assign cycle_open_next  = beat_first_taken || (cycle_open && !marker_sent);
  assign stream_owed_next = stream_owed + {1'b0, beat_first_taken} - {1'b0, stream_done};

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      cycle_open  <= 1'b0;
      stream_owed <= '0;
    end else begin
      cycle_open  <= cycle_open_next;
      stream_owed <= stream_owed_next;
    end
  end

  // A beat taken at the pins raises the stall at once, because beat_first_taken
  // arrives one cycle after the take.
`ifdef CROCODILE_DMX_WD
  // The watchdog's firing holds the stall until the link stop that it causes
  // arrives, so that a credit in the firing cycle cannot lower it.
  assign stall_next = init_busy || !tx_running || !rx_running || link_stop || watchdog_fire
                   || cycle_open_next || credit_outstanding_next || marker_sent
                   || stream_owed_next != 2'd0 || (fab_in_valid && fab_in_ready);
`else
  assign stall_next = init_busy || !tx_running || !rx_running || link_stop
                   || cycle_open_next || credit_outstanding_next || marker_sent
                   || stream_owed_next != 2'd0 || (fab_in_valid && fab_in_ready);
`endif

  always_ff @(posedge clk) begin
    if (reset)
      ctl_stall <= 1'b1;
    else
      ctl_stall <= stall_next;
  end

  // Check the counters
  always_ff @(posedge clk) begin
    if (!reset && !init_busy) begin
      assert (!(permit_count == 2'd3 && beat_last_taken && !frame_committed));
      assert (!(permit_count == 2'd0 && frame_committed && !beat_last_taken));
      assert (!(stream_owed == 2'd3 && beat_first_taken && !stream_done));
      assert (!(stream_owed == 2'd0 && stream_done && !beat_first_taken));
    end
  end

endmodule
