// Reset synchroniser with asynchronous assertion and a clocked reset output.
module afe_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic sync_rst_n,
  output logic reset
);

  logic [1:0] release_stage;
  logic [1:0] reset_stage;

  // ASYNCHRONOUS ASSERT, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  assign sync_rst_n = release_stage[1];

  // Two plain flops put the assertion on a clock edge as well, so every synchronous
  // reset and clock-gate term it drives is timed as an ordinary path.
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], !sync_rst_n};
  end

  assign reset = reset_stage[1];

endmodule
