// Group store of 128 slots by 256 bits on two fakeram7_64x256.
module afe_group_store (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [6:0]   wr_slot,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_slot,
  output logic [255:0] rd_data
);

  logic         write_upper;
  logic         read_upper;
  logic         lower_enable;   // slots 0 to 63
  logic         upper_enable;   // slots 64 to 127
  logic         lower_write;
  logic         upper_write;
  logic [5:0]   lower_address;
  logic [5:0]   upper_address;
  logic         read_upper_last;
  logic [255:0] lower_data;
  logic [255:0] upper_data;

  // PORT STEERING
  assign write_upper = wr_slot[6];
  assign read_upper = rd_slot[6];
  assign lower_write = wr_en && !write_upper;
  assign upper_write = wr_en && write_upper;
  assign lower_enable = lower_write || (rd_en && !read_upper);
  assign upper_enable = upper_write || (rd_en && read_upper);
  assign lower_address = lower_write ? wr_slot[5:0] : rd_slot[5:0];
  assign upper_address = upper_write ? wr_slot[5:0] : rd_slot[5:0];

  always_ff @(posedge clk) begin
    if (rd_en)
      read_upper_last <= read_upper;
  end

  // MACRO CONFLICT CHECK
  always @(posedge clk) begin
    if (wr_en && rd_en)
      assert (write_upper != read_upper);
  end

  // MACROS
  fakeram7_64x256 lower (
    .clk     (clk),
    .ce_in   (lower_enable),
    .we_in   (lower_write),
    .addr_in (lower_address),
    .wd_in   (wr_data),
    .rd_out  (lower_data)
  );

  fakeram7_64x256 upper (
    .clk     (clk),
    .ce_in   (upper_enable),
    .we_in   (upper_write),
    .addr_in (upper_address),
    .wd_in   (wr_data),
    .rd_out  (upper_data)
  );

  // READ MUX
  assign rd_data = read_upper_last ? upper_data : lower_data;

endmodule
