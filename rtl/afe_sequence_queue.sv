// Per-address sequence queues in two banks, with free lists, push, read scheduling and link chasing.
module afe_sequence_queue
  import afe_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // lookup
  input  logic        lookup_valid,
  input  request_t    lookup_request,
  output logic        node_available,
  output logic [7:0]  free_node [2],
  input  logic [1:0]  node_taken,

  // push stage
  input  logic        push_valid,
  input  logic        push_bank,
  input  logic [7:0]  push_node,
  input  logic [8:0]  push_link,
  input  logic        push_allocated,
  input  logic        tail_release_valid,
  input  logic [8:0]  tail_release_node,

  // read scheduling
  input  logic [63:0] entry_readable,
  input  logic [63:0] entry_fresh,
  input  logic [63:0] entry_new,
  input  logic [8:0]  entry_head [ADDRESS_ENTRIES],
  output logic [63:0] read_grant,
  input  logic [2:0]  window_freed,

  // read data: link to the table, op to the window
  output logic        link_valid,
  output logic [5:0]  link_entry,
  output logic [8:0]  link_node,
  output signature_t  link_signature,
  output logic        window_write,
  output logic [5:0]  window_entry,
  output request_t    window_request
);

  localparam int OCCUPANCY_BITS = $clog2(WINDOW_ENTRIES + 1);

  // FREE NODE LISTS
  // Each bank keeps a bit per free node and a short queue of nodes found ahead of use,
  // so the lookup always sees a free node in each bank.
  logic         free_bits [2][256];
  logic [7:0]   spare_node [2][4];
  logic [1:0]   spare_write [2];
  logic [1:0]   spare_read [2];
  logic [2:0]   spare_count [2];
  logic         release_node_valid;
  logic [8:0]   release_node;

  for (genvar bank = 0; bank < 2; bank++) begin : free_lists
    logic [255:0] free_vector;
    logic [8:0]   found;
    logic         refill;

    always_comb begin
      for (int j = 0; j < 256; j++)
        free_vector[j] = free_bits[bank][j];
      found = first_set(free_vector);
    end

    assign refill = spare_count[bank] < 3'd3 && found[8];
    assign free_node[bank] = spare_node[bank][spare_read[bank]];

    always_ff @(posedge clk) begin
      if (reset) begin
        for (int j = 0; j < 256; j++)
          free_bits[bank][j] <= 1'b1;
        spare_write[bank] <= 2'd0;
        spare_read[bank] <= 2'd0;
        spare_count[bank] <= 3'd0;
      end else begin
        for (int j = 0; j < 256; j++) begin
          if (refill && found[7:0] == 8'(j))
            free_bits[bank][j] <= 1'b0;
          else if ((release_node_valid && release_node == {1'(bank), 8'(j)})
                   || (tail_release_valid && tail_release_node == {1'(bank), 8'(j)}))
            free_bits[bank][j] <= 1'b1;
        end
        if (refill) begin
          spare_node[bank][spare_write[bank]] <= found[7:0];
          spare_write[bank] <= spare_write[bank] + 2'd1;
        end
        if (node_taken[bank])
          spare_read[bank] <= spare_read[bank] + 2'd1;
        spare_count[bank] <= spare_count[bank] + {2'd0, refill} - {2'd0, node_taken[bank]};
      end
    end

    // No node is taken from an empty list or freed twice.
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(node_taken[bank] && spare_count[bank] == 3'd0));
        if (release_node_valid && release_node[8] == 1'(bank))
          assert (!free_bits[bank][release_node[7:0]]);
        if (tail_release_valid && tail_release_node[8] == 1'(bank))
          assert (!free_bits[bank][tail_release_node[7:0]]);
        assert (!(release_node_valid && tail_release_valid && release_node == tail_release_node));
      end
    end
  end

  assign node_available = spare_count[0] != 3'd0 && spare_count[1] != 3'd0;

  // PUSH DATA
  request_t push_request;
  logic     push_data_clk;

  afe_clock_gate push_gate (
    .clk         (clk),
    .enable      (reset || lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (push_data_clk)
  );

  always_ff @(posedge push_data_clk) begin
    push_request <= lookup_request;
  end

  // NEW ADDRESS COPY
  // The op of a new address is taken into the window from this copy of its push rather than
  // from its bank, so a hit pushing into the same bank never delays it.
  request_t new_request;
  logic [8:0] new_link;
  logic       new_copy_clk;

  afe_clock_gate new_copy_gate (
    .clk         (clk),
    .enable      (reset || (push_valid && push_allocated)),
    .test_enable (scan_en),
    .gated_clk   (new_copy_clk)
  );

  always_ff @(posedge new_copy_clk) begin
    new_request <= push_request;
    new_link <= push_link;
  end

  // READ SCHEDULER
  // Fresh addresses (no op in the window, no RMW in flight) are read first, oldest first, and
  // may use the last four window entries. The others are read in round-robin order in cycles
  // in which the oldest fresh address cannot be read.
  // The grants are one-hot straight from AND-OR terms, so neither an index nor its decode sits
  // between the table state and the bank address.
  logic [OCCUPANCY_BITS-1:0] occupancy;       // window entries used or being read, frees one cycle late
  logic [63:0]  eligible;
  logic [63:0]  waiting;
  logic [63:0]  older_waiting;
  logic [63:0]  oldest_waiting;
  logic [63:0]  fresh_grant;
  logic         fresh_take;
  logic [63:0]  priority_mask;
  logic [63:0]  candidates [2];               // other above the last grant, other
  logic [63:0]  candidate_below [2];
  logic [1:0]   candidate_any;
  logic [1:0]   candidate_pick;
  logic [1:0]   candidate_use;
  logic [63:0]  other_pick;
  logic [63:0]  other_grant;
  logic [63:0]  grant_below;
  logic [5:0]   grant_index;
  logic         read_valid;
  logic         read_bypass;
  logic [8:0]   read_node;
  logic         fresh_allowed;
  logic         other_allowed;
  logic [ADDRESS_ENTRIES-1:0][63:0] began_first;   // [i][j], i < j: i began to wait before j

  // Kept so that the logic mapper does not fold the 64-way head selects into chains.
  (* keep *) logic [8:0] fresh_group_node [ADDRESS_ENTRIES / 4];
  (* keep *) logic [8:0] other_group_node [ADDRESS_ENTRIES / 4];
  logic [8:0]   fresh_node;
  logic [8:0]   other_node;

  assign fresh_allowed = occupancy < OCCUPANCY_BITS'(WINDOW_ENTRIES);
  assign other_allowed = occupancy < OCCUPANCY_BITS'(WINDOW_ENTRIES - FAIR_RESERVE);
  assign waiting = entry_readable & entry_fresh;

  always_comb begin
    for (int i = 0; i < ADDRESS_ENTRIES; i++)
      eligible[i] = entry_readable[i] && !(push_valid && entry_head[i][8] == push_bank);
  end

  // FRESH AGE MATRIX
  // A bit is rewritten in every cycle in which one of its two addresses is not waiting, so it
  // holds the order in which they last began to wait, the lower entry first when both began together.
  for (genvar i = 0; i < ADDRESS_ENTRIES; i++) begin : age_rows
    logic [63:0] older_column;               // [j]: j began to wait before i

    for (genvar j = 0; j < ADDRESS_ENTRIES; j++) begin : age_columns
      if (j > i) begin : stored
        always_ff @(posedge clk) begin
          began_first[i][j] <= !waiting[j] || (waiting[i] && began_first[i][j]);
        end

        assign older_column[j] = !began_first[i][j];
      end else if (j < i) begin : mirrored
        assign older_column[j] = began_first[j][i];
      end else begin : diagonal
        assign older_column[j] = 1'b0;
      end
    end

    assign older_waiting[i] = (waiting & older_column) != 64'd0;
  end

  always_comb begin
    // The oldest fresh address is read whenever it can be. While a push holds its bank, the
    // round-robin grant reads another address instead, so the read port stays in use. The
    // address allocated by the last push is read from the copy, whatever its bank.
    oldest_waiting = waiting & ~older_waiting;
    fresh_grant = fresh_allowed ? oldest_waiting & (eligible | entry_new) : 64'd0;
    fresh_take = fresh_grant != 64'd0;

    candidates[0] = eligible & priority_mask;
    candidates[1] = eligible;
    for (int k = 0; k < 2; k++)
      candidate_any[k] = other_allowed && (candidate_below[k][63] || candidates[k][63]);
    candidate_pick[0] = candidate_any[0];
    candidate_pick[1] = !candidate_any[0] && candidate_any[1];
    candidate_use = fresh_take ? 2'd0 : candidate_pick;

    other_pick = 64'd0;
    grant_below = 64'd0;
    for (int k = 0; k < 2; k++) begin
      if (candidate_pick[k]) begin
        other_pick = other_pick | (candidates[k] & ~candidate_below[k]);
        grant_below = grant_below | candidate_below[k];
      end
    end
    other_grant = fresh_take ? 64'd0 : other_pick;
    read_grant = fresh_grant | other_grant;
    read_valid = fresh_take || candidate_any != 2'd0;
    read_bypass = fresh_allowed && (oldest_waiting & entry_new) != 64'd0;

    grant_index = 6'd0;
    for (int i = 0; i < ADDRESS_ENTRIES; i++) begin
      if (read_grant[i])
        grant_index = grant_index | 6'(i);
    end

    // Both heads are selected before fresh_take, so its reduction runs beside the selects
    // rather than ahead of them on the path to the bank address.
    for (int g = 0; g < ADDRESS_ENTRIES / 4; g++) begin
      fresh_group_node[g] = 9'd0;
      other_group_node[g] = 9'd0;
      for (int i = 4 * g; i < 4 * g + 4; i++) begin
        if (fresh_grant[i])
          fresh_group_node[g] = fresh_group_node[g] | entry_head[i];
        if (other_pick[i])
          other_group_node[g] = other_group_node[g] | entry_head[i];
      end
    end
    fresh_node = 9'd0;
    other_node = 9'd0;
    for (int g = 0; g < ADDRESS_ENTRIES / 4; g++) begin
      fresh_node = fresh_node | fresh_group_node[g];
      other_node = other_node | other_group_node[g];
    end
    read_node = fresh_take ? fresh_node : other_node;
  end

  for (genvar k = 0; k < 2; k++) begin : candidate_prefix
    afe_set_below #(
      .WIDTH (ADDRESS_ENTRIES)
    ) below (
      .bits  (candidates[k]),
      .below (candidate_below[k])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
      occupancy <= '0;
    end else begin
      if (candidate_use != 2'd0)
        priority_mask <= grant_below;
      occupancy <= occupancy + OCCUPANCY_BITS'(read_valid) - OCCUPANCY_BITS'(window_freed);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (occupancy <= OCCUPANCY_BITS'(WINDOW_ENTRIES));
      assert ((read_grant & (read_grant - 64'd1)) == 64'd0);
      assert ((entry_new & ~entry_readable) == 64'd0);
      assert ((entry_new & ~entry_fresh) == 64'd0);
    end
  end

  // BANKS
  // The push bank is known a cycle ahead and the scheduler reads only the other bank.
  logic         read_stage_valid;
  logic         read_stage_bypass;
  request_t     bypass_request;
  logic [8:0]   bypass_link;
  logic         bypass_clk;
  logic         read_stage_bank;
  logic [5:0]   read_stage_entry;
  logic [8:0]   read_stage_node;
  logic [127:0] payload_read [2];
  logic [31:0]  metadata_read [2];
  metadata_t    push_metadata;

  assign push_metadata.link = push_link;
  assign push_metadata.tag = push_request.tag;
  assign push_metadata.bit2 = push_request.bit2;
  assign push_metadata.ordered = push_request.ordered;
  assign push_metadata.size = push_request.size;
  assign push_metadata.operation = push_request.operation;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic       push_here;
    logic       read_here;
    logic       enable;
    logic [7:0] address;

    assign push_here = push_valid && push_bank == 1'(bank);
    assign read_here = read_valid && !read_bypass && read_node[8] == 1'(bank);
    assign enable = push_here || read_here;
    assign address = push_here ? push_node : read_node[7:0];

    always_ff @(posedge clk) begin
      if (!reset)
        assert (!(push_here && read_here));
    end

    afe_payload_bank payload (
      .clk   (clk),
      .ce    (enable),
      .we    (push_here),
      .addr  (address),
      .wdata ({push_request.compare, push_request.operand}),
      .rdata (payload_read[bank])
    );

    afe_metadata_bank metadata (
      .clk   (clk),
      .ce    (enable),
      .we    (push_here),
      .addr  (address),
      .wdata (push_metadata),
      .rdata (metadata_read[bank])
    );
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (reset)
      read_stage_valid <= 1'b0;
    else
      read_stage_valid <= read_valid;
  end

  afe_clock_gate bypass_gate (
    .clk         (clk),
    .enable      (reset || read_bypass),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_request <= new_request;
    bypass_link <= new_link;
  end

  always_ff @(posedge clk) begin
    read_stage_bypass <= read_bypass;
    read_stage_bank <= read_node[8];
    read_stage_entry <= grant_index;
    read_stage_node <= read_node;
  end

  // The read node is free once its data is out of the macro.
  assign release_node_valid = read_stage_valid;
  assign release_node = read_stage_node;

  // READ DATA
  metadata_t    bank_metadata;
  logic [127:0] bank_payload;
  metadata_t    read_metadata;
  logic [127:0] read_payload;

  assign bank_metadata = read_stage_bank ? metadata_read[1] : metadata_read[0];
  assign bank_payload = read_stage_bank ? payload_read[1] : payload_read[0];

  always_comb begin
    if (read_stage_bypass) begin
      read_metadata.link = bypass_link;
      read_metadata.tag = bypass_request.tag;
      read_metadata.bit2 = bypass_request.bit2;
      read_metadata.ordered = bypass_request.ordered;
      read_metadata.size = bypass_request.size;
      read_metadata.operation = bypass_request.operation;
      read_payload = {bypass_request.compare, bypass_request.operand};
    end else begin
      read_metadata = bank_metadata;
      read_payload = bank_payload;
    end
  end

  assign link_valid = read_stage_valid;
  assign link_entry = read_stage_entry;
  assign link_node = read_metadata.link;
  assign link_signature.foldable = is_foldable(read_metadata.operation, read_metadata.ordered);
  assign link_signature.bit2 = read_metadata.bit2;
  assign link_signature.size = read_metadata.size;
  assign link_signature.operation = read_metadata.operation;

  assign window_write = read_stage_valid;
  assign window_entry = read_stage_entry;
  assign window_request.word_address = '0;
  assign window_request.bit2 = read_metadata.bit2;
  assign window_request.ordered = read_metadata.ordered;
  assign window_request.size = read_metadata.size;
  assign window_request.operation = read_metadata.operation;
  assign window_request.tag = read_metadata.tag;
  assign window_request.operand = read_payload[63:0];
  assign window_request.compare = read_payload[127:64];

endmodule
