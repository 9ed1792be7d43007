// Issue window with age and same-address matrices, picking the oldest ready head and its fold lanes.
module afe_issue_window
  import afe_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [7:0]  merge_enable,

  // write from the queue read
  input  logic        write_valid,
  input  logic [5:0]  write_entry,
  input  request_t    write_request,
  input  logic        write_in_flight,
  input  signature_t  write_previous,
  input  logic [1:0]  write_sequence,

  // release of an address by its return
  input  logic        release_valid,
  input  logic [5:0]  release_entry,

  // credits
  input  logic        output_queue_credit,
  input  logic        return_credit,

  // pick, registered
  output logic                      pick_valid,
  output logic [WINDOW_ENTRIES-1:0] pick_head,
  output logic [WINDOW_ENTRIES-1:0] pick_lanes,
  output logic [5:0]                pick_entry,

  // entry contents for the operand stage
  output request_t    entry_request [WINDOW_ENTRIES],
  output logic [1:0]  entry_sequence [WINDOW_ENTRIES]
);

  localparam int N = WINDOW_ENTRIES;
  localparam int SLOT_BITS = $clog2(WINDOW_ENTRIES);

  // ENTRY STATE
  logic         valid [N];
  logic         rank_zero [N];       // no older entry of the same address
  logic         blocked [N];         // an RMW of the address is in flight
  logic         fold_previous [N];   // folds onto the op before it in the same address
  logic [5:0]   address_entry [N];
  logic [2:0]   operation_class [N];   // MERGE_EN bit of the op

  // Pair bits for i < j: older_pair says entry j is older than entry i, same_pair that the
  // two hold the same address. Both are written when the younger entry is written.
  localparam int PAIRS = N * (N - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * N - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] older_pair;
  logic [PAIRS-1:0] same_pair;
  logic             older [N][N];
  logic             same [N][N];
  logic [N-1:0]     valid_bits;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      valid_bits[i] = valid[i];
      for (int j = 0; j < N; j++) begin
        if (i < j) begin
          older[i][j] = older_pair[pair(i, j)];
          same[i][j] = same_pair[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !older_pair[pair(j, i)];
          same[i][j] = same_pair[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
          same[i][j] = 1'b0;
        end
      end
    end
  end

  // CREDITS
  logic [2:0] output_queue_credits;
  logic [5:0] return_credits;
  logic       pick_allowed;

  assign pick_allowed = output_queue_credits != 3'd0 && return_credits != 6'd0;

  // WRITE SLOT
  // The slot for the next write is found a cycle ahead. The read scheduler's occupancy
  // count guarantees a free slot whenever an op is on its way.
  logic [SLOT_BITS-1:0] write_slot;
  logic [N-1:0]         write_select;
  logic [N-1:0]         free_slots;
  logic [8:0]           slot_search;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      write_select[i] = write_valid && write_slot == SLOT_BITS'(i);
      free_slots[i] = !valid[i] && !(write_valid && write_slot == SLOT_BITS'(i));
    end
    slot_search = first_set({(256 - N)'(0), free_slots});
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_slot <= '0;
    else if (slot_search[8])
      write_slot <= slot_search[SLOT_BITS-1:0];
  end

  // PICK
  // Ready, rank and fold bits are all held in flops, so the pick is one AND-OR level over
  // the age matrix and the lanes one more over the same-address matrix.
  logic [N-1:0] ready;
  logic [N-1:0] older_ready;
  logic [N-1:0] grant;
  logic [N-1:0] head_address;      // same address as the granted head
  logic [N-1:0] breaks_chain;      // an older op of the address is neither head nor foldable
  logic [N-1:0] lane_eligible;
  logic [N-1:0] lane;
  logic [N-1:0] picked;
  logic         any_grant;
  logic [5:0]   grant_entry;

  always_comb begin
    for (int i = 0; i < N; i++)
      ready[i] = valid[i] && rank_zero[i] && !blocked[i];

    for (int i = 0; i < N; i++) begin
      older_ready[i] = 1'b0;
      for (int j = 0; j < N; j++)
        older_ready[i] = older_ready[i] || (ready[j] && older[i][j]);
      grant[i] = pick_allowed && ready[i] && !older_ready[i];
    end

    for (int i = 0; i < N; i++) begin
      head_address[i] = 1'b0;
      breaks_chain[i] = 1'b0;
      for (int j = 0; j < N; j++) begin
        head_address[i] = head_address[i] || (same[i][j] && grant[j]);
        breaks_chain[i] = breaks_chain[i] || (same[i][j] && older[i][j] && valid[j] && !fold_previous[j] && !rank_zero[j]);
      end
      lane_eligible[i] = fold_previous[i] && merge_enable[operation_class[i]] && !breaks_chain[i];
      lane[i] = valid[i] && lane_eligible[i] && head_address[i];
    end

    picked = grant | lane;
    any_grant = grant != '0;
    grant_entry = 6'd0;
    for (int i = 0; i < N; i++) begin
      if (grant[i])
        grant_entry = grant_entry | address_entry[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      pick_valid <= 1'b0;
    else
      pick_valid <= any_grant;
  end

  always_ff @(posedge clk) begin
    pick_head <= grant;
    pick_lanes <= picked;
    pick_entry <= grant_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_queue_credits <= 3'(OUTPUT_QUEUE_ENTRIES);
      return_credits <= 6'(RETURN_CREDITS);
    end else begin
      output_queue_credits <= output_queue_credits - {2'd0, any_grant} + {2'd0, output_queue_credit};
      return_credits <= return_credits - {5'd0, any_grant} + {5'd0, return_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (return_credits <= 6'(RETURN_CREDITS));
      assert (output_queue_credits <= 3'(OUTPUT_QUEUE_ENTRIES));
    end
  end

  // NEW ENTRY
  // An op written while its address is picked counts only the entries that stay, and is
  // blocked by the RMW that the pick starts.
  logic [N-1:0] write_same;
  logic         write_rank_zero;
  logic         write_blocked;
  logic         write_fold_previous;
  logic         write_address_in_flight;

  always_comb begin
    for (int j = 0; j < N; j++)
      write_same[j] = address_entry[j] == write_entry;
    write_rank_zero = (write_same & valid_bits) == '0;
    write_address_in_flight = (write_in_flight || (pick_valid && pick_entry == write_entry))
                              && !(release_valid && release_entry == write_entry);
    write_blocked = write_address_in_flight || (write_same & grant) != '0;
    write_fold_previous = is_foldable(write_request.operation, write_request.ordered) && write_previous.foldable
                          && write_previous.bit2 == write_request.bit2 && write_previous.size == write_request.size
                          && write_previous.operation == write_request.operation;
  end

  // ENTRIES
  for (genvar i = 0; i < N; i++) begin : entries
    logic       entry_clk;
    logic       release_here;
    logic       rank_zero_now;
    request_t   stored_request;
    logic [1:0] stored_sequence;
    logic [5:0] stored_entry;
    logic       stored_fold_previous;

    assign release_here = release_valid && address_entry[i] == release_entry;

    always_comb begin
      rank_zero_now = 1'b1;
      for (int j = 0; j < N; j++)
        rank_zero_now = rank_zero_now && !(same[i][j] && older[i][j] && valid[j]);
    end

    afe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (reset || write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_request <= write_request;
      stored_sequence <= write_sequence;
      stored_entry <= write_entry;
      stored_fold_previous <= write_fold_previous;
    end

    assign entry_request[i] = stored_request;
    assign entry_sequence[i] = stored_sequence;
    assign address_entry[i] = stored_entry;
    assign fold_previous[i] = stored_fold_previous;
    assign operation_class[i] = stored_request.operation[2:0];

    // Rank follows one cycle after a pick of the address; those entries are blocked until
    // the return, so the late rank is never used.
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i] <= 1'b0;
        rank_zero[i] <= 1'b0;
        blocked[i] <= 1'b0;
      end else if (write_select[i]) begin
        valid[i] <= 1'b1;
        rank_zero[i] <= write_rank_zero;
        blocked[i] <= write_blocked;
      end else begin
        if (picked[i])
          valid[i] <= 1'b0;
        rank_zero[i] <= rank_zero_now;
        if (head_address[i])
          blocked[i] <= 1'b1;
        else if (release_here)
          blocked[i] <= 1'b0;
      end
    end
  end

  // MATRICES
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (write_select[i]) begin
          older_pair[pair(i, j)] <= 1'b1;
          same_pair[pair(i, j)] <= write_same[j];
        end else if (write_select[j]) begin
          older_pair[pair(i, j)] <= 1'b0;
          same_pair[pair(i, j)] <= write_same[i];
        end
      end
    end
  end

  // INVARIANTS
  // Every address in the window has exactly one rank-zero entry, or all its entries are blocked.
  logic [N-1:0] head_present;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      head_present[i] = rank_zero[i] || blocked[i];
      for (int j = 0; j < N; j++)
        head_present[i] = head_present[i] || (same[i][j] && valid[j] && rank_zero[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i < N; i++) begin
        if (valid[i]) begin
          assert (head_present[i]);
          assert (!(write_select[i] && valid[i]));
          for (int j = i + 1; j < N; j++)
            assert (!(valid[j] && same[i][j] && rank_zero[i] && rank_zero[j]));
        end
      end
    end
  end

endmodule
