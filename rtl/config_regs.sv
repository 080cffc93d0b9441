// Configuration registers and initialization

module config_regs #(
  parameter int  WORDS = 1024,
  localparam int ROWS = WORDS / 8,
  localparam int ROW_WIDTH = $clog2(ROWS),
  localparam int ENTRIES = WORDS / 4,
  localparam int TABLE_ADDRESS_WIDTH = $clog2(ENTRIES),
  localparam bit INDEX_CHECK = WORDS < 1024,
  localparam int CAUSE_WIDTH = INDEX_CHECK ? 8 : 7
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Four-phase handshake with the APB bridge
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [12:2] bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        core_acknowledge,
  output logic [31:0] core_read_data,
  output logic        core_error,
  output logic        core_ready,

  // Initialization and link state
  output logic        init_busy,
  output logic [ROW_WIDTH-1:0] init_row,
  output logic        link_stop,

  // Configuration
  output logic        cfg_tx_enable,
  output logic [8:0]  cfg_tx_slots,
  output logic        cfg_rx_enable,
  output logic [8:0]  cfg_rx_slots,

  // Slot table access
  output logic        tx_table_enable,
  output logic        tx_table_write,
  output logic [TABLE_ADDRESS_WIDTH-1:0] tx_table_address,
  output logic [63:0] tx_table_write_data,
  input  logic [63:0] tx_table_read_data,
  output logic        rx_table_enable,
  output logic        rx_table_write,
  output logic [TABLE_ADDRESS_WIDTH-1:0] rx_table_address,
  output logic [63:0] rx_table_write_data,
  input  logic [63:0] rx_table_read_data,

  // Status
  input  logic        tx_idle,
  input  logic        rx_idle,
  input  logic        map_busy,
  input  logic        credit_pending,
  input  logic        stall,

  // Events
  input  logic        marker_sent,
  input  logic        frame_committed,
  input  logic        frame_error,
  input  logic [CAUSE_WIDTH-1:0] frame_error_cause,
  input  logic        credit_error,
`ifdef CROCODILE_DMX_WD
  output logic        watchdog_fire,
`endif
  input  logic        fab_last_error
);

  // Revision m1 keeps the error count across INIT and reads revision 0x02
  // Revision wd adds the credit watchdog to m1 and reads revision 0x03
  // Revision p512 is wd for 512 words and reads revision 0x04; its design sets wd's define as well
`ifdef CROCODILE_DMX_P512
  localparam logic [7:0] REVISION = 8'h04;
  localparam logic       ERROR_COUNT_KEPT = 1'b1;
`elsif CROCODILE_DMX_WD
  localparam logic [7:0] REVISION = 8'h03;
  localparam logic       ERROR_COUNT_KEPT = 1'b1;
`elsif CROCODILE_DMX_M1
  localparam logic [7:0] REVISION = 8'h02;
  localparam logic       ERROR_COUNT_KEPT = 1'b1;
`else
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic       ERROR_COUNT_KEPT = 1'b0;
`endif

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    TABLE_ACCESS,
    TABLE_READ,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t access_state;

  logic        request_sync;
  logic        access_start;
  logic        capture_clk;
  logic        access_write;
  logic [12:2] access_address;
  logic [31:0] access_data;

  logic        register_space;
  logic        tx_table_space;
  logic        rx_table_space;
  logic [8:0]  register_index;
  logic        table_high;
  logic        register_hit;
  logic        table_unlisted;
  logic [31:0] register_value;
  logic        slots_refused;
  logic        access_refused;
  logic        decode_active;
  logic        register_write;
  logic        ctrl_write;
  logic        init_command;
  logic        enable_write;
  logic        tx_slots_write;
  logic        rx_slots_write;
  logic        table_stage;
  logic        table_access;
  logic        response;
  logic        init_launch;
  logic        init_pending;
  logic [8:0]  slots_value;

  logic        tx_stage_write;
  logic        rx_stage_write;
  logic        tx_stage_clk;
  logic        rx_stage_clk;
  logic [31:0] tx_stage_low;
  logic [31:0] rx_stage_low;
  logic [31:0] table_word;
  logic        response_clk;

  logic        control_enable;
  logic        control_clk;

  logic        statistics_enable;
  logic        statistics_clk;
  logic [8:0]  error_cause;
  logic        link_error;
  logic [15:0] error_count;
  logic [31:0] tx_frames;
  logic [31:0] rx_frames;
  logic [7:0]  revision;
  logic        index_cause;
`ifdef CROCODILE_DMX_WD
  logic        credit_timeout_write;
  logic [15:0] credit_timeout;
  logic [15:0] credit_wait;
  logic        credit_expired;
  logic        credit_timeout_cause;
