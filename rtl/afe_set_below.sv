// Parallel prefix OR marking every bit above the lowest set bit of a vector.
module afe_set_below #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] below
);

  localparam int LEVELS = $clog2(WIDTH);

  // The levels are kept because the logic mapper otherwise folds the tree into a chain of
  // wide gates, about twice as deep, on the read scheduler's critical path.
  (* keep *) logic [WIDTH-1:0] level [LEVELS + 1];

  assign level[0] = bits;

  for (genvar l = 0; l < LEVELS; l++) begin : levels
    for (genvar i = 0; i < WIDTH; i++) begin : prefix
      if (((i >> l) & 1) == 1) begin : join_lower
        assign level[l + 1][i] = level[l][i] | level[l][((i >> l) << l) - 1];
      end else begin : pass
        assign level[l + 1][i] = level[l][i];
      end
    end
  end

  assign below = {level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
