// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int APB_CHAIN = 31;
  localparam int MAX_CYCLES = 16384;

  // The clocks run at different periods, so that a chain that mixes the two domains shifts out of step
  localparam realtime CORE_PERIOD = 10.0;
  localparam realtime APB_PERIOD = 12.0;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-2:0] core_stimulus [MAX_CYCLES];
  logic apb_stimulus [MAX_CYCLES];
  int core_cycles;
  int apb_cycles;
  bit core_done;
  bit apb_done;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // Shift mode: scan_en and test_mode high, resets released, functional inputs low
  crocodile_dmx dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (1'b1),
    .fab_in_data    ('0),
    .fab_in_valid   (1'b0),
    .fab_in_last    (1'b0),
    .fab_in_ready   (),
    .fab_out_data   (),
    .fab_out_valid  (),
    .fab_out_last   (),
    .fab_out_ready  (1'b0),
    .pcs_tx_data    (),
    .pcs_tx_valid   (),
    .pcs_rx_data    ('0),
    .pcs_rx_valid   (1'b0),
    .ctl_stall      (),
    .ctl_credit_out (),
    .ctl_credit_in  (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Read one stimulus file: a line of bits, chain 30 first, for each shift cycle
  function automatic int read_core(string name);
    int handle;
    int count;
    logic [CHAINS-2:0] word;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("HARNESS ERROR cannot open %s", name);
      $finish;
    end
    count = 0;
    while ($fscanf(handle, "%b\n", word) == 1) begin
      if (count == MAX_CYCLES) begin
        $display("HARNESS ERROR %s has more than %0d cycles", name, MAX_CYCLES);
        $finish;
      end
      core_stimulus[count] = word;
      count++;
    end
    $fclose(handle);
    return count;
  endfunction

  function automatic int read_apb(string name);
    int handle;
    int count;
    logic bit_value;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("HARNESS ERROR cannot open %s", name);
      $finish;
    end
    count = 0;
    while ($fscanf(handle, "%b\n", bit_value) == 1) begin
      if (count == MAX_CYCLES) begin
        $display("HARNESS ERROR %s has more than %0d cycles", name, MAX_CYCLES);
        $finish;
      end
      apb_stimulus[count] = bit_value;
      count++;
    end
    $fclose(handle);
    return count;
  endfunction

  initial begin
    core_cycles = read_core("stimulus_core.txt");
    apb_cycles = read_apb("stimulus_apb.txt");
    $display("HARNESS cycles core %0d apb %0d", core_cycles, apb_cycles);
  end

  // Drive each core chain input ahead of a rising edge and record the outputs after it
  initial begin
    #0.1;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      scan_in[CHAINS-2:0] = core_stimulus[cycle];
      @(posedge core_clk);
      @(negedge core_clk);
      $display("CORE %0d %b", cycle, scan_out[CHAINS-2:0]);
    end
    core_done = 1'b1;
  end

  // Do the same for the APB chain on its own clock
  initial begin
    #0.1;
    for (int cycle = 0; cycle < apb_cycles; cycle++) begin
      scan_in[APB_CHAIN] = apb_stimulus[cycle];
      @(posedge apb_pclk);
      @(negedge apb_pclk);
      $display("APB %0d %b", cycle, scan_out[APB_CHAIN]);
    end
    apb_done = 1'b1;
  end

  initial begin
    wait (core_done && apb_done);
    $display("HARNESS DONE");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(MAX_CYCLES * APB_PERIOD * 2);
    $display("HARNESS ERROR watchdog");
    $finish;
  end

endmodule
