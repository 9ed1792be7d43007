// Four-state reset testbench that looks for unknown control outputs after both resets.
`timescale 1ps/1ps
module afe_x_tb;

  localparam int CLK_PERIOD = 1250;
  localparam int CFG_CLK_PERIOD = 10000;
  localparam int CLK_RESET_CYCLES = 48;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;   // clk cycles watched after release

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [191:0] req_data = 'x;
  logic         req_credit;
  logic         rmw_valid;
  logic [179:0] rmw_data;
  logic         rmw_ready = 1'b0;
  logic         ret_valid = 1'b0;
  logic [71:0]  ret_data = 'x;
  logic         rsp_valid;
  logic [83:0]  rsp_data;
  logic         rsp_ready = 1'b0;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'bx;
  logic [7:0]   csr_addr = 'x;
  logic [31:0]  csr_wdata = 'x;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  logic         clk_checked = 1'b0;
  logic         cfg_checked = 1'b0;
  int           failures = 0;
  int           clk_samples = 0;
  int           cfg_samples = 0;

  afe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .rmw_valid  (rmw_valid),
    .rmw_data   (rmw_data),
    .rmw_ready  (rmw_ready),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The cfg_clk offset keeps its edges clear of clk edges.
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #3217;
    forever #(CFG_CLK_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // RESETS AT THEIR MINIMUM LENGTHS
  // Data inputs stay unknown throughout, so any path from them into a control output shows.
  // Both readies stay low, so a valid register that missed its reset keeps its unknown value
  // instead of being cleared by a transfer.
  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #1 cfg_rst_n = 1'b1;
    cfg_checked = 1'b1;
  end

  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    clk_checked = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    if (failures == 0 && clk_samples > 0 && cfg_samples > 0) begin
      $display("reset-x: %0d clk and %0d cfg_clk samples, every control output known", clk_samples, cfg_samples);
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

  // CONTROL OUTPUT CHECKS
  // Both edges are sampled, so a value that is unknown for half a cycle is still caught.
  task automatic check_known(input logic value, input string name);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("reset-x: %s is %b at %0t ps", name, value, $time);
    end
  endtask

  always @(clk) begin
    if (clk_checked) begin
      clk_samples++;
      check_known(req_credit, "req_credit");
      check_known(rmw_valid, "rmw_valid");
      check_known(rsp_valid, "rsp_valid");
    end
  end

  always @(cfg_clk) begin
    if (cfg_checked) begin
      cfg_samples++;
      check_known(csr_ack, "csr_ack");
    end
  end

endmodule
