// Change FIFO with and without CROCODILE_DMX_LP_FIFO_POP

module lp_gates_fifo_pop (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_busy,
  input  logic        push,
  input  logic [38:0] push_data,
  input  logic        pop
);

  logic [6:0]  gated_count;
  logic        gated_nonempty;
  logic [38:0] gated_pop_data;
  logic [6:0]  plain_count;
  logic        plain_nonempty;
  logic [38:0] plain_pop_data;

  // The FIFO with its switch defined and without it, on the same inputs
  change_fifo_gated u_gated (
    .*,
    .count    (gated_count),
    .nonempty (gated_nonempty),
    .pop_data (gated_pop_data)
  );

  change_fifo_plain u_plain (
    .*,
    .count    (plain_count),
    .nonempty (plain_nonempty),
    .pop_data (plain_pop_data)
  );

  // Give both macros the same free read word. The checks below hold the inputs of the two macro wrappers equal, so
  // the two words are those of one macro, whatever it holds.
  always_comb begin
    assume (u_gated.u_tx_fifo.read_data == u_plain.u_tx_fifo.read_data);
  end

  // Start both copies from one arbitrary state. A register left out here starts from a different free value in
  // each copy.
  logic first_step;

  start_step u_start_step (
    .first (first_step)
  );

  always_comb begin
    if (first_step) begin
      assume (u_gated.write_pointer == u_plain.write_pointer);
      assume (u_gated.read_pointer == u_plain.read_pointer);
      assume (u_gated.count == u_plain.count);
      assume (u_gated.nonempty == u_plain.nonempty);
      assume (u_gated.pop_data == u_plain.pop_data);
    end
  end

  // Outputs
  always_comb begin
    assert (gated_count == plain_count);
    assert (gated_nonempty == plain_nonempty);
    assert (gated_pop_data == plain_pop_data);
  end

  // Macro inputs
  always_comb begin
    assert (u_gated.u_tx_fifo.test_enable == u_plain.u_tx_fifo.test_enable);
    assert (u_gated.u_tx_fifo.read_enable == u_plain.u_tx_fifo.read_enable);
    assert (u_gated.u_tx_fifo.read_address == u_plain.u_tx_fifo.read_address);
    assert (u_gated.u_tx_fifo.write_enable == u_plain.u_tx_fifo.write_enable);
    assert (u_gated.u_tx_fifo.write_address == u_plain.u_tx_fifo.write_address);
    assert (u_gated.u_tx_fifo.write_data == u_plain.u_tx_fifo.write_data);
    assert (u_gated.u_tx_fifo.write_mask == u_plain.u_tx_fifo.write_mask);
  end

endmodule
