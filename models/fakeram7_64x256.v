// Behavioural model of the fakeram7_64x256 single-port macro.
module fakeram7_64x256 (
  input                clk,
  input                ce_in,
  input                we_in,
  input      [5:0]     addr_in,
  input      [255:0]   wd_in,
  output reg [255:0]   rd_out
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
