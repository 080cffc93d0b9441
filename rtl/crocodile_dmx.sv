// Crocodile-DMX link port

module crocodile_dmx #(
  parameter int RX_WBUF_DEPTH = 10,
`ifdef CROCODILE_DMX_P512
  parameter int WORDS = 512
`else
  parameter int WORDS = 1024
`endif
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // Emulator fabric
  input  logic [255:0] fab_in_data,
  input  logic         fab_in_valid,
  input  logic         fab_in_last,
  output logic         fab_in_ready,
  output logic [255:0] fab_out_data,
  output logic         fab_out_valid,
  output logic         fab_out_last,
  input  logic         fab_out_ready,

  // PCS link
  output logic [255:0] pcs_tx_data,
  output logic         pcs_tx_valid,
  input  logic [255:0] pcs_rx_data,
  input  logic         pcs_rx_valid,

  // Stall and credit
  output logic         ctl_stall,
  output logic         ctl_credit_out,
  input  logic         ctl_credit_in,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [12:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Sizes that follow from the number of signal words
  localparam int ROW_WIDTH = $clog2(WORDS / 8);
  localparam int TABLE_ADDRESS_WIDTH = $clog2(WORDS / 4);
  localparam int COUNT_WIDTH = $clog2(WORDS / 16 + 1);
  localparam int ENTRY_WIDTH = ROW_WIDTH + 32;
  localparam int CAUSE_WIDTH = (WORDS < 1024) ? 8 : 7;

  // Resets
  logic core_reset_n;
  logic core_reset;
  logic apb_reset_n;
  logic apb_reset;

  // APB crossing
  logic        bridge_request;
  logic        bridge_write;
  logic [12:2] bridge_address;
  logic [31:0] bridge_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        core_ready;

  // Configuration and status
  logic        init_busy;
  logic [ROW_WIDTH-1:0] init_row;
  logic        link_stop;
`ifdef CROCODILE_DMX_WD
  logic        watchdog_fire;
