// APB master

`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        step,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [12:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import bench_pkg::*;

  localparam int TIMEOUT_CYCLES = 2000;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // Run one transfer; the bench drives on the falling edge so the block samples stable values
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_OK = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_VALUE = 3;

  // Transfers and their checks run in one process; callers post a request and wait for it
  int request_count = 0;
  int done_count = 0;
  bit request_write;
  logic [12:0] request_address;
  logic [31:0] request_wdata;
  bit request_at_once;
  int request_expect;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string request_what;
  logic [31:0] result_rdata;
  bit result_slverr;
  bit result_aborted;

  initial forever begin
    int waited;
    string kind;
    wait (request_count != done_count);
    waited = 0;
    result_rdata = '0;
    result_slverr = 1'b0;
    result_aborted = 1'b0;
    kind = request_write ? "write" : "read";
    // The bench drives on the falling edge, so the block samples stable values
    if (!request_at_once)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_wdata;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      if (!presetn) begin
        result_aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) begin
        result_rdata = prdata;
        result_slverr = pslverr;
        if (pslverr !== 1'b0 && pslverr !== 1'b1)
          bench_error($sformatf("%s: APB %s of %h: PSLVERR unknown with PREADY", request_what, kind, request_address));
        @(negedge pclk);
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        bench_error($sformatf("%s: APB %s of %h: no PREADY in %0d cycles", request_what, kind, request_address, TIMEOUT_CYCLES));
        result_aborted = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;

    if (request_expect != EXPECT_NONE && result_aborted)
      bench_error($sformatf("%s: APB %s of %h aborted", request_what, kind, request_address));
    else if ((request_expect == EXPECT_OK || request_expect == EXPECT_VALUE) && result_slverr)
      bench_error($sformatf("%s: APB %s of %h = %h got PSLVERR", request_what, kind, request_address, request_wdata));
    else if (request_expect == EXPECT_ERROR && !result_slverr)
      bench_error($sformatf("%s: APB %s of %h completed without PSLVERR", request_what, kind, request_address));
    else if (request_expect == EXPECT_VALUE && (result_rdata & request_mask) !== (request_expected & request_mask))
      bench_error($sformatf("%s: read of %h gave %h, expected %h under mask %h", request_what, request_address,
                            result_rdata, request_expected, request_mask));
    done_count = request_count;
  end

  // With at_once set, the setup phase starts on the current falling edge instead of the next one
  task automatic post(input bit write, input logic [12:0] address, input logic [31:0] wdata, input int expect_kind,
                      input logic [31:0] expected, input logic [31:0] mask, input string what, input bit at_once);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_expect = expect_kind;
    request_expected = expected;
    request_mask = mask;
    request_what = what;
    request_at_once = at_once;
    request_count++;
    wait (done_count == request_count);
    @(posedge step);
  endtask

  task automatic access(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr, output bit aborted, input bit at_once = 1'b0);
    post(write, address, wdata, EXPECT_NONE, '0, '0, "", at_once);
    rdata = result_rdata;
    slverr = result_slverr;
    aborted = result_aborted;
  endtask

  task automatic write(input logic [12:0] address, input logic [31:0] wdata, output bit slverr);
    post(1'b1, address, wdata, EXPECT_NONE, '0, '0, "", 1'b0);
    slverr = result_slverr;
  endtask

  task automatic read(input logic [12:0] address, output logic [31:0] rdata, output bit slverr);
    post(1'b0, address, '0, EXPECT_NONE, '0, '0, "", 1'b0);
    rdata = result_rdata;
    slverr = result_slverr;
  endtask

  // Write that must complete without an error
  task automatic write_ok(input logic [12:0] address, input logic [31:0] wdata, input string what = "");
    post(1'b1, address, wdata, EXPECT_OK, '0, '0, what, 1'b0);
  endtask

  task automatic read_ok(input logic [12:0] address, output logic [31:0] rdata, input string what = "");
    post(1'b0, address, '0, EXPECT_OK, '0, '0, what, 1'b0);
    rdata = result_rdata;
  endtask

  // Read that must return the expected bits under the mask
  task automatic expect_read(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    post(1'b0, address, '0, EXPECT_VALUE, expected, mask, what, 1'b0);
  endtask

  task automatic expect_error(input bit write_access, input logic [12:0] address, input logic [31:0] wdata,
                              input string what);
    post(write_access, address, wdata, EXPECT_ERROR, '0, '0, what, 1'b0);
  endtask

endmodule