`endif
  logic        frame_error_counted;

  // Synchronize the request
  // The synchronizer is not reset, so that a request still high from before
  // a core reset is seen as high and is not taken as a new access.
  sync_2ff u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (bridge_request),
    .data_out (request_sync)
  );

  // Capture the access fields
  assign access_start = (access_state == IDLE) && request_sync;

  clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write   <= bridge_write;
    access_address <= bridge_address;
    access_data    <= bridge_write_data;
  end

  // Take the revision byte from tie cells
  revision_ties #(
    .VALUE (REVISION)
  ) u_revision_ties (
    .revision (revision)
  );

  // Decode the address
  assign register_space = access_address[12:11] == 2'b00;
  assign tx_table_space = access_address[12:11] == 2'b01;
  assign rx_table_space = access_address[12:11] == 2'b10;
  assign register_index = access_address[10:2];
  assign table_high     = access_address[2];

  // Select the register read value
  always_comb begin
    register_hit   = 1'b1;
    register_value = '0;
    case (register_index)
      9'd0: register_value = {24'h444D58, revision};
      9'd1: register_value = {30'd0, cfg_rx_enable, cfg_tx_enable};
      9'd2: register_value = {25'd0, stall, credit_pending, map_busy, link_error, init_busy, rx_idle, tx_idle};
      9'd3: register_value = {23'd0, cfg_tx_slots};
      9'd4: register_value = {23'd0, cfg_rx_slots};
`ifdef CROCODILE_DMX_WD
      9'd5: register_value = {21'd0, index_cause, credit_timeout_cause, error_cause};
`else
      9'd5: register_value = {21'd0, index_cause, 1'b0, error_cause};
`endif
      9'd6: register_value = {16'd0, error_count};
      9'd7: register_value = tx_frames;
      9'd8: register_value = rx_frames;