`endif
  logic        cfg_tx_enable;
  logic [8:0]  cfg_tx_slots;
  logic        cfg_rx_enable;
  logic [8:0]  cfg_rx_slots;
  logic        credit_ok;
  logic        credit_pending;
  logic        credit_error;
  logic        stream_permit;

  // Slot table access
  logic        tx_table_enable;
  logic        tx_table_write;
  logic [TABLE_ADDRESS_WIDTH-1:0] tx_table_address;
  logic [63:0] tx_table_write_data;
  logic [63:0] tx_table_read_data;
  logic        rx_table_enable;
  logic        rx_table_write;
  logic [TABLE_ADDRESS_WIDTH-1:0] rx_table_address;
  logic [63:0] rx_table_write_data;
  logic [63:0] rx_table_read_data;

  // Transmit group boundary
  logic tx_idle;
  logic map_busy;
  logic tx_running;
  logic beat_first_taken;
  logic beat_last_taken;
  logic marker_sent;
  logic fab_last_error;

  // Receive group boundary
  logic       rx_idle;
  logic       rx_running;
  logic       frame_landed;
  logic       frame_error;
  logic [CAUSE_WIDTH-1:0] frame_error_cause;
  logic       frame_committed;
  logic       stream_done;

  // Transmit group internals
  logic                run_enable;
  logic                map_clear;
  logic                entry_valid;
  logic                entry_map;
  logic [35:0]         entry_data;
  logic                cycle_sampled;
  logic                sampler_quiet;
  logic [255:0]        shadow_data;
  logic [7:0][COUNT_WIDTH-1:0] fifo_count;
  logic [7:0]          fifo_nonempty;
  logic [7:0]          push;
  logic [7:0][ENTRY_WIDTH-1:0] push_data;
  logic [7:0]          pop;
  logic [7:0][ENTRY_WIDTH-1:0] pop_data;
  logic                overflow_active;
  logic                overflow_start;
  logic                overflow_done;
  logic [3:0]          schedule_insert;
  logic                sweep_clear;

  // Receive group internals
  logic         route_valid;
  logic         route_load;
  logic         route_scheduled;
  logic [255:0] route_data;
  logic [35:0]  route_entry;
  logic [3:0]   route_first_valid;
  logic [3:0]   route_second_valid;
  logic [23:0]  route_first_select;
  logic [23:0]  route_second_select;
  logic         route_abort;
  logic         route_landed;
  logic [3:0]   insert0_valid;
  logic [4*ROW_WIDTH-1:0] insert0_row;
  logic [7:0]   insert0_halves;
  logic [255:0] insert0_data;
  logic [3:0]   insert1_valid;
  logic [4*ROW_WIDTH-1:0] insert1_row;
  logic [3:0]   insert1_half;
  logic [127:0] insert1_data;
  logic [3:0]   bank_abort;
  logic [3:0]   bank_landed;
  logic         bank_read_enable;
  logic [ROW_WIDTH-1:0] bank_read_row;
  logic         bank_read_data_enable;
  logic [255:0] bank_read_data;
  logic [3:0]   bank_collision;
  logic [3:0]   bank_drained;

  logic unused_scan_in;

  // Synchronize the resets
  reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .reset_n_async (core_rst_n),
    .test_mode     (test_mode),
    .reset_n_sync  (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk           (apb_pclk),
    .reset_n_async (apb_presetn),
    .test_mode     (test_mode),
    .reset_n_sync  (apb_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign apb_reset  = !apb_reset_n;

  // APB domain
  apb_bridge u_apb_bridge (
    .clk               (apb_pclk),
    .reset             (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .bridge_request    (bridge_request),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .core_error        (core_error),
    .core_ready        (core_ready)
  );

  // Control group
  config_regs #(
    .WORDS (WORDS)
  ) u_config_regs (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .core_acknowledge    (core_acknowledge),
    .core_read_data      (core_read_data),
    .core_error          (core_error),
    .core_ready          (core_ready),
    .init_busy           (init_busy),
    .init_row            (init_row),
    .link_stop           (link_stop),
    .cfg_tx_enable       (cfg_tx_enable),
    .cfg_tx_slots        (cfg_tx_slots),
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_rx_slots        (cfg_rx_slots),
    .tx_table_enable     (tx_table_enable),
    .tx_table_write      (tx_table_write),
    .tx_table_address    (tx_table_address),
    .tx_table_write_data (tx_table_write_data),
    .tx_table_read_data  (tx_table_read_data),
    .rx_table_enable     (rx_table_enable),
    .rx_table_write      (rx_table_write),
    .rx_table_address    (rx_table_address),
    .rx_table_write_data (rx_table_write_data),
    .rx_table_read_data  (rx_table_read_data),
    .tx_idle             (tx_idle),
    .rx_idle             (rx_idle),
    .map_busy            (map_busy),
    .credit_pending      (credit_pending),
    .stall               (ctl_stall),
    .marker_sent         (marker_sent),
    .frame_committed     (frame_committed),
    .frame_error         (frame_error),
    .frame_error_cause   (frame_error_cause),
    .credit_error        (credit_error),
`ifdef CROCODILE_DMX_WD
    .watchdog_fire       (watchdog_fire),
`endif
    .fab_last_error      (fab_last_error)
  );

  lockstep_control u_lockstep_control (
    .clk              (core_clk),
    .reset            (core_reset),
    .init_busy        (init_busy),
    .link_stop        (link_stop),
`ifdef CROCODILE_DMX_WD
    .watchdog_fire    (watchdog_fire),
