// APB bridge, APB side

module apb_bridge (
  input  logic        clk,
  input  logic        reset,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Four-phase handshake with the core
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [12:2] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        core_ready
);

  logic acknowledge_sync;
  logic ready_sync;
  logic access_open;
  logic access_start;
  logic access_refuse;
  logic access_abort;
  logic access_complete;
  logic request_done;
  logic orphan;
  logic unused_apb;

  // Synchronize the core lines
  // Neither synchronizer is reset, so that the bridge sees the true level of
  // the core's lines in the first cycle after an APB reset.
  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // Decide on a new access
  // PSEL alone opens an access, so that the crossing starts in the setup phase.
  assign access_open     = apb_psel && !bridge_request && !apb_pready;
  assign access_start    = access_open && ready_sync && !acknowledge_sync;
  assign access_refuse   = access_open && !ready_sync;
  assign request_done    = bridge_request && (!ready_sync || acknowledge_sync);
  assign access_abort    = request_done && !ready_sync && !orphan;
  assign access_complete = request_done && ready_sync && !orphan;

  // Hold the request fields
  always_ff @(posedge clk) begin
    if (access_start && !reset) begin
      bridge_write      <= apb_pwrite;
      bridge_address    <= apb_paddr[12:2];
      bridge_write_data <= apb_pwdata;
    end
  end

  // Drive the APB response
  always_ff @(posedge clk) begin
    if (reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= access_refuse || access_abort || access_complete;
      apb_pslverr <= access_refuse || access_abort || (access_complete && core_error);

      if (access_complete)
        apb_prdata <= core_read_data;
    end
  end

  // Drive the request
  // An APB reset alone does not drop a request in flight. The core may not
  // have seen it yet, and a request that fell and rose again between two of
  // its samples would be answered with the old access's result. The request
  // instead finishes its handshake as an orphan whose answer is discarded,
  // and a new access waits for the acknowledge to fall. The request is
  // cleared only while the core is in reset or initializing.
  always_ff @(posedge clk) begin
    if (reset && !ready_sync) begin
      bridge_request <= 1'b0;
      orphan         <= 1'b0;
    end else begin
      if (access_start && !reset)
        bridge_request <= 1'b1;
      else if (request_done)
        bridge_request <= 1'b0;

      if (reset && bridge_request && !request_done)
        orphan <= 1'b1;
      else if (request_done)
        orphan <= 1'b0;
    end
  end

  // Mark the unused APB inputs
  assign unused_apb = apb_penable ^ apb_paddr[1] ^ apb_paddr[0];

endmodule
