// Scan shift testbench that sends a pattern through every chain of the netlist and checks each stage.
`timescale 1ns/1ps
module afe_scan_tb;

  // CHAIN DATA
  // Both files are written from the database for each run: chains.svh gives CHAINS and LONGEST,
  // chain_tasks.svh gives load_chains (length, polarity at scan_out and clock of each chain) and
  // check_stages (one check_stage for every flop).
  `include "chains.svh"

  localparam int OBSERVED = 64;                 // scan_out edges compared once the longest chain is full
  localparam int EDGES = LONGEST + OBSERVED;
  localparam int STAGE_CHECKS = 16;             // last edges after which every flop is compared

  logic       clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  int   chain_length [CHAINS];
  bit   output_parity [CHAINS];
  bit   on_cfg_clk [CHAINS];
  logic observed [CHAINS][0:EDGES];             // scan_out after n edges of the chain's clock
  int   stage_errors [CHAINS];
  int   first_error [CHAINS];
  int   edges_done;

  // DESIGN
  // Functional inputs are held low and both resets released. In shift the scan enable opens every
  // clock gate and selects SI at every flop, so nothing else reaches the chains.
  afe dut (
    .clk(clk), .rst_n(1'b1), .cfg_clk(cfg_clk), .cfg_rst_n(1'b1),
    .req_valid(1'b0), .req_data(192'd0), .req_credit(),
    .rmw_valid(), .rmw_data(), .rmw_ready(1'b0),
    .ret_valid(1'b0), .ret_data(72'd0),
    .rsp_valid(), .rsp_data(), .rsp_ready(1'b0),
    .csr_req(1'b0), .csr_we(1'b0), .csr_addr(8'd0), .csr_wdata(32'd0), .csr_ack(), .csr_rdata(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // PATTERN
  // Bit n of a chain's input stream is a hash of the chain and n, so a stream matches no shifted copy
  // of itself and the delay through a chain is measured exactly.
  function automatic bit pattern(int chain, int index);
    int unsigned value;
    value = index * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // After N edges, flop POSITION of a chain holds input bit N - 1 - POSITION, inverted once for every
  // flop and inverter before its QN. Two neighbours that trade places still match whenever their
  // two input bits differ, so the flops are compared after several edges.
  task automatic check_stage(int chain, int position, bit parity, logic value);
    if (value !== (pattern(chain, edges_done - 1 - position) ^ parity)) begin
      if (stage_errors[chain] == 0 || position < first_error[chain]) first_error[chain] = position;
      stage_errors[chain]++;
    end
  endtask

  `include "chain_tasks.svh"

  task automatic shift_step(int chain, int edge_count);
    observed[chain][edge_count] = scan_out[chain];
    scan_in[chain] = pattern(chain, edge_count);
  endtask

  function automatic bit follows(int chain, int delay, int last);
    for (int n = delay; n <= last; n++) begin
      if (observed[chain][n] !== (pattern(chain, n - delay) ^ output_parity[chain])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // SHIFT
  // Both clocks run at 10 ns, cfg_clk 3 ns behind clk, so a flop of one domain on the other's chain
  // takes its neighbour's new value and shortens the chain. Each chain is read and driven while its
  // clock is low.
  int    delay [CHAINS];
  string clock_name [CHAINS];
  bit    failed;

  initial begin
    load_chains();
    for (int c = 0; c < CHAINS; c++) begin
      stage_errors[c] = 0;
      first_error[c] = -1;
    end

    for (int n = 0; n <= EDGES; n++) begin
      for (int c = 0; c < CHAINS; c++) if (!on_cfg_clk[c]) shift_step(c, n);
      #3;
      cfg_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) if (on_cfg_clk[c]) shift_step(c, n);
      if (n > EDGES - STAGE_CHECKS) begin
        edges_done = n;
        check_stages();
      end
      if (n == EDGES) break;
      #2 clk = 1'b1;
      #3 cfg_clk = 1'b1;
      #2 clk = 1'b0;
    end

    // RESULTS
    failed = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (on_cfg_clk[c]) clock_name[c] = "cfg_clk";
      else clock_name[c] = "clk";
      delay[c] = -1;
      for (int d = 0; d + OBSERVED - 1 <= EDGES && delay[c] < 0; d++) begin
        if (follows(c, d, d + OBSERVED - 1)) delay[c] = d;
      end
      if (delay[c] == chain_length[c] && follows(c, chain_length[c], EDGES) && stage_errors[c] == 0) begin
        $display("chain %0d %s: %0d stages, scan_out follows scan_in after %0d edges, every stage right after the last %0d edges: PASS",
                 c, clock_name[c], chain_length[c], delay[c], STAGE_CHECKS);
      end else begin
        failed = 1'b1;
        if (delay[c] < 0) begin
          $display("chain %0d %s: %0d stages, scan_out never follows scan_in, %0d wrong stage values (first at stage %0d): FAIL",
                   c, clock_name[c], chain_length[c], stage_errors[c], first_error[c]);
        end else begin
          $display("chain %0d %s: %0d stages, scan_out follows scan_in after %0d edges, %0d wrong stage values (first at stage %0d): FAIL",
                   c, clock_name[c], chain_length[c], delay[c], stage_errors[c], first_error[c]);
        end
      end
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