`ifdef CROCODILE_DMX_WD
      9'd9: register_value = {16'd0, credit_timeout};
`endif
      default: register_hit = 1'b0;
    endcase
  end

  // Refuse unmapped accesses and busy sides
  assign slots_refused = (register_index == 9'd3 && !tx_idle) || (register_index == 9'd4 && !rx_idle);
  assign table_unlisted = (tx_table_space || rx_table_space) && {1'b0, access_address[10:3]} >= 9'(ENTRIES);

  assign access_refused = init_busy
                       || (register_space && (!register_hit || slots_refused))
                       || (tx_table_space && !tx_idle)
                       || (rx_table_space && !rx_idle)
                       || table_unlisted
                       || (access_address[12:11] == 2'b11);

  // Classify the accepted access
  assign decode_active  = access_state == DECODE;
  assign register_write = decode_active && !access_refused && register_space && access_write;
  assign ctrl_write     = register_write && register_index == 9'd1;
  assign init_command   = ctrl_write && access_data[8];
  assign enable_write   = ctrl_write && !access_data[8];
  assign tx_slots_write = register_write && register_index == 9'd3;
  assign rx_slots_write = register_write && register_index == 9'd4;
  assign table_stage    = access_write && !table_high;
  assign tx_stage_write = decode_active && !access_refused && tx_table_space && table_stage;
  assign rx_stage_write = decode_active && !access_refused && rx_table_space && table_stage;
  assign table_access   = decode_active && !access_refused && (tx_table_space || rx_table_space) && !table_stage;
  assign response       = (decode_active && !table_access) || access_state == TABLE_READ;
  assign init_launch    = access_state == ACKNOWLEDGE && !request_sync && init_pending;

  // Step the access state
  always_ff @(posedge clk) begin
    if (reset) begin
      access_state     <= WAIT_LOW;
      core_acknowledge <= 1'b0;
      tx_table_enable  <= 1'b0;
      rx_table_enable  <= 1'b0;
    end else begin
      tx_table_enable <= table_access && tx_table_space;
      rx_table_enable <= table_access && rx_table_space;

      if (response)
        core_acknowledge <= 1'b1;
      else if (access_state == ACKNOWLEDGE && !request_sync)
        core_acknowledge <= 1'b0;

      case (access_state)
        WAIT_LOW:
          if (!request_sync)
            access_state <= IDLE;
        IDLE:
          if (request_sync)
            access_state <= DECODE;
        DECODE:
          if (table_access)
            access_state <= TABLE_ACCESS;
          else
            access_state <= ACKNOWLEDGE;
        TABLE_ACCESS:
          access_state <= TABLE_READ;
        TABLE_READ:
          access_state <= ACKNOWLEDGE;
        ACKNOWLEDGE:
          if (!request_sync)
            access_state <= IDLE;
        default:
          access_state <= WAIT_LOW;
      endcase
    end
  end

  // Drive the slot tables from the captured access
  assign tx_table_write      = access_write;
  assign tx_table_address    = access_address[TABLE_ADDRESS_WIDTH+2:3];
  assign tx_table_write_data = {access_data, tx_stage_low};
  assign rx_table_write      = access_write;
  assign rx_table_address    = access_address[TABLE_ADDRESS_WIDTH+2:3];
  assign rx_table_write_data = {access_data, rx_stage_low};

  // Stage the low words
  clock_gate u_tx_stage_clock_gate (
    .clk         (clk),
    .enable      (tx_stage_write),
    .test_enable (scan_en),
    .gated_clk   (tx_stage_clk)
  );

  always_ff @(posedge tx_stage_clk) begin
    tx_stage_low <= access_data;
  end

  clock_gate u_rx_stage_clock_gate (
    .clk         (clk),
    .enable      (rx_stage_write),
    .test_enable (scan_en),
    .gated_clk   (rx_stage_clk)
  );

  always_ff @(posedge rx_stage_clk) begin
    rx_stage_low <= access_data;
  end

  // Register the response
  always_comb begin
    case ({tx_table_space, table_high})
      2'b11:   table_word = tx_table_read_data[63:32];
      2'b10:   table_word = tx_table_read_data[31:0];
      2'b01:   table_word = rx_table_read_data[63:32];
      default: table_word = rx_table_read_data[31:0];
    endcase
  end

  clock_gate u_response_clock_gate (
    .clk         (clk),
    .enable      (response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (decode_active) begin
      core_error     <= access_refused;
      core_read_data <= (access_refused || access_write) ? '0 : register_value;
    end else begin
      core_error     <= 1'b0;
      core_read_data <= access_write ? '0 : table_word;
    end
  end

  // Sequence the initialization
  // An INIT write only arms the pass. It starts once the request has fallen,
  // so that the write itself completes without PSLVERR.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy    <= 1'b1;
      init_row     <= '0;
      init_pending <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      core_ready <= !init_busy;

      if (init_command)
        init_pending <= 1'b1;

      if (init_launch) begin
        init_busy    <= 1'b1;
        init_row     <= '0;
        init_pending <= 1'b0;
      end else if (init_busy) begin
        init_row <= init_row + ROW_WIDTH'(1);
        if (init_row == ROW_WIDTH'(ROWS - 1))
          init_busy <= 1'b0;
      end
    end
  end

  // Write the control registers
`ifdef CROCODILE_DMX_WD
  assign credit_timeout_write = register_write && register_index == 9'd9;
  assign control_enable = reset || init_busy || enable_write || tx_slots_write || rx_slots_write || credit_timeout_write;
`else
  assign control_enable = reset || init_busy || enable_write || tx_slots_write || rx_slots_write;
`endif

  clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Store a slot count above the table size as the table size
  assign slots_value = (|access_data[31:TABLE_ADDRESS_WIDTH+1]
                        || (access_data[TABLE_ADDRESS_WIDTH] && |access_data[TABLE_ADDRESS_WIDTH-1:0]))
                     ? 9'(ENTRIES) : access_data[8:0];

  always_ff @(posedge control_clk) begin
    if (reset) begin
      cfg_tx_slots <= '0;
      cfg_rx_slots <= '0;
    end else begin
      if (tx_slots_write)
        cfg_tx_slots <= slots_value;
      if (rx_slots_write)
        cfg_rx_slots <= slots_value;
    end
  end

`ifdef CROCODILE_DMX_WD
  // INIT keeps the watchdog limit, as it keeps the slot counts
  always_ff @(posedge control_clk) begin
    if (reset)
      credit_timeout <= '0;
    else if (credit_timeout_write)
      credit_timeout <= access_data[15:0];
  end

  // Count the cycles that a frame of this end waits for its credit
  // The count restarts on a write of the limit and holds at zero while the
  // watchdog is off or the link has stopped, so it fires at most once a stop.
  always_ff @(posedge clk) begin
    if (reset || init_busy || !credit_pending || link_error || credit_timeout_write || credit_timeout == 16'd0)
      credit_wait <= '0;
    else
      credit_wait <= credit_wait + 16'd1;
  end

  assign credit_expired = credit_pending && !link_error && credit_timeout != 16'd0 && credit_wait == credit_timeout;
`endif

  always_ff @(posedge control_clk) begin
    if (reset || init_busy) begin
      cfg_tx_enable <= 1'b0;
      cfg_rx_enable <= 1'b0;
    end else if (enable_write) begin
      cfg_tx_enable <= access_data[0];
      cfg_rx_enable <= access_data[1];
    end
  end

  // Record errors and count frames
`ifdef CROCODILE_DMX_WD
  // Drop a framing error found after the watchdog has stopped the link. The parser hears of that stop two
  // cycles late, and the error would otherwise count a second time.
  assign frame_error_counted = frame_error && !credit_timeout_cause;

  assign statistics_enable = reset || init_busy || frame_error_counted || credit_error || fab_last_error
                          || marker_sent || frame_committed || credit_expired;
`else
  assign frame_error_counted = frame_error;

  assign statistics_enable = reset || init_busy || frame_error || credit_error || fab_last_error
                          || marker_sent || frame_committed;
`endif

  clock_gate u_statistics_clock_gate (
    .clk         (clk),
    .enable      (statistics_enable),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  always_ff @(posedge statistics_clk) begin
    if (reset || init_busy) begin
      error_cause <= '0;
      link_error  <= 1'b0;
      tx_frames   <= '0;
      rx_frames   <= '0;
    end else begin
      if (frame_error_counted)
        error_cause[6:0] <= error_cause[6:0] | frame_error_cause[6:0];
      if (credit_error)
        error_cause[7] <= 1'b1;
      if (fab_last_error)
        error_cause[8] <= 1'b1;
`ifdef CROCODILE_DMX_WD
      if (frame_error_counted || credit_error || credit_expired)
        link_error <= 1'b1;
`else
      if (frame_error || credit_error)
        link_error <= 1'b1;
`endif
      if (marker_sent)
        tx_frames <= tx_frames + 32'd1;
      if (frame_committed)
        rx_frames <= rx_frames + 32'd1;
    end
  end

  // Count framing errors, saturating
  always_ff @(posedge statistics_clk) begin
    if (reset || (init_busy && !ERROR_COUNT_KEPT))
      error_count <= '0;
`ifdef CROCODILE_DMX_WD
    else if ((frame_error_counted || credit_expired) && error_count != 16'hFFFF)
`else
    else if (frame_error && error_count != 16'hFFFF)
`endif
      error_count <= error_count + 16'd1;
  end

`ifdef CROCODILE_DMX_WD
  always_ff @(posedge statistics_clk) begin
    if (reset || init_busy)
      credit_timeout_cause <= 1'b0;
    else if (credit_expired)
      credit_timeout_cause <= 1'b1;
  end
`endif

  // Record the INDEX cause, which only a port of fewer than 1,024 words can see
  if (INDEX_CHECK) begin : g_index_cause
    always_ff @(posedge statistics_clk) begin
      if (reset || init_busy)
        index_cause <= 1'b0;
      else if (frame_error_counted && frame_error_cause[CAUSE_WIDTH-1])
        index_cause <= 1'b1;
    end
  end else begin : g_no_index_cause
    assign index_cause = 1'b0;
  end

  assign link_stop = link_error;

`ifdef CROCODILE_DMX_WD
  // Tell the stall of the firing at once. The link stops a cycle later, and a credit taken in between would
  // otherwise lower the stall for one cycle.
  assign watchdog_fire = credit_expired;
`endif

  // Check that the slot counts stay within the tables
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (cfg_tx_slots <= 9'(ENTRIES));
      assert (cfg_rx_slots <= 9'(ENTRIES));
    end
  end

endmodule
