// Register port with the merge enables and the clk-domain event counters.
module afe_register_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_clk_reset_seen_n,   // clk-domain reset, asserts asynchronously
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic [7:0]  merge_enable,
  input  logic        count_request,
  input  logic        count_rmw,
  input  logic        count_response,
  input  logic [1:0]  count_fold,
  input  logic        count_drop,
  input  logic        count_error
);

  localparam logic [7:0] MERGE_ENABLE_ADDRESS = 8'h00;

  // CFG_CLK DOMAIN
  logic [7:0]  merge_enable_register;
  logic        counter_address;
  logic [2:0]  address_index;
  logic        access_start;
  logic        read_waiting;            // counter read accepted, no ack yet
  logic        read_sent;               // its toggle has been sent since the last clk reset
  logic [2:0]  read_index;
  logic        request_toggle;
  logic [2:0]  request_index;           // held while the toggle is in flight
  logic        clk_domain_running;
  logic        acknowledge_synchronised;
  logic        acknowledge_seen;
  logic        channel_idle;
  logic        send_request;
  logic        read_done;

  // CLK DOMAIN
  logic        request_synchronised;
  logic        acknowledge_toggle;
  logic        capture;
  logic        snapshot_clk;
  logic [31:0] request_count;
  logic [31:0] rmw_count;
  logic [31:0] response_count;
  logic [31:0] fold_count;
  logic [31:0] drop_count;
  logic [31:0] error_count;
  logic [31:0] selected_count;
  logic [31:0] snapshot;

  // ADDRESS DECODE
  always_comb begin
    counter_address = 1'b1;
    address_index = 3'd0;
    case (csr_addr)
      8'h10: address_index = 3'd0;
      8'h14: address_index = 3'd1;
      8'h18: address_index = 3'd2;
      8'h1C: address_index = 3'd3;
      8'h20: address_index = 3'd4;
      8'h24: address_index = 3'd5;
      default: counter_address = 1'b0;
    endcase
  end

  // The ack cycle itself never starts an access, so a held csr_req runs back to back.
  assign access_start = csr_req && !csr_ack && !read_waiting;

  // CLK RESET SEEN FROM CFG_CLK
  // rst_n falling makes cfg_clk_reset_seen_n low at once. Resynchronised here, the logic
  // acts on it by the third cfg_clk edge after the fall at the latest. The acknowledge
  // change that the reset causes starts two clk edges after the fall and passes three
  // flops, so the logic sees it at the third cfg_clk edge at the earliest. The reset view
  // wins that tie below, so a counter read never completes on a reset acknowledge.
  afe_sync clk_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_clk_reset_seen_n),
    .q   (clk_domain_running)
  );

  afe_sync acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synchronised)
  );

  always_ff @(posedge cfg_clk) begin
    acknowledge_seen <= acknowledge_synchronised;
  end

  // COUNTER READ HANDSHAKE
  assign channel_idle = acknowledge_seen == request_toggle;
  assign send_request = !cfg_reset && clk_domain_running && read_waiting && !read_sent && channel_idle;
  assign read_done = !cfg_reset && clk_domain_running && read_waiting && read_sent && channel_idle;

  // The toggle follows the clk-domain reset only. A read cut off by a cfg reset still
  // gets its acknowledge, and the next read waits for it through channel_idle.
  always_ff @(posedge cfg_clk) begin
    if (!clk_domain_running)
      request_toggle <= 1'b0;
    else if (send_request)
      request_toggle <= !request_toggle;
  end

  always_ff @(posedge cfg_clk) begin
    if (send_request)
      request_index <= read_index;
  end

  // REGISTER ACCESS
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      merge_enable_register <= 8'hFF;
      read_waiting <= 1'b0;
      read_sent <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      csr_ack <= 1'b0;

      if (access_start) begin
        if (csr_addr == MERGE_ENABLE_ADDRESS) begin
          if (csr_we)
            merge_enable_register <= csr_wdata[7:0];
          csr_ack <= 1'b1;
          csr_rdata <= csr_we ? 32'd0 : {24'd0, merge_enable_register};
        end else if (counter_address && !csr_we) begin
          read_waiting <= 1'b1;
          read_index <= address_index;
        end else begin
          csr_ack <= 1'b1;
          csr_rdata <= 32'd0;
        end
      end

      // A read cut off by a clk reset is sent again as a new toggle after release.
      if (!clk_domain_running) begin
        read_sent <= 1'b0;
      end else if (send_request) begin
        read_sent <= 1'b1;
      end else if (read_done) begin
        read_waiting <= 1'b0;
        read_sent <= 1'b0;
        csr_ack <= 1'b1;
        csr_rdata <= snapshot;
      end
    end
  end

  // MERGE ENABLE CROSSING
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : merge_enable_crossing
    afe_sync bit_sync (
      .clk (clk),
      .d   (merge_enable_register[bit_index]),
      .q   (merge_enable[bit_index])
    );
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      request_count <= 32'd0;
      rmw_count <= 32'd0;
      response_count <= 32'd0;
      fold_count <= 32'd0;
      drop_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      request_count <= request_count + {31'd0, count_request};
      rmw_count <= rmw_count + {31'd0, count_rmw};
      response_count <= response_count + {31'd0, count_response};
      fold_count <= fold_count + {30'd0, count_fold};
      drop_count <= drop_count + {31'd0, count_drop};
      error_count <= error_count + {31'd0, count_error};
    end
  end

  // SNAPSHOT
  afe_sync request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_synchronised)
  );

  assign capture = !reset && (request_synchronised != acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (reset)
      acknowledge_toggle <= 1'b0;
    else if (capture)
      acknowledge_toggle <= request_synchronised;
  end

  // request_index is a cfg_clk register, stable while the toggle is in flight.
  always_comb begin
    case (request_index)
      3'd0: selected_count = request_count;
      3'd1: selected_count = rmw_count;
      3'd2: selected_count = response_count;
      3'd3: selected_count = fold_count;
      3'd4: selected_count = drop_count;
      3'd5: selected_count = error_count;
      default: selected_count = 32'd0;
    endcase
  end

  afe_clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // snapshot changes only before its acknowledge toggles, so cfg_clk reads it stable
  always_ff @(posedge snapshot_clk) begin
    snapshot <= selected_count;
  end

endmodule
