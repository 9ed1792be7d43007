// Return registers, group slots, return queue, return-value rebuild and the response skid buffer.
module afe_return_path
  import afe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // RMW return
  input  logic         ret_valid,
  input  logic [71:0]  ret_data,

  // issue of a group
  output logic [6:0]   issue_slot,
  input  logic         issue_valid,
  input  logic [1:0]   issue_last,
  input  logic [3:0]   issue_operation,
  input  logic         issue_size,
  input  logic [5:0]   issue_entry,
  input  logic [255:0] issue_group_data,

  // transfer of an RMW at the pins
  input  logic         transfer_valid,
  input  logic [6:0]   transfer_slot,

  // address release and return credit
  output logic         release_valid,
  output logic [5:0]   release_entry,
  output logic         return_credit,

  // response
  output logic         rsp_valid,
  output logic [83:0]  rsp_data,
  input  logic         rsp_ready,

  // event counts
  output logic         count_response,
  output logic         count_drop,
  output logic         count_error
);

  localparam int QUEUE_BITS = $clog2(RETURN_CREDITS);

  // GROUP SLOTS
  // A slot is taken at issue, outstanding from its transfer until its return arrives, and free
  // again after the rebuild has read it for the last time. Each macro holds 64 slots and at most 42 are live.
  logic         slot_free [GROUP_SLOTS];
  logic         outstanding [GROUP_SLOTS];
  logic [1:0]   group_last [GROUP_SLOTS];
  logic [3:0]   group_operation [GROUP_SLOTS];
  logic         group_size [GROUP_SLOTS];
  logic [5:0]   group_entry [GROUP_SLOTS];
  logic [5:0]   candidate [2];
  logic         store_read_enable;
  logic [6:0]   store_read_slot;
  logic         issue_macro;
  logic         slot_release_valid;
  logic [6:0]   slot_release;

  // The issue writes the macro that the rebuild does not read in this cycle.
  assign issue_macro = store_read_enable ? !store_read_slot[6] : 1'b0;
  assign issue_slot = {issue_macro, candidate[issue_macro]};

  for (genvar macro = 0; macro < 2; macro++) begin : slot_candidates
    logic [63:0] other_free;
    logic [8:0]  next_free;

    always_comb begin
      for (int j = 0; j < 64; j++)
        other_free[j] = slot_free[64 * macro + j] && candidate[macro] != 6'(j);
      next_free = first_set({192'd0, other_free});
    end

    always_ff @(posedge clk) begin
      if (reset)
        candidate[macro] <= 6'd0;
      else if (issue_valid && issue_macro == 1'(macro))
        candidate[macro] <= next_free[5:0];
      if (!reset && issue_valid && issue_macro == 1'(macro))
        assert (next_free[8] && slot_free[64 * macro + int'(candidate[macro])]);
    end
  end

  // PIN REGISTERS
  logic        return_valid;
  logic [71:0] return_data;
  logic [6:0]  return_slot;
  logic        return_accept;

  always_ff @(posedge clk) begin
    if (reset)
      return_valid <= 1'b0;
    else
      return_valid <= ret_valid;
  end

  always_ff @(posedge clk) begin
    return_data <= ret_data;
  end

  assign return_slot = return_data[70:64];
  assign return_accept = return_valid && outstanding[return_slot];

  // The counters are read only through the snapshot, so their events arrive a cycle late.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_drop <= 1'b0;
      count_error <= 1'b0;
    end else begin
      count_drop <= return_valid && !outstanding[return_slot];
      count_error <= return_accept && return_data[71];
    end
  end

  // The transfer marks its slot one edge late, which is early enough since the bank returns
  // an RMW one cycle after its transfer at the soonest, and keeps rmw_ready off 128 flops.
  logic        transferred;
  logic [6:0]  transferred_slot;

  always_ff @(posedge clk) begin
    if (reset)
      transferred <= 1'b0;
    else
      transferred <= transfer_valid;
  end

  always_ff @(posedge clk) begin
    transferred_slot <= transfer_slot;
  end

  // SLOT STATE
  for (genvar slot = 0; slot < GROUP_SLOTS; slot++) begin : slots
    logic       issue_here;
    logic       slot_clk;
    logic [1:0] stored_last;
    logic [3:0] stored_operation;
    logic       stored_size;
    logic [5:0] stored_entry;

    assign issue_here = issue_valid && issue_slot == 7'(slot);

    afe_clock_gate slot_gate (
      .clk         (clk),
      .enable      (reset || issue_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_last <= issue_last;
      stored_operation <= issue_operation;
      stored_size <= issue_size;
      stored_entry <= issue_entry;
    end

    assign group_last[slot] = stored_last;
    assign group_operation[slot] = stored_operation;
    assign group_size[slot] = stored_size;
    assign group_entry[slot] = stored_entry;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_free[slot] <= 1'b1;
        outstanding[slot] <= 1'b0;
      end else begin
        if (issue_here)
          slot_free[slot] <= 1'b0;
        else if (slot_release_valid && slot_release == 7'(slot))
          slot_free[slot] <= 1'b1;
        if (transferred && transferred_slot == 7'(slot))
          outstanding[slot] <= 1'b1;
        else if (return_accept && return_slot == 7'(slot))
          outstanding[slot] <= 1'b0;
      end
    end
  end

  // ADDRESS RELEASE
  // The address may issue again from the edge at which its return enters the queue.
  assign release_valid = return_accept;
  assign release_entry = group_entry[return_slot];

  // RETURN QUEUE
  // Entries are error, slot and old value. A return credit is taken at every pick and
  // given back here at the pop, so an accepted return always finds room.
  logic [71:0]           queue_entry [RETURN_CREDITS];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_full;
  logic                  queue_empty;
  logic                  queue_pop;
  logic [71:0]           queue_head;

  assign queue_full = queue_count == (QUEUE_BITS + 1)'(RETURN_CREDITS);
  assign queue_empty = queue_count == '0;
  assign queue_head = queue_entry[queue_read];

  for (genvar entry = 0; entry < RETURN_CREDITS; entry++) begin : queue_storage
    logic        entry_clk;
    logic [71:0] stored_return;

    afe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (reset || (return_valid && !queue_full && queue_write == QUEUE_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_return <= {return_data[71], return_slot, return_data[63:0]};
    end

    assign queue_entry[entry] = stored_return;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (return_accept)
        queue_write <= queue_write == QUEUE_BITS'(RETURN_CREDITS - 1) ? '0 : queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read == QUEUE_BITS'(RETURN_CREDITS - 1) ? '0 : queue_read + 1'b1;
      queue_count <= queue_count + (QUEUE_BITS + 1)'(return_accept) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(return_accept && queue_full));
  end

  assign return_credit = queue_pop;

  // REBUILD
  // Three stages per op: slot read, prefix and tag select, value rebuild. A full skid buffer
  // holds all three, and the slot of the stalled select stage is read again so that its data
  // is still at the macro output when the stall ends.
  logic        advance;

  logic        read_valid;
  logic [63:0] read_value;
  logic        read_error;
  logic [6:0]  read_slot;
  logic [1:0]  read_last;
  logic [3:0]  read_operation;
  logic        read_size;
  logic [1:0]  read_lane;

  logic        select_valid;
  logic [63:0] select_value;
  logic        select_error;
  logic [6:0]  select_slot;
  logic [1:0]  select_last;
  logic [3:0]  select_operation;
  logic        select_size;
  logic [1:0]  select_lane;

  logic        rebuild_valid;
  logic [63:0] rebuild_value;
  logic        rebuild_error;
  logic        rebuild_folded;
  logic [3:0]  rebuild_operation;
  logic        rebuild_size;
  logic [1:0]  rebuild_lane;
  logic [63:0] rebuild_prefix;
  logic [15:0] rebuild_tag;

  logic [255:0] store_data;
  logic         group_continues;
  logic [6:0]   head_slot;

  assign group_continues = read_valid && read_lane != read_last;
  assign queue_pop = advance && !group_continues && !queue_empty;
  assign head_slot = queue_head[70:64];

  assign store_read_enable = advance ? read_valid : select_valid;
  assign store_read_slot = advance ? read_slot : select_slot;

  // Read stage
  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else if (advance)
      read_valid <= group_continues || !queue_empty;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (group_continues) begin
        read_lane <= read_lane + 2'd1;
      end else begin
        read_value <= queue_head[63:0];
        read_error <= queue_head[71];
        read_slot <= head_slot;
        read_last <= group_last[head_slot];
        read_operation <= group_operation[head_slot];
        read_size <= group_size[head_slot];
        read_lane <= 2'd0;
      end
    end
  end

  // Select stage
  always_ff @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else if (advance)
      select_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      select_value <= read_value;
      select_error <= read_error;
      select_slot <= read_slot;
      select_last <= read_last;
      select_operation <= read_operation;
      select_size <= read_size;
      select_lane <= read_lane;
    end
  end

  // The last read of a slot has moved on, so the slot can be issued again.
  assign slot_release_valid = advance && select_valid && select_lane == select_last;
  assign slot_release = select_slot;

  // Rebuild stage
  always_ff @(posedge clk) begin
    if (reset)
      rebuild_valid <= 1'b0;
    else if (advance)
      rebuild_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rebuild_value <= size_mask(select_size, select_value);
      rebuild_error <= select_error;
      rebuild_folded <= select_last != 2'd0;
      rebuild_operation <= select_operation;
      rebuild_size <= select_size;
      rebuild_lane <= select_lane;
      rebuild_prefix <= store_data[64 * select_lane +: 64];
      rebuild_tag <= store_data[16 * select_lane +: 16];
    end
  end

  logic [63:0] response_value;
  logic [83:0] response;

  always_comb begin
    if (rebuild_error)
      response_value = 64'd0;
    else if (rebuild_lane == 2'd0)
      response_value = rebuild_value;
    else
      response_value = apply_operation(rebuild_operation, rebuild_size, rebuild_value, rebuild_prefix);
    response = {2'b00, rebuild_folded, rebuild_error, rebuild_tag, response_value};
  end

  // RESPONSE SKID BUFFER
  // rsp_ready steers only the output register's clock gate and the valid flops, so the
  // pin never passes the response value or its select on the way to a flop.
  logic        spare_valid;
  logic [83:0] spare_data;
  logic        output_load;
  logic        output_clk;
  logic        incoming;

  assign advance = !spare_valid;
  assign incoming = rebuild_valid && advance;
  assign output_load = !rsp_valid || rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      spare_valid <= 1'b0;
      count_response <= 1'b0;
    end else begin
      if (output_load) begin
        rsp_valid <= spare_valid || incoming;
        spare_valid <= 1'b0;
      end else if (incoming) begin
        spare_valid <= 1'b1;
      end
      count_response <= rsp_valid && rsp_ready;
    end
  end

  afe_clock_gate output_gate (
    .clk         (clk),
    .enable      (reset || output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_data <= spare_valid ? spare_data : response;
  end

  // The spare is written whenever it is empty and is read only after a stall has filled it.
  always_ff @(posedge clk) begin
    if (incoming)
      spare_data <= response;
  end

  // GROUP STORE
  afe_group_store group_store (
    .clk     (clk),
    .wr_en   (issue_valid),
    .wr_slot (issue_slot),
    .wr_data (issue_group_data),
    .rd_en   (store_read_enable),
    .rd_slot (store_read_slot),
    .rd_data (store_data)
  );

endmodule
