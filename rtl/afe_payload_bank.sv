// Payload bank of 256 words by 128 bits on four fakeram7_128x64, two deep by two wide.
module afe_payload_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         lower_enable;   // words 0 to 127
  logic         upper_enable;   // words 128 to 255
  logic         read_upper;     // addr[7] of the last read
  logic [127:0] lower_data;
  logic [127:0] upper_data;

  // DEPTH SELECT
  assign lower_enable = ce && !addr[7];
  assign upper_enable = ce && addr[7];

  always_ff @(posedge clk) begin
    if (ce && !we)
      read_upper <= addr[7];
  end

  // MACROS
  fakeram7_128x64 lower_low (
    .clk     (clk),
    .ce_in   (lower_enable),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata[63:0]),
    .rd_out  (lower_data[63:0])
  );

  fakeram7_128x64 lower_high (
    .clk     (clk),
    .ce_in   (lower_enable),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata[127:64]),
    .rd_out  (lower_data[127:64])
  );

  fakeram7_128x64 upper_low (
    .clk     (clk),
    .ce_in   (upper_enable),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata[63:0]),
    .rd_out  (upper_data[63:0])
  );

  fakeram7_128x64 upper_high (
    .clk     (clk),
    .ce_in   (upper_enable),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata[127:64]),
    .rd_out  (upper_data[127:64])
  );

  // DEPTH MUX
  assign rdata = read_upper ? upper_data : lower_data;

endmodule
