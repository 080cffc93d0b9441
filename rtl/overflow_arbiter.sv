// Overflow arbiter

module overflow_arbiter #(
  parameter int RX_WBUF_DEPTH = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            init_busy,
  input  logic [7:0]      fifo_nonempty,
  input  logic            overflow_start,
  input  logic [3:0]      schedule_insert,
  input  logic            sweep_clear,
  output logic [7:0]      pop,
  output logic            overflow_active,
  output logic            overflow_done
);

  localparam int OccupancyWidth = $clog2(RX_WBUF_DEPTH + 1);
  localparam logic [OccupancyWidth-1:0] Depth = OccupancyWidth'(RX_WBUF_DEPTH);

  logic [3:0][OccupancyWidth-1:0] occupancy;
  logic [3:0]                     bank_full;
  logic [3:0]                     prefer_odd;
  logic [2:0]                     pointer;
  logic                           empty_stage;
  logic                           empty_seen;

  logic [7:0] request;
  logic [3:0] bank_conflict;
  logic [7:0] eligible;
  logic [7:0] last_hot;
  logic [7:0] second_last_hot;
  logic       at_least_seven;
  logic       all_but_last;
  logic       drop_last;
  logic       done_now;

  assign request = fifo_nonempty & {8{overflow_active}};

  // Allow one lane of a bank whose far-end buffer is full
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_conflict[bank] = bank_full[bank] && request[2*bank] && request[2*bank+1];
      eligible[2*bank] = request[2*bank] && !(bank_conflict[bank] && prefer_odd[bank]);
      eligible[2*bank+1] = request[2*bank+1] && !(bank_conflict[bank] && !prefer_odd[bank]);
    end
  end

  // Decode the last two places of the round-robin order
  always_comb begin
    last_hot = '0;
    second_last_hot = '0;
    last_hot[pointer - 3'd1] = 1'b1;
    second_last_hot[pointer - 3'd2] = 1'b1;
  end

  // Drop the last one or two eligible FIFOs when more than six ask.
  // Seven or eight eligible means at most one zero, so the dropped places are
  // always the last two in the order that starts at the pointer.
  always_comb begin
    at_least_seven = 1'b1;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        if (!eligible[first] && !eligible[second]) begin
          at_least_seven = 1'b0;
        end
      end
    end
  end

  assign all_but_last = &(eligible | last_hot);
  assign drop_last = at_least_seven && |(eligible & last_hot);
  assign pop = eligible & ~(last_hot & {8{at_least_seven}}) & ~(second_last_hot & {8{all_but_last}});

  // Step the round-robin order and the bank preference
  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      pointer <= '0;
      prefer_odd <= '0;
    end else begin
      if (all_but_last) begin
        pointer <= pointer - 3'd2;
      end else if (drop_last) begin
        pointer <= pointer - 3'd1;
      end
      prefer_odd <= prefer_odd ^ bank_conflict;
    end
  end

  // Step the far-end write buffer model once per link word.
  // The full flag closes the one-cycle grant loop, so compute it for each
  // possible grant count ahead and let the late grants only select.
  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      occupancy <= '0;
      bank_full <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [OccupancyWidth-1:0] base;
        logic [1:0]                granted;
        base = occupancy[bank] - OccupancyWidth'(occupancy[bank] != '0)
             + OccupancyWidth'(schedule_insert[bank]);
        granted = 2'(pop[2*bank]) + 2'(pop[2*bank+1]);
        case (granted)
          2'd0: begin
            occupancy[bank] <= base;
            bank_full[bank] <= (base == Depth);
          end
          2'd1: begin
            occupancy[bank] <= base + OccupancyWidth'(1);
            bank_full[bank] <= (base == Depth - OccupancyWidth'(1));
          end
          default: begin
            occupancy[bank] <= base + OccupancyWidth'(2);
            bank_full[bank] <= (base == Depth - OccupancyWidth'(2));
          end
        endcase
      end
    end
  end

  // End the section two cycles after every FIFO, the spill map and the pushes are empty
  assign done_now = empty_stage && sweep_clear;

  always_ff @(posedge clk) begin
    if (reset || init_busy) begin
      overflow_active <= 1'b0;
      overflow_done <= 1'b0;
      empty_stage <= 1'b0;
      empty_seen <= 1'b0;
    end else begin
      if (overflow_start) begin
        overflow_active <= 1'b1;
      end else if (done_now) begin
        overflow_active <= 1'b0;
      end
      overflow_done <= done_now;
      empty_stage <= overflow_active && !done_now && !(|fifo_nonempty);
      empty_seen <= overflow_active && !(|fifo_nonempty);
    end
  end

  // Check the far-end law, the grant limits and that no link word is lost
  always_ff @(posedge clk) begin
    if (!reset && !init_busy) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (occupancy[bank] <= Depth);
      end
      assert ($countones(pop) <= 6);
      assert ((pop & ~fifo_nonempty) == '0);
      assert (!(overflow_active && |fifo_nonempty && pop == '0));
      assert (!(empty_seen && !sweep_clear));
      assert (!(schedule_insert != '0 && pop != '0));
    end
  end

endmodule
