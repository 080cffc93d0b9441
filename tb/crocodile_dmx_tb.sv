// Crocodile-DMX testbench

`timescale 1ns/1ps

module crocodile_dmx_tb;

  import bench_pkg::*;

  // Clocks and resets
  real period_ns = 0.98;
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic test_tick = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // Ports
  logic [255:0] fab_in_data;
  logic fab_in_valid;
  logic fab_in_last;
  logic fab_in_ready;
  logic [255:0] fab_out_data;
  logic fab_out_valid;
  logic fab_out_last;
  logic fab_out_ready;
  logic [255:0] pcs_tx_data;
  logic pcs_tx_valid;
  logic [255:0] pcs_rx_data;
  logic pcs_rx_valid;
  logic ctl_stall;
  logic ctl_credit_out;
  logic ctl_credit_in;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [12:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  logic [255:0] far_data;
  logic far_valid;
  logic far_credit;

  string test_name = "";
  string case_name = "";
  int seed = 1;
  longint core_cycles = 0;
  bit ready_low_expected = 1'b0;

  // Clock generation. Drivers act on the falling edge, the test steps an eighth of a period later, and
  // monitors sample a quarter period after the falling edge, so no two of them share a time step.
  // A run may set its own core period (+core_period_ns), change it later, or hold the core clock low; the
  // monitor clocks keep running while the core clock is held.
  bit core_clock_held = 1'b0;

  initial begin
    real quarter;
    real eighth;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("core_period_ns=%f", period_ns))
      ;
    forever begin
      quarter = period_ns / 4.0;
      eighth = $floor(quarter * 500.0) / 1000.0;
      #(quarter) core_clk = !core_clock_held;
      #(quarter) begin
        sample_clk = 1'b0;
        test_tick = 1'b0;
      end
      #(quarter) core_clk = 1'b0;
      #(eighth) test_tick = 1'b1;
      #(quarter - eighth) sample_clk = 1'b1;
    end
  end

  // APB clock, asynchronous, with its own phase
  initial begin
    #3.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  always @(posedge core_clk)
    core_cycles++;

  crocodile_dmx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .fab_in_data    (fab_in_data),
    .fab_in_valid   (fab_in_valid),
    .fab_in_last    (fab_in_last),
    .fab_in_ready   (fab_in_ready),
    .fab_out_data   (fab_out_data),
    .fab_out_valid  (fab_out_valid),
    .fab_out_last   (fab_out_last),
    .fab_out_ready  (fab_out_ready),
    .pcs_tx_data    (pcs_tx_data),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_rx_data    (pcs_rx_data),
    .pcs_rx_valid   (pcs_rx_valid),
    .ctl_stall      (ctl_stall),
    .ctl_credit_out (ctl_credit_out),
    .ctl_credit_in  (ctl_credit_in),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Link: loopback or the far-end model
  assign pcs_rx_data = loopback ? pcs_tx_data : far_data;
  assign pcs_rx_valid = loopback ? pcs_tx_valid : far_valid;
  assign ctl_credit_in = loopback ? ctl_credit_out : far_credit;

  apb_master u_apb (
    .pclk    (apb_pclk),
    .step    (test_tick),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  fabric_source u_source (
    .clk   (core_clk),
    .step  (test_tick),
    .ready (fab_in_ready),
    .stall (ctl_stall),
    .data  (fab_in_data),
    .valid (fab_in_valid),
    .last  (fab_in_last)
  );

  fabric_sink u_sink (
    .clk   (core_clk),
    .data  (fab_out_data),
    .valid (fab_out_valid),
    .last  (fab_out_last),
    .ready (fab_out_ready)
  );

  far_end u_far (
    .clk       (core_clk),
    .tx_data   (far_data),
    .tx_valid  (far_valid),
    .credit    (far_credit),
    .rx_data   (pcs_tx_data),
    .rx_valid  (pcs_tx_valid),
    .credit_in (ctl_credit_out)
  );

  frame_checker u_checker (
    .clk       (sample_clk),
    .pcs_data  (pcs_tx_data),
    .pcs_valid (pcs_tx_valid),
    .credit_in (ctl_credit_in)
  );

  link_monitor u_link (
    .clk        (sample_clk),
    .rx_valid   (pcs_rx_valid),
    .credit_out (ctl_credit_out)
  );

  lockstep_monitor u_lockstep (
    .clk            (sample_clk),
    .fab_in_valid   (fab_in_valid),
    .fab_in_ready   (fab_in_ready),
    .fab_out_valid  (fab_out_valid),
    .fab_out_ready  (fab_out_ready),
    .pcs_tx_valid   (pcs_tx_valid),
    .ctl_stall      (ctl_stall),
    .ctl_credit_in  (ctl_credit_in),
    .ctl_credit_out (ctl_credit_out)
  );

  // fab_in_ready must stay low while a run expects TX to be idle or the link stopped
  always @(posedge sample_clk)
    if (ready_low_expected && fab_in_ready !== 1'b0)
      bench_error("fab_in_ready high while TX is idle or the link has stopped");

  // Stream-out beats held by fab_out_ready while the far end sends into a full bank buffer
  bit count_full_held = 1'b0;
  int full_held_cycles = 0;
  int full_sent_cycles = 0;
  always @(posedge sample_clk)
    if (count_full_held && u_far.sending_full) begin
      full_sent_cycles++;
      if (fab_out_valid === 1'b1 && fab_out_ready === 1'b0)
        full_held_cycles++;
    end

  // Watchdog, about four times each run's length
  initial begin
    longint limit_ns;
    string name;
    limit_ns = 80_000;
    if ($value$plusargs("test=%s", name)) begin
      if (name == "schedule_full")
        limit_ns = 500_000;
      else if (name == "enables")
        limit_ns = 300_000;
      else if (name == "resets")
        limit_ns = 160_000;
      else if (name == "apb_reset_clocks")
        limit_ns = 1_200_000;
`ifdef CROCODILE_DMX_WD
      else if (name == "error_restarts")
        limit_ns = 400_000;
`endif
    end
    if ($value$plusargs("watchdog_ns=%d", limit_ns))
      ;
    #(limit_ns * 1.0);
    $display("[%0t] watchdog: the run did not finish in %0d ns", $time, limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  `include "bench_steps.svh"
`ifdef CROCODILE_DMX_WD
  `include "bench_watchdog.svh"
`endif
  `include "bench_runs.svh"

  initial begin : main
    $timeformat(-9, 1, " ns", 10);
    apb_presetn = 1'b0;
    core_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      ;
    bench_note($sformatf("run %s, seed %0d, core clock %0.3f ns, revision %s", test_name, seed, period_ns, REVISION));
    // A run may share another run's case file (+case=NAME)
    case_name = test_name;
    if ($value$plusargs("case=%s", case_name))
      ;
    if (!load_case({"tests/cases/", CASE_PREFIX, case_name, ".hex"})) begin
      $display("BENCH FAIL");
      $finish;
    end
    bench_note($sformatf("case loaded: %0d slot tables, %0d records", table_count, record_count));

    // Power-on reset of both domains
    repeat (20) @(negedge core_clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    case (test_name)
      "workload": run_workload();
      "schedule_full": run_schedule_full();
      "spill_and_lane": run_spill_and_lane();
      "bank_skew": run_bank_skew();
      "resets": run_resets();
      "enables": run_enables();
      "framing_errors": run_framing_errors();
      "backpressure": run_backpressure();
      "farend": run_farend();
      "registers": run_registers();
      "apb_reset_clocks": run_apb_reset_clocks();
      "error_restarts": run_error_restarts();
      default: bench_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
