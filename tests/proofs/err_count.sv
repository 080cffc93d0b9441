// ERR_COUNT against its reference

module err_count #(
  parameter bit INVARIANTS = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [12:2] bridge_address,
  input  logic [31:0] bridge_write_data,
  input  logic [63:0] tx_table_read_data,
  input  logic [63:0] rx_table_read_data,
  input  logic        tx_idle,
  input  logic        rx_idle,
  input  logic        map_busy,
  input  logic        credit_pending,
  input  logic        stall,
  input  logic        marker_sent,
  input  logic        frame_committed,
  input  logic        frame_error,
  input  logic [6:0]  frame_error_cause,
  input  logic        credit_error,
  input  logic        fab_last_error
);

`ifdef CROCODILE_DMX_M1
  localparam bit INIT_CLEARS = 1'b0;
`else
  localparam bit INIT_CLEARS = 1'b1;
`endif

  localparam logic [2:0] IDLE         = 3'd1;
  localparam logic [2:0] DECODE       = 3'd2;
  localparam logic [2:0] TABLE_ACCESS = 3'd3;
  localparam logic [2:0] TABLE_READ   = 3'd4;
  localparam logic [2:0] ACKNOWLEDGE  = 3'd5;

  localparam logic [12:2] ERR_COUNT_ADDRESS = 11'h006;

  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        init_busy;

  // Registers as written, in functional mode
  config_regs u_config (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .core_acknowledge    (core_acknowledge),
    .core_read_data      (core_read_data),
    .core_error          (core_error),
    .core_ready          (),
    .init_busy           (init_busy),
    .init_row            (),
    .link_stop           (),
    .cfg_tx_enable       (),
    .cfg_tx_slots        (),
    .cfg_rx_enable       (),
    .cfg_rx_slots        (),
    .tx_table_enable     (),
    .tx_table_write      (),
    .tx_table_address    (),
    .tx_table_write_data (),
    .tx_table_read_data  (tx_table_read_data),
    .rx_table_enable     (),
    .rx_table_write      (),
    .rx_table_address    (),
    .rx_table_write_data (),
    .rx_table_read_data  (rx_table_read_data),
    .tx_idle             (tx_idle),
    .rx_idle             (rx_idle),
    .map_busy            (map_busy),
    .credit_pending      (credit_pending),
    .stall               (stall),
    .marker_sent         (marker_sent),
    .frame_committed     (frame_committed),
    .frame_error         (frame_error),
    .frame_error_cause   (frame_error_cause),
    .credit_error        (credit_error),
    .fab_last_error      (fab_last_error)
  );

  // Reference count
  // It starts from any value, taken from the register, so that the proof covers every count and the
  // saturation is reached in a few cycles. The proof script leaves both start values free.
  logic [15:0] count;

`ifdef CROCODILE_DMX_WD
  // Reference watchdog of revision wd
  // The wait counts the cycles of a pending credit while the link runs and the limit is not zero, and restarts on
  // a write of the limit. The limit and its write strobe are taken from config_regs, whose register the bench
  // reads back. A firing and a framing error in one cycle count once. From the cycle after a firing until a reset
  // or initialization no framing error counts, since the watchdog has stopped the link.
  logic [15:0] credit_wait;
  logic        stopped;
  logic        watchdog_stopped;
  logic        fired;

  assign fired = credit_pending && !stopped && u_config.credit_timeout != 16'd0
              && credit_wait == u_config.credit_timeout;

  always_ff @(posedge clk) begin
    if (reset || init_busy || !credit_pending || stopped || u_config.credit_timeout_write
        || u_config.credit_timeout == 16'd0)
      credit_wait <= '0;
    else
      credit_wait <= credit_wait + 16'd1;

    if (reset || init_busy)
      stopped <= 1'b0;
    else if (frame_error || credit_error || fired)
      stopped <= 1'b1;

    if (reset || init_busy)
      watchdog_stopped <= 1'b0;
    else if (fired)
      watchdog_stopped <= 1'b1;
  end
`endif

  always_ff @(posedge clk) begin
    if (reset || (init_busy && INIT_CLEARS))
      count <= '0;
`ifdef CROCODILE_DMX_WD
    else if (((frame_error && !watchdog_stopped) || fired) && count != 16'hFFFF)
`else
    else if (frame_error && count != 16'hFFFF)
`endif
      count <= count + 16'd1;
  end

  // Sample the handshake and the count at each clock edge
  logic [43:0] fields;
  logic [43:0] fields_q;
  logic        request_q;
  logic        request_qq;
  logic [3:0]  low_count;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        error_q;
  logic [15:0] count_q;
  logic        first = 1'b1;

  assign fields = {bridge_write, bridge_address, bridge_write_data};

  always_ff @(posedge clk) begin
    first         <= 1'b0;
    fields_q      <= fields;
    request_q     <= bridge_request;
    request_qq    <= request_q;
    low_count     <= bridge_request ? 4'd0 : (low_count == 4'd8 ? 4'd8 : low_count + 4'd1);
    acknowledge_q <= core_acknowledge;
    read_data_q   <= core_read_data;
    error_q       <= core_error;
    count_q       <= count;
  end

  // Start the reference from the register's count
  always_comb begin
    if (first)
      assume (count == u_config.error_count);
`ifdef CROCODILE_DMX_WD
    if (first)
      assume (credit_wait == u_config.credit_wait);
`endif
  end

  // Bridge behaviour
  // The bridge loads the access fields together with a rising request, and drives the request from a flop on
  // the 10 ns APB clock, so a low request lasts more than ten core cycles. Eight are assumed.
  always_comb begin
    if (!(bridge_request && !request_q))
      assume (fields == fields_q);
    if (bridge_request && !request_q)
      assume (low_count == 4'd8);
  end

  // Reads of ERR_COUNT
  logic        read_q;
  logic [12:2] address_q;
  logic        acknowledge_rose;
  logic        count_read;

  assign read_q = !fields_q[43];
  assign address_q = fields_q[42:32];
  assign acknowledge_rose = core_acknowledge && !acknowledge_q;
  assign count_read = acknowledge_rose && !core_error && read_q && address_q == ERR_COUNT_ADDRESS;

  always_comb begin
    if (count_read)
      assert (core_read_data == {16'd0, count_q});
    if (core_acknowledge && acknowledge_q)
      assert (core_read_data == read_data_q && core_error == error_q);
  end

  // Cases that the checks above reach, for the cover tasks
  logic saturated = 1'b0;
  logic carried = 1'b0;

`ifdef CROCODILE_DMX_WD
  logic watchdog_saturated = 1'b0;
  logic both_counted = 1'b0;
  logic dropped_after_firing = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      watchdog_saturated <= 1'b0;
    else if (fired && !frame_error && count == 16'hFFFF)
      watchdog_saturated <= 1'b1;

    if (reset || init_busy)
      both_counted <= 1'b0;
    else if (fired && frame_error && count < 16'hFFFE)
      both_counted <= 1'b1;

    if (reset || init_busy)
      dropped_after_firing <= 1'b0;
    else if (frame_error && watchdog_stopped && count != 16'hFFFF)
      dropped_after_firing <= 1'b1;
  end
`endif

  always_ff @(posedge clk) begin
    if (reset)
      saturated <= 1'b0;
    else if (frame_error && count == 16'hFFFF)
      saturated <= 1'b1;

    if (reset)
      carried <= 1'b0;
    else if (init_busy && count > 16'd15)
      carried <= 1'b1;
  end

  always_comb begin
    cover (count_read && saturated && core_read_data == 32'h0000FFFF);
`ifdef CROCODILE_DMX_M1
    cover (count_read && carried && core_read_data > 32'd15);
`endif
`ifdef CROCODILE_DMX_WD
    cover (count_read && watchdog_saturated && core_read_data == 32'h0000FFFF);
    cover (count_read && both_counted);
    cover (count_read && dropped_after_firing);
`endif
  end

  // Invariants for the induction
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      assert (u_config.error_count == count);
`ifdef CROCODILE_DMX_WD
      assert (u_config.credit_wait == credit_wait);
      assert (u_config.link_error == stopped);
      assert (u_config.credit_timeout_cause == watchdog_stopped);
      if (watchdog_stopped)
        assert (stopped);
`endif
      assert (u_config.u_request_sync.stage_1 == request_q);
      assert (u_config.u_request_sync.stage_2 == request_qq);
      if (request_q)
        assert (low_count == 4'd0);
      if (request_qq)
        assert (low_count <= 4'd1);
      assert (core_acknowledge == (u_config.access_state == ACKNOWLEDGE));
      if (u_config.access_state == DECODE)
        assert (low_count <= 4'd2);
      if (u_config.access_state == TABLE_ACCESS)
        assert (low_count <= 4'd3);
      if (u_config.access_state == TABLE_READ)
        assert (low_count <= 4'd4);
      if (u_config.access_state inside {DECODE, TABLE_ACCESS, TABLE_READ})
        assert ({u_config.access_write, u_config.access_address, u_config.access_data} == fields_q);
      if (u_config.access_state inside {TABLE_ACCESS, TABLE_READ})
        assert (u_config.access_address[12:11] inside {2'b01, 2'b10});
    end
  end

endmodule
