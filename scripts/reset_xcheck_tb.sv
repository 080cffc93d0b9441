// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.98;
  localparam realtime APB_PERIOD = 10.0;
  localparam int SETTLE_EDGES = 2;
  localparam int SIGNALS = 8;
  localparam int REPORT_LIMIT = 3;
`ifdef CROCODILE_DMX_P512
  localparam logic [31:0] ID_VALUE = 32'h444D5804;
`elsif CROCODILE_DMX_WD
  localparam logic [31:0] ID_VALUE = 32'h444D5803;
`elsif CROCODILE_DMX_M1
  localparam logic [31:0] ID_VALUE = 32'h444D5802;
`else
  localparam logic [31:0] ID_VALUE = 32'h444D5801;
`endif

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic         fab_in_ready;
  logic [255:0] fab_out_data;
  logic         fab_out_valid;
  logic         fab_out_last;
  logic [255:0] pcs_tx_data;
  logic         pcs_tx_valid;
  logic         ctl_stall;
  logic         ctl_credit_out;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [12:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  scan_out;

  string names [SIGNALS] = '{"fab_in_ready", "fab_out_valid", "fab_out_last", "pcs_tx_valid", "ctl_stall",
                             "ctl_credit_out", "apb_pready", "apb_pslverr"};
  int unknown_count [SIGNALS];
  int checked_count [SIGNALS];
  int core_edges;
  int apb_edges;
  int errors;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // Functional mode with the fabric and link idle
  crocodile_dmx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .fab_in_data    ('0),
    .fab_in_valid   (1'b0),
    .fab_in_last    (1'b0),
    .fab_in_ready   (fab_in_ready),
    .fab_out_data   (fab_out_data),
    .fab_out_valid  (fab_out_valid),
    .fab_out_last   (fab_out_last),
    .fab_out_ready  (1'b1),
    .pcs_tx_data    (pcs_tx_data),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_rx_data    ('0),
    .pcs_rx_valid   (1'b0),
    .ctl_stall      (ctl_stall),
    .ctl_credit_out (ctl_credit_out),
    .ctl_credit_in  (1'b0),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Record an unknown value of one output
  task automatic sample(int index, logic value, string clock_name, int edge_count);
    checked_count[index]++;
    if ($isunknown(value)) begin
      unknown_count[index]++;
      if (unknown_count[index] <= REPORT_LIMIT)
        $display("XCHECK unknown %s at %0t ps, %s edge %0d", names[index], $realtime, clock_name, edge_count);
    end
  endtask

  // Count edges from the start, when both resets are already asserted
  always @(posedge core_clk) core_edges++;
  always @(posedge apb_pclk) apb_edges++;

  // Sample the outputs between edges, once the resets have reached every register
  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      sample(0, fab_in_ready, "core", core_edges);
      sample(1, fab_out_valid, "core", core_edges);
      sample(2, fab_out_last, "core", core_edges);
      sample(3, pcs_tx_valid, "core", core_edges);
      sample(4, ctl_stall, "core", core_edges);
      sample(5, ctl_credit_out, "core", core_edges);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_edges >= SETTLE_EDGES) begin
      sample(6, apb_pready, "apb", apb_edges);
      sample(7, apb_pslverr, "apb", apb_edges);
    end
  end

  // One APB access; the outcome is printed, and checked only where the caller asks
  task automatic apb_access(input logic write, input logic [12:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    if (apb_pready !== 1'b1) begin
      $display("XCHECK ERROR APB access to 0x%03h not ended after %0d cycles", address, waited);
      errors++;
    end
    $display("XCHECK access %s 0x%03h data %h error %b at %0t ps", write ? "write" : "read", address,
             write ? data : read_data, error, $realtime);
  endtask

  task automatic phase(string name);
    $display("XCHECK phase %s at %0t ps (core edge %0d, apb edge %0d)", name, $realtime, core_edges, apb_edges);
  endtask

  initial begin
    logic [31:0] read_data;
    logic error;

    // Both resets from an all-unknown start
    phase("both resets asserted");
    #(5 * APB_PERIOD + 0.3);
    core_rst_n = 1'b1;
    #7.0;
    apb_presetn = 1'b1;
    phase("both resets released");

    // Access during initialization, which must be refused
    apb_access(1'b0, 13'h008, '0, read_data, error);
    if (error !== 1'b1) begin
      $display("XCHECK ERROR STATUS read during initialization was not refused");
      errors++;
    end

    // Wait out initialization, then read ID and enable both sides
    repeat (220) @(posedge core_clk);
    phase("after initialization");
    apb_access(1'b0, 13'h000, '0, read_data, error);
    if (read_data !== ID_VALUE || error !== 1'b0) begin
      $display("XCHECK ERROR ID read gave %h, error %b", read_data, error);
      errors++;
    end
    apb_access(1'b1, 13'h004, 32'h3, read_data, error);
    repeat (100) @(posedge core_clk);
    apb_access(1'b0, 13'h008, '0, read_data, error);

    // Core reset alone
    phase("core reset alone");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (220) @(posedge core_clk);
    apb_access(1'b0, 13'h000, '0, read_data, error);

    // APB reset alone
    phase("apb reset alone");
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #1.3;
    apb_presetn = 1'b1;
    repeat (100) @(posedge core_clk);
    apb_access(1'b0, 13'h000, '0, read_data, error);
    if (read_data !== ID_VALUE || error !== 1'b0) begin
      $display("XCHECK ERROR ID read after the APB reset gave %h, error %b", read_data, error);
      errors++;
    end
    repeat (50) @(posedge core_clk);

    // Summary for the driver
    phase("end");
    for (int index = 0; index < SIGNALS; index++)
      $display("XCHECK RESULT %s unknown %0d of %0d", names[index], unknown_count[index], checked_count[index]);
    $display("XCHECK ERRORS %0d", errors);
    $display("XCHECK DONE");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("XCHECK ERROR watchdog");
    $finish;
  end

endmodule