`endif
    .ctl_credit_in    (ctl_credit_in),
    .ctl_credit_out   (ctl_credit_out),
    .ctl_stall        (ctl_stall),
    .fab_in_valid     (fab_in_valid),
    .fab_in_ready     (fab_in_ready),
    .tx_running       (tx_running),
    .beat_first_taken (beat_first_taken),
    .beat_last_taken  (beat_last_taken),
    .marker_sent      (marker_sent),
    .credit_ok        (credit_ok),
    .rx_running       (rx_running),
    .frame_landed     (frame_landed),
    .frame_committed  (frame_committed),
    .stream_done      (stream_done),
    .stream_permit    (stream_permit),
    .credit_pending   (credit_pending),
    .credit_error     (credit_error)
  );

  // Transmit group
  tx_sampler #(
    .WORDS (WORDS)
  ) u_tx_sampler (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_row         (init_row),
    .link_stop        (link_stop),
    .cfg_tx_enable    (cfg_tx_enable),
    .fab_in_data      (fab_in_data),
    .fab_in_valid     (fab_in_valid),
    .fab_in_last      (fab_in_last),
    .fab_in_ready     (fab_in_ready),
    .beat_first_taken (beat_first_taken),
    .beat_last_taken  (beat_last_taken),
    .fab_last_error   (fab_last_error),
    .run_enable       (run_enable),
    .map_busy         (map_busy),
    .map_clear        (map_clear),
    .entry_valid      (entry_valid),
    .entry_map        (entry_map),
    .entry_data       (entry_data),
    .frame_done       (marker_sent),
    .cycle_sampled    (cycle_sampled),
    .sampler_quiet    (sampler_quiet),
    .shadow_data      (shadow_data),
    .fifo_count       (fifo_count),
    .overflow_active  (overflow_active),
    .push             (push),
    .push_data        (push_data),
    .sweep_clear      (sweep_clear)
  );

  change_fifo #(
    .WORDS (WORDS)
  ) u_change_fifo_0 (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .init_busy (init_busy),
    .push      (push[0]),
    .push_data (push_data[0]),
    .pop       (pop[0]),
    .count     (fifo_count[0]),
    .nonempty  (fifo_nonempty[0]),
    .pop_data  (pop_data[0])
  );

  change_fifo #(
    .WORDS (WORDS)
  ) u_change_fifo_1 (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .init_busy (init_busy),
    .push      (push[1]),
    .push_data (push_data[1]),
    .pop       (pop[1]),
    .count     (fifo_count[1]),
    .nonempty  (fifo_nonempty[1]),
    .pop_data  (pop_data[1])
  );

  change_fifo #(
    .WORDS (WORDS)
  ) u_change_fifo_2 (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .init_busy (init_busy),
    .push      (push[2]),
    .push_data (push_data[2]),
    .pop       (pop[2]),
    .count     (fifo_count[2]),
    .nonempty  (fifo_nonempty[2]),
    .pop_data  (pop_data[2])
  );

  change_fifo #(
    .WORDS (WORDS)
  ) u_change_fifo_3 (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .init_busy (init_busy),
    .push      (push[3]),
    .push_data (push_data[3]),
    .pop       (pop[3]),
    .count     (fifo_count[3]),
    .nonempty  (fifo_nonempty[3]),
    .pop_data  (pop_data[3])
  );

  change_fifo #(
    .WORDS (WORDS)
  ) u_change_fifo_4 (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .init_busy (init_busy),
    .push      (push[4]),
    .push_data (push_data[4]),
    .pop       (pop[4]),
    .count     (fifo_count[4]),
    .nonempty  (fifo_nonempty[4]),
    .pop_data  (pop_data[4])
  );

  change_fifo #(
    .WORDS (WORDS)
  ) u_change_fifo_5 (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .init_busy (init_busy),
    .push      (push[5]),
    .push_data (push_data[5]),
    .pop       (pop[5]),
    .count     (fifo_count[5]),
    .nonempty  (fifo_nonempty[5]),
    .pop_data  (pop_data[5])
  );

  change_fifo #(
    .WORDS (WORDS)
  ) u_change_fifo_6 (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .init_busy (init_busy),
    .push      (push[6]),
    .push_data (push_data[6]),
    .pop       (pop[6]),
    .count     (fifo_count[6]),
    .nonempty  (fifo_nonempty[6]),
    .pop_data  (pop_data[6])
  );

  change_fifo #(
    .WORDS (WORDS)
  ) u_change_fifo_7 (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .init_busy (init_busy),
    .push      (push[7]),
    .push_data (push_data[7]),
    .pop       (pop[7]),
    .count     (fifo_count[7]),
    .nonempty  (fifo_nonempty[7]),
    .pop_data  (pop_data[7])
  );

  overflow_arbiter #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH)
  ) u_overflow_arbiter (
    .clk             (core_clk),
    .reset           (core_reset),
    .init_busy       (init_busy),
    .fifo_nonempty   (fifo_nonempty),
    .overflow_start  (overflow_start),
    .schedule_insert (schedule_insert),
    .sweep_clear     (sweep_clear),
    .pop             (pop),
    .overflow_active (overflow_active),
    .overflow_done   (overflow_done)
  );

  tx_frame_builder #(
    .WORDS (WORDS)
  ) u_tx_frame_builder (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .link_stop           (link_stop),
    .cfg_tx_enable       (cfg_tx_enable),
    .cfg_tx_slots        (cfg_tx_slots),
    .credit_ok           (credit_ok),
    .tx_table_enable     (tx_table_enable),
    .tx_table_write      (tx_table_write),
    .tx_table_address    (tx_table_address),
    .tx_table_write_data (tx_table_write_data),
    .tx_table_read_data  (tx_table_read_data),
    .pcs_tx_data         (pcs_tx_data),
    .pcs_tx_valid        (pcs_tx_valid),
    .tx_idle             (tx_idle),
    .map_busy            (map_busy),
    .tx_running          (tx_running),
    .marker_sent         (marker_sent),
    .cycle_sampled       (cycle_sampled),
    .sampler_quiet       (sampler_quiet),
    .shadow_data         (shadow_data),
    .run_enable          (run_enable),
    .map_clear           (map_clear),
    .entry_valid         (entry_valid),
    .entry_map           (entry_map),
    .entry_data          (entry_data),
    .pop                 (pop),
    .pop_data            (pop_data),
    .overflow_done       (overflow_done),
    .overflow_start      (overflow_start),
    .schedule_insert     (schedule_insert)
  );

  // Receive group
  rx_parser #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH),
    .WORDS         (WORDS)
  ) u_rx_parser (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .link_stop           (link_stop),
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_rx_slots        (cfg_rx_slots),
    .pcs_rx_data         (pcs_rx_data),
    .pcs_rx_valid        (pcs_rx_valid),
    .rx_table_enable     (rx_table_enable),
    .rx_table_write      (rx_table_write),
    .rx_table_address    (rx_table_address),
    .rx_table_write_data (rx_table_write_data),
    .rx_table_read_data  (rx_table_read_data),
    .frame_committed     (frame_committed),
    .rx_idle             (rx_idle),
    .rx_running          (rx_running),
    .frame_landed        (frame_landed),
    .frame_error         (frame_error),
    .frame_error_cause   (frame_error_cause),
    .route_valid         (route_valid),
    .route_load          (route_load),
    .route_scheduled     (route_scheduled),
    .route_data          (route_data),
    .route_entry         (route_entry),
    .route_first_valid   (route_first_valid),
    .route_second_valid  (route_second_valid),
    .route_first_select  (route_first_select),
    .route_second_select (route_second_select),
    .route_abort         (route_abort),
    .route_landed        (route_landed)
  );

  rx_word_router #(
    .WORDS (WORDS)
  ) u_rx_word_router (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .route_valid         (route_valid),
    .route_load          (route_load),
    .route_scheduled     (route_scheduled),
    .route_data          (route_data),
    .route_entry         (route_entry),
    .route_first_valid   (route_first_valid),
    .route_second_valid  (route_second_valid),
    .route_first_select  (route_first_select),
    .route_second_select (route_second_select),
    .route_abort         (route_abort),
    .route_landed        (route_landed),
    .insert0_valid       (insert0_valid),
    .insert0_row         (insert0_row),
    .insert0_halves      (insert0_halves),
    .insert0_data        (insert0_data),
    .insert1_valid       (insert1_valid),
    .insert1_row         (insert1_row),
    .insert1_half        (insert1_half),
    .insert1_data        (insert1_data),
    .bank_abort          (bank_abort),
    .bank_landed         (bank_landed)
  );

  rx_bank #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH),
    .WORDS         (WORDS)
  ) u_rx_bank_0 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_row         (init_row),
    .insert0_valid    (insert0_valid[0]),
    .insert0_row      (insert0_row[0 +: ROW_WIDTH]),
    .insert0_halves   (insert0_halves[1:0]),
    .insert0_data     (insert0_data[63:0]),
    .insert1_valid    (insert1_valid[0]),
    .insert1_row      (insert1_row[0 +: ROW_WIDTH]),
    .insert1_half     (insert1_half[0]),
    .insert1_data     (insert1_data[31:0]),
    .frame_abort      (bank_abort[0]),
    .landed           (bank_landed[0]),
    .commit           (frame_committed),
    .read_enable      (bank_read_enable),
    .read_row         (bank_read_row),
    .read_data_enable (bank_read_data_enable),
    .read_data        (bank_read_data[63:0]),
    .read_collision   (bank_collision[0]),
    .frame_drained    (bank_drained[0])
  );

  rx_bank #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH),
    .WORDS         (WORDS)
  ) u_rx_bank_1 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_row         (init_row),
    .insert0_valid    (insert0_valid[1]),
    .insert0_row      (insert0_row[ROW_WIDTH +: ROW_WIDTH]),
    .insert0_halves   (insert0_halves[3:2]),
    .insert0_data     (insert0_data[127:64]),
    .insert1_valid    (insert1_valid[1]),
    .insert1_row      (insert1_row[ROW_WIDTH +: ROW_WIDTH]),
    .insert1_half     (insert1_half[1]),
    .insert1_data     (insert1_data[63:32]),
    .frame_abort      (bank_abort[1]),
    .landed           (bank_landed[1]),
    .commit           (frame_committed),
    .read_enable      (bank_read_enable),
    .read_row         (bank_read_row),
    .read_data_enable (bank_read_data_enable),
    .read_data        (bank_read_data[127:64]),
    .read_collision   (bank_collision[1]),
    .frame_drained    (bank_drained[1])
  );

  rx_bank #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH),
    .WORDS         (WORDS)
  ) u_rx_bank_2 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_row         (init_row),
    .insert0_valid    (insert0_valid[2]),
    .insert0_row      (insert0_row[2*ROW_WIDTH +: ROW_WIDTH]),
    .insert0_halves   (insert0_halves[5:4]),
    .insert0_data     (insert0_data[191:128]),
    .insert1_valid    (insert1_valid[2]),
    .insert1_row      (insert1_row[2*ROW_WIDTH +: ROW_WIDTH]),
    .insert1_half     (insert1_half[2]),
    .insert1_data     (insert1_data[95:64]),
    .frame_abort      (bank_abort[2]),
    .landed           (bank_landed[2]),
    .commit           (frame_committed),
    .read_enable      (bank_read_enable),
    .read_row         (bank_read_row),
    .read_data_enable (bank_read_data_enable),
    .read_data        (bank_read_data[191:128]),
    .read_collision   (bank_collision[2]),
    .frame_drained    (bank_drained[2])
  );

  rx_bank #(
    .RX_WBUF_DEPTH (RX_WBUF_DEPTH),
    .WORDS         (WORDS)
  ) u_rx_bank_3 (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_row         (init_row),
    .insert0_valid    (insert0_valid[3]),
    .insert0_row      (insert0_row[3*ROW_WIDTH +: ROW_WIDTH]),
    .insert0_halves   (insert0_halves[7:6]),
    .insert0_data     (insert0_data[255:192]),
    .insert1_valid    (insert1_valid[3]),
    .insert1_row      (insert1_row[3*ROW_WIDTH +: ROW_WIDTH]),
    .insert1_half     (insert1_half[3]),
    .insert1_data     (insert1_data[127:96]),
    .frame_abort      (bank_abort[3]),
    .landed           (bank_landed[3]),
    .commit           (frame_committed),
    .read_enable      (bank_read_enable),
    .read_row         (bank_read_row),
    .read_data_enable (bank_read_data_enable),
    .read_data        (bank_read_data[255:192]),
    .read_collision   (bank_collision[3]),
    .frame_drained    (bank_drained[3])
  );

  rx_streamer #(
    .WORDS (WORDS)
  ) u_rx_streamer (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .stream_permit    (stream_permit),
    .bank_drained     (bank_drained),
    .bank_collision   (bank_collision),
    .bank_read_data   (bank_read_data),
    .read_enable      (bank_read_enable),
    .read_row         (bank_read_row),
    .read_data_enable (bank_read_data_enable),
    .frame_committed  (frame_committed),
    .fab_out_data     (fab_out_data),
    .fab_out_valid    (fab_out_valid),
    .fab_out_last     (fab_out_last),
    .fab_out_ready    (fab_out_ready),
    .stream_done      (stream_done)
  );

  // Tie off the scan chains, which are stitched after synthesis
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
