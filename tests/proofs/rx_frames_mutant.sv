// RX_FRAMES bit 31 stuck at 0

module rx_frames_mutant (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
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

  localparam int OUTPUT_BITS = 1 + 32 + 1 + 1 + 1 + 7 + 1 + 1 + 9 + 1 + 9 + 2 * (1 + 1 + 8 + 64);

  logic [OUTPUT_BITS-1:0] original_out;
  logic [OUTPUT_BITS-1:0] mutant_out;
  logic                   original_init_busy;

  // The register as written and with the stuck bit, on the same inputs
  config_regs u_original (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .core_acknowledge    (original_out[0]),
    .core_read_data      (original_out[32:1]),
    .core_error          (original_out[33]),
    .core_ready          (original_out[34]),
    .init_busy           (original_out[35]),
    .init_row            (original_out[42:36]),
    .link_stop           (original_out[43]),
    .cfg_tx_enable       (original_out[44]),
    .cfg_tx_slots        (original_out[53:45]),
    .cfg_rx_enable       (original_out[54]),
    .cfg_rx_slots        (original_out[63:55]),
    .tx_table_enable     (original_out[64]),
    .tx_table_write      (original_out[65]),
    .tx_table_address    (original_out[73:66]),
    .tx_table_write_data (original_out[137:74]),
    .tx_table_read_data  (tx_table_read_data),
    .rx_table_enable     (original_out[138]),
    .rx_table_write      (original_out[139]),
    .rx_table_address    (original_out[147:140]),
    .rx_table_write_data (original_out[211:148]),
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

  config_regs_mutant u_mutant (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .core_acknowledge    (mutant_out[0]),
    .core_read_data      (mutant_out[32:1]),
    .core_error          (mutant_out[33]),
    .core_ready          (mutant_out[34]),
    .init_busy           (mutant_out[35]),
    .init_row            (mutant_out[42:36]),
    .link_stop           (mutant_out[43]),
    .cfg_tx_enable       (mutant_out[44]),
    .cfg_tx_slots        (mutant_out[53:45]),
    .cfg_rx_enable       (mutant_out[54]),
    .cfg_rx_slots        (mutant_out[63:55]),
    .tx_table_enable     (mutant_out[64]),
    .tx_table_write      (mutant_out[65]),
    .tx_table_address    (mutant_out[73:66]),
    .tx_table_write_data (mutant_out[137:74]),
    .tx_table_read_data  (tx_table_read_data),
    .rx_table_enable     (mutant_out[138]),
    .rx_table_write      (mutant_out[139]),
    .rx_table_address    (mutant_out[147:140]),
    .rx_table_write_data (mutant_out[211:148]),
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

  assign original_init_busy = original_out[35];

  // Count the commits since the last reset or initialization, and remember once 2^31 is reached. Both copies
  // start from all zeros, because the proof script sets every undefined start value to zero.
  logic [31:0] committed;
  logic        reached = 1'b0;
  logic        below;

  always_ff @(posedge clk) begin
    if (reset || original_init_busy)
      committed <= '0;
    else if (frame_committed && !committed[31])
      committed <= committed + 32'd1;
  end

  always_ff @(posedge clk)
    if (committed[31])
      reached <= 1'b1;

  assign below = !reached && !committed[31];

  // Every output agrees as long as fewer than 2^31 frames have been committed since an initialization
  always_comb begin
    if (below)
      assert (original_out == mutant_out);
  end

  // Hold the two copies in step, for the induction
  always_comb begin
    if (below) begin
      assert (u_original.rx_frames == committed);
      assert (u_mutant.rx_frames_q == committed);
      assert (u_original.u_request_sync.stage_1 == u_mutant.u_request_sync.stage_1);
      assert (u_original.u_request_sync.stage_2 == u_mutant.u_request_sync.stage_2);
      assert (u_original.access_state == u_mutant.access_state);
      assert (u_original.access_write == u_mutant.access_write);
      assert (u_original.access_address == u_mutant.access_address);
      assert (u_original.access_data == u_mutant.access_data);
      assert (u_original.tx_stage_low == u_mutant.tx_stage_low);
      assert (u_original.rx_stage_low == u_mutant.rx_stage_low);
      assert (u_original.init_pending == u_mutant.init_pending);
      assert (u_original.error_cause == u_mutant.error_cause);
      assert (u_original.link_error == u_mutant.link_error);
      assert (u_original.error_count == u_mutant.error_count);
      assert (u_original.tx_frames == u_mutant.tx_frames);
      assert (u_original.u_capture_clock_gate.open_q == u_mutant.u_capture_clock_gate.open_q);
      assert (u_original.u_tx_stage_clock_gate.open_q == u_mutant.u_tx_stage_clock_gate.open_q);
      assert (u_original.u_rx_stage_clock_gate.open_q == u_mutant.u_rx_stage_clock_gate.open_q);
      assert (u_original.u_response_clock_gate.open_q == u_mutant.u_response_clock_gate.open_q);
      assert (u_original.u_control_clock_gate.open_q == u_mutant.u_control_clock_gate.open_q);
      assert (u_original.u_statistics_clock_gate.open_q == u_mutant.u_statistics_clock_gate.open_q);
    end
  end

endmodule
