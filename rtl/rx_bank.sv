// Receive bank

module rx_bank #(
  parameter int  RX_WBUF_DEPTH = 8,
  parameter int  WORDS = 1024,
  localparam int ROWS = WORDS / 8,
  localparam int ROW_WIDTH = $clog2(ROWS)
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_busy,
  input  logic [ROW_WIDTH-1:0] init_row,
  input  logic        insert0_valid,
  input  logic [ROW_WIDTH-1:0] insert0_row,
  input  logic [1:0]  insert0_halves,
  input  logic [63:0] insert0_data,
  input  logic        insert1_valid,
  input  logic [ROW_WIDTH-1:0] insert1_row,
  input  logic        insert1_half,
  input  logic [31:0] insert1_data,
  input  logic        frame_abort,
  input  logic        landed,
  input  logic        commit,
  input  logic        read_enable,
  input  logic [ROW_WIDTH-1:0] read_row,
  input  logic        read_data_enable,
  output logic [63:0] read_data,
  output logic        read_collision,
  output logic        frame_drained
);

  localparam int DEPTH = RX_WBUF_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH:0] LAST_SLOT = (POINTER_WIDTH + 1)'(DEPTH - 1);

  // Register initialization controls
  logic       init_q;
  logic [ROW_WIDTH-1:0] init_row_q;
  logic       clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_q <= 1'b0;
    end else begin
      init_q <= init_busy;
    end
  end

  always_ff @(posedge clk) begin
    init_row_q <= init_row;
  end

  assign clear = reset | init_q;

  // Write buffer pointers
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0]   count;
  logic [POINTER_WIDTH-1:0] tail_next_slot;
  logic [POINTER_WIDTH-1:0] insert1_slot;
  logic                     drain;
  logic [1:0]               insert_count;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer,
                                                       input logic [1:0] step);
    logic [POINTER_WIDTH:0] sum;
    sum = {1'b0, pointer} + {{(POINTER_WIDTH - 1){1'b0}}, step};
    if (sum > LAST_SLOT) begin
      sum = sum - (POINTER_WIDTH + 1)'(DEPTH);
    end
    return sum[POINTER_WIDTH-1:0];
  endfunction

  assign drain = (count != '0);
  assign insert_count = {1'b0, insert0_valid} + {1'b0, insert1_valid};
  assign tail_next_slot = advance(tail, 2'd1);
  assign insert1_slot = insert0_valid ? tail_next_slot : tail;

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= advance(head, {1'b0, drain});
      tail <= advance(tail, insert_count);
      count <= count - COUNT_WIDTH'(drain) + COUNT_WIDTH'(insert_count);
    end
  end

  // Write buffer entries, each on its own gated clock
  logic [ROW_WIDTH-1:0] entry_row [DEPTH];
  logic [1:0]  entry_halves [DEPTH];
  logic [63:0] entry_data   [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic take0;
    logic take1;
    logic entry_clk;

    assign take0 = insert0_valid & (tail == POINTER_WIDTH'(slot));
    assign take1 = insert1_valid & (insert1_slot == POINTER_WIDTH'(slot));

    clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (take0 | take1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ROW_WIDTH-1:0] row;
    logic [1:0]  halves;
    logic [63:0] data;

    always_ff @(posedge entry_clk) begin
      if (take1) begin
        row <= insert1_row;
        halves <= insert1_half ? 2'b10 : 2'b01;
        data <= {insert1_data, insert1_data};
      end else begin
        row <= insert0_row;
        halves <= insert0_halves;
        data <= insert0_data;
      end
    end

    assign entry_row[slot] = row;
    assign entry_halves[slot] = halves;
    assign entry_data[slot] = data;
  end

  // Hold C and P, bit 2k+j for row k half j
  logic [2*ROWS-1:0] copy_select;
  logic [2*ROWS-1:0] pending;
  logic [2*ROWS-1:0] pending_set;
  logic         copy_select_clk;
  logic         pending_clk;

  for (genvar word = 0; word < 2 * ROWS; word++) begin : g_pending_set
    assign pending_set[word] = (insert0_valid & (insert0_row == ROW_WIDTH'(word / 2)) & insert0_halves[word % 2])
                             | (insert1_valid & (insert1_row == ROW_WIDTH'(word / 2)) & (insert1_half == 1'(word % 2)));
  end

  clock_gate u_copy_select_clock_gate (
    .clk         (clk),
    .enable      (commit | clear),
    .test_enable (scan_en),
    .gated_clk   (copy_select_clk)
  );

  clock_gate u_pending_clock_gate (
    .clk         (clk),
    .enable      (insert0_valid | insert1_valid | commit | frame_abort | clear),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge copy_select_clk) begin
    if (clear) begin
      copy_select <= '0;
    end else begin
      copy_select <= copy_select ^ pending;
    end
  end

  always_ff @(posedge pending_clk) begin
    if (clear | commit | frame_abort) begin
      pending <= '0;
    end else begin
      pending <= pending | pending_set;
    end
  end

  // Aim the head entry at the copies that C does not name. C is read at the drain
  // rather than at the insert, which is the same because a commit waits for empty buffers.
  logic [ROW_WIDTH-1:0] head_row;
  logic [1:0]  head_halves;
  logic [63:0] head_data;
  logic [1:0]  head_select;
  logic [1:0]  state_mask;
  logic [1:0]  landing_mask;

  assign head_row = entry_row[head];
  assign head_halves = entry_halves[head];
  assign head_data = entry_data[head];
  assign head_select = copy_select[{head_row, 1'b0} +: 2];
  assign state_mask = head_halves & head_select;
  assign landing_mask = head_halves & ~head_select;

  // Register the macro write, or the zero row during initialization
  logic        write_state_enable;
  logic        write_landing_enable;
  logic [ROW_WIDTH-1:0] write_row;
  logic [1:0]  write_state_mask;
  logic [1:0]  write_landing_mask;
  logic [63:0] write_data;
  logic        write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_state_enable <= 1'b0;
      write_landing_enable <= 1'b0;
    end else if (init_q) begin
      write_state_enable <= 1'b1;
      write_landing_enable <= 1'b1;
    end else begin
      write_state_enable <= drain & (|state_mask);
      write_landing_enable <= drain & (|landing_mask);
    end
  end

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (init_q | drain),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (init_q) begin
      write_row <= init_row_q;
      write_state_mask <= 2'b11;
      write_landing_mask <= 2'b11;
      write_data <= '0;
    end else begin
      write_row <= head_row;
      write_state_mask <= state_mask;
      write_landing_mask <= landing_mask;
      write_data <= head_data;
    end
  end

  // Copy 0 and copy 1 of every word
  logic [63:0] state_read_data;
  logic [63:0] landing_read_data;

  sram_2p_128x64 #(
    .WORDS (WORDS)
  ) u_rx_state (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (state_read_data),
    .write_enable  (write_state_enable),
    .write_address (write_row),
    .write_data    (write_data),
    .write_mask    ({{32{write_state_mask[1]}}, {32{write_state_mask[0]}}})
  );

  sram_2p_128x64 #(
    .WORDS (WORDS)
  ) u_rx_landing (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (landing_read_data),
    .write_enable  (write_landing_enable),
    .write_address (write_row),
    .write_data    (write_data),
    .write_mask    ({{32{write_landing_mask[1]}}, {32{write_landing_mask[0]}}})
  );

  // Flag a read of the row that a macro writes on the same edge
  assign read_collision = read_enable
                        & (write_state_enable | write_landing_enable)
                        & (write_row == read_row);

  // Choose each half of the read row by its copy-select bit
  logic [1:0] read_select;
  logic       read_data_clk;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select <= copy_select[{read_row, 1'b0} +: 2];
    end
  end

  clock_gate u_read_data_clock_gate (
    .clk         (clk),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data[63:32] <= read_select[1] ? landing_read_data[63:32] : state_read_data[63:32];
    read_data[31:0] <= read_select[0] ? landing_read_data[31:0] : state_read_data[31:0];
  end

  // Hold the landed frame until its entries are written
  logic landed_frame;

  always_ff @(posedge clk) begin
    if (clear | commit | frame_abort) begin
      landed_frame <= 1'b0;
    end else if (landed) begin
      landed_frame <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_drained <= 1'b0;
    end else begin
      frame_drained <= landed_frame & ~commit & ~drain & ~write_state_enable & ~write_landing_enable;
    end
  end

  // Check the buffer law and the insert order
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert ({1'b0, count} - (COUNT_WIDTH + 1)'(drain) + (COUNT_WIDTH + 1)'(insert_count)
              <= (COUNT_WIDTH + 1)'(DEPTH));
      assert (!insert1_valid || insert0_valid);
      assert (!commit || !(insert0_valid || insert1_valid));
    end
  end

endmodule
