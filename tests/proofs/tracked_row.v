// Free row number, fixed for the whole trace

module tracked_row (
  output [6:0] row
);

  assign row = $anyconst;

endmodule
