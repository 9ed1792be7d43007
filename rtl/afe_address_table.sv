// Address table of 64 in-flight word addresses with the lookup compare and per-address queue state.
module afe_address_table
  import afe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // lookup
  input  logic        lookup_valid,
  input  logic [36:0] lookup_word_address,
  input  logic        node_available,
  input  logic [7:0]  free_node [2],
  output logic        lookup_accept,
  output logic [1:0]  node_taken,

  // push stage
  output logic        push_valid,
  output logic        push_bank,
  output logic [7:0]  push_node,
  output logic [8:0]  push_link,
  output logic        push_allocated,

  // reserved tail node of a freed entry
  output logic        tail_release_valid,
  output logic [8:0]  tail_release_node,

  // read scheduling
  output logic [63:0] entry_readable,
  output logic [63:0] entry_fresh,
  output logic [63:0] entry_new,
  output logic [8:0]  entry_head [ADDRESS_ENTRIES],
  input  logic [63:0] read_grant,

  // link from the metadata read
  input  logic        link_valid,
  input  logic [5:0]  link_entry,
  input  logic [8:0]  link_node,
  input  signature_t  link_signature,

  // state of the entry being written into the window
  input  logic [5:0]  query_entry,
  output logic        query_in_flight,
  output signature_t  query_signature,
  output logic [1:0]  query_sequence,

  // pick and release
  input  logic        pick_valid,
  input  logic [5:0]  pick_entry,
  input  logic [2:0]  pick_count,
  input  logic        release_valid,
  input  logic [5:0]  release_entry,

  // word address of the picked entry
  input  logic [5:0]  address_entry,
  output logic [36:0] address_word
);

  // ENTRY STATE
  logic        valid [ADDRESS_ENTRIES];
  logic [36:0] word_address [ADDRESS_ENTRIES];
  logic [8:0]  head [ADDRESS_ENTRIES];
  logic [8:0]  tail [ADDRESS_ENTRIES];
  logic        waiting_link [ADDRESS_ENTRIES];   // head read, its link not back yet
  logic [2:0]  window_count [ADDRESS_ENTRIES];   // ops read into the window and not yet picked
  logic        in_flight [ADDRESS_ENTRIES];
  signature_t  last_signature [ADDRESS_ENTRIES];
  logic [1:0]  read_sequence [ADDRESS_ENTRIES];

  logic [63:0] hit;
  logic        any_hit;
  logic [5:0]  hit_index;
  logic [8:0]  hit_tail;
  logic        write_bank;
  logic        last_push_bank;
  logic        previous_bank;
  logic        allocate;
  logic [5:0]  candidate;
  logic        candidate_valid;
  logic [63:0] candidate_select;
  logic [8:0]  candidate_search;
  logic [8:0]  candidate_after_use;
  logic [5:0]  push_entry;
  logic        new_valid;
  logic [5:0]  new_entry;
  logic [63:0] valid_bits;
  logic [63:0] freeable;
  logic [8:0]  free_search;
  logic [63:0] free_select;
  logic        link_to_tail;
  logic [63:0] empty_bits;
  logic        push_to_empty;                     // the push writes the head of its list
  logic        allocate_bank;

  // LOOKUP COMPARE
  always_comb begin
    hit_index = 6'd0;
    hit_tail = 9'd0;
    for (int i = 0; i < ADDRESS_ENTRIES; i++) begin
      hit[i] = lookup_valid && valid[i] && word_address[i] == lookup_word_address;
      valid_bits[i] = valid[i];
      if (hit[i]) begin
        hit_index = hit_index | 6'(i);
        hit_tail = hit_tail | tail[i];
      end
    end
    any_hit = hit != 64'd0;
  end

  // ALLOCATION
  // A miss writes the bank opposite the last push and reserves its tail in the other bank,
  // so a stream of misses alternates banks and each op can be read in the cycle after its push.
  assign previous_bank = push_valid ? push_bank : last_push_bank;
  assign write_bank = any_hit ? hit_tail[8] : !previous_bank;
  assign lookup_accept = lookup_valid && node_available && (any_hit || candidate_valid);
  assign allocate = lookup_accept && !any_hit;
  assign allocate_bank = !previous_bank;
  assign node_taken[0] = lookup_accept && (!any_hit || write_bank);
  assign node_taken[1] = lookup_accept && (!any_hit || !write_bank);

  always_comb begin
    for (int i = 0; i < ADDRESS_ENTRIES; i++)
      candidate_select[i] = candidate_valid && candidate == 6'(i);
    candidate_search = first_set({192'd0, ~valid_bits});
    candidate_after_use = first_set({192'd0, ~valid_bits & ~candidate_select});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate <= 6'd0;
      last_push_bank <= 1'b0;
    end else begin
      if (allocate) begin
        candidate_valid <= candidate_after_use[8];
        candidate <= candidate_after_use[5:0];
      end else if (!candidate_valid) begin
        candidate_valid <= candidate_search[8];
        candidate <= candidate_search[5:0];
      end
      last_push_bank <= previous_bank;
    end
  end

  // FREE
  // One entry is freed per cycle, and its reserved tail node goes back to the free list.
  always_comb begin
    free_search = first_set({192'd0, freeable});
    for (int i = 0; i < ADDRESS_ENTRIES; i++)
      free_select[i] = free_search[8] && free_search[5:0] == 6'(i);
  end

  always_ff @(posedge clk) begin
    if (reset)
      tail_release_valid <= 1'b0;
    else
      tail_release_valid <= (free_select & ~hit) != 64'd0;
  end

  always_ff @(posedge clk) begin
    tail_release_node <= tail[free_search[5:0]];
  end

  // PUSH STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
      new_valid <= 1'b0;
    end else begin
      push_valid <= lookup_accept;
      new_valid <= push_valid && push_allocated;
    end
  end

  always_ff @(posedge clk) begin
    new_entry <= push_entry;
  end

  always_ff @(posedge clk) begin
    push_bank <= write_bank;
    push_node <= any_hit ? hit_tail[7:0] : free_node[write_bank];
    push_link <= {!write_bank, free_node[!write_bank]};
    push_entry <= any_hit ? hit_index : candidate;
    push_allocated <= !any_hit;
    push_to_empty <= !any_hit || (hit & empty_bits) != 64'd0;
  end

  assign link_to_tail = link_node == tail[link_entry];

  // ENTRIES
  for (genvar i = 0; i < ADDRESS_ENTRIES; i++) begin : entries
    logic       allocate_here;
    logic       hit_here;
    logic       push_here;
    logic       read_here;
    logic       link_here;
    logic       pick_here;
    logic       release_here;
    logic       list_nonempty;
    logic       free_here;
    logic       address_clk;
    logic [2:0] count_after_pick;
    logic [36:0] stored_address;
    logic        head_clk;
    logic        tail_clk;
    logic [8:0]  stored_head;
    logic [8:0]  stored_tail;
    signature_t  stored_signature;

    assign allocate_here = allocate && candidate == 6'(i);
    assign hit_here = hit[i] && node_available;
    assign push_here = push_valid && push_entry == 6'(i);
    assign read_here = read_grant[i];
    assign link_here = link_valid && link_entry == 6'(i);
    assign pick_here = pick_valid && pick_entry == 6'(i);
    assign release_here = release_valid && release_entry == 6'(i);

    // The tail is a reserved empty node, so the list holds ops exactly when head and tail differ.
    // A head that is still being pushed is readable from the next cycle.
    assign entry_readable[i] = valid[i] && list_nonempty && !waiting_link[i] && window_count[i] < 3'd4
                               && !(push_here && push_to_empty);
    assign empty_bits[i] = !list_nonempty;
    assign entry_fresh[i] = window_count[i] == 3'd0 && !in_flight[i];
    assign entry_new[i] = new_valid && new_entry == 6'(i);
    assign entry_head[i] = head[i];

    // An entry is freed only when nothing refers to it, and never in a cycle in which the lookup hits it.
    assign freeable[i] = valid[i] && !list_nonempty && !waiting_link[i] && !push_here && window_count[i] == 3'd0
                         && !in_flight[i];
    assign free_here = free_select[i] && !hit[i];

    // The candidate entry is invalid, so it takes the lookup address in every cycle.
    afe_clock_gate address_gate (
      .clk         (clk),
      .enable      (reset || (candidate_valid && candidate == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      stored_address <= lookup_word_address;
    end

    assign word_address[i] = stored_address;

    // Head, tail and last signature change only at allocation, link return and hit, so they
    // sit behind clock gates instead of hold multiplexers. Links and hits come only to valid
    // entries and the candidate is never valid, so the candidate flops choose the data.
    afe_clock_gate head_gate (
      .clk         (clk),
      .enable      (reset || allocate_here || link_here),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (candidate_select[i]) begin
        stored_head <= {allocate_bank, free_node[allocate_bank]};
        stored_signature <= '0;
      end else begin
        stored_head <= link_node;
        stored_signature <= link_signature;
      end
    end

    afe_clock_gate tail_gate (
      .clk         (clk),
      .enable      (reset || allocate_here || hit_here),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (candidate_select[i])
        stored_tail <= {!allocate_bank, free_node[!allocate_bank]};
      else
        stored_tail <= {!stored_tail[8], free_node[!stored_tail[8]]};
    end

    assign head[i] = stored_head;
    assign tail[i] = stored_tail;
    assign last_signature[i] = stored_signature;

    assign count_after_pick = pick_here ? window_count[i] - pick_count : window_count[i];

    // Held in a flop so that no head and tail compare sits before the read scheduler. A hit
    // always adds a node, and a link return empties the list only when it points at the tail.
    always_ff @(posedge clk) begin
      if (reset)
        list_nonempty <= 1'b0;
      else if (allocate_here || hit_here)
        list_nonempty <= 1'b1;
      else if (link_here)
        list_nonempty <= !link_to_tail;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i] <= 1'b0;
        waiting_link[i] <= 1'b0;
        window_count[i] <= 3'd0;
        in_flight[i] <= 1'b0;
        read_sequence[i] <= 2'd0;
      end else if (allocate_here) begin
        valid[i] <= 1'b1;
        waiting_link[i] <= 1'b0;
        window_count[i] <= 3'd0;
        in_flight[i] <= 1'b0;
        read_sequence[i] <= 2'd0;
      end else begin
        if (free_here)
          valid[i] <= 1'b0;
        if (read_here)
          read_sequence[i] <= read_sequence[i] + 2'd1;
        if (read_here)
          waiting_link[i] <= 1'b1;
        else if (link_here)
          waiting_link[i] <= 1'b0;
        window_count[i] <= count_after_pick + {2'd0, read_here};
        if (pick_here)
          in_flight[i] <= 1'b1;
        else if (release_here)
          in_flight[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(read_here && !entry_readable[i]));
        assert (!(pick_here && (!valid[i] || in_flight[i] || pick_count > window_count[i])));
        assert (!(release_here && (!valid[i] || !in_flight[i])));
        assert (!(link_here && !waiting_link[i]));
        assert (!(valid[i] && list_nonempty != (head[i] != tail[i])));
      end
    end
  end

  // One entry per address.
  always_ff @(posedge clk) begin
    if (!reset)
      assert ((hit & (hit - 64'd1)) == 64'd0);
  end

  // QUERIES
  assign query_in_flight = in_flight[query_entry];
  assign query_signature = last_signature[query_entry];
  assign query_sequence = read_sequence[query_entry];
  assign address_word = word_address[address_entry];

endmodule
