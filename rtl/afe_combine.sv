// Operand select, folded operand and prefixes, group slot write and the RMW output queue.
module afe_combine
  import afe_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // pick
  input  logic                      pick_valid,
  input  logic [WINDOW_ENTRIES-1:0] pick_head,
  input  logic [WINDOW_ENTRIES-1:0] pick_lanes,
  input  logic [5:0]                pick_entry,
  input  request_t                  entry_request [WINDOW_ENTRIES],
  input  logic [1:0]                entry_sequence [WINDOW_ENTRIES],
  output logic [2:0]                pick_count,
  input  logic [36:0]               address_word,

  // group slot and group store write
  input  logic [6:0]   issue_slot,
  output logic         issue_valid,
  output logic [1:0]   issue_last,
  output logic [3:0]   issue_operation,
  output logic         issue_size,
  output logic [5:0]   issue_entry,
  output logic [255:0] issue_group_data,
  output logic [1:0]   count_fold,

  // RMW request
  output logic         rmw_valid,
  output logic [179:0] rmw_data,
  input  logic         rmw_ready,
  output logic         output_queue_credit,
  output logic         count_rmw
);

  localparam int N = WINDOW_ENTRIES;

  // OPERAND STAGE
  // Lane k is the picked entry whose read sequence number is k past the head's.
  logic [63:0]  entry_operand [N];
  logic [15:0]  entry_tag [N];

  for (genvar i = 0; i < N; i++) begin : entry_fields
    request_t fields;

    assign fields = entry_request[i];
    assign entry_operand[i] = fields.operand;
    assign entry_tag[i] = fields.tag;
  end

  logic [1:0]   head_sequence;
  logic [N-1:0] lane_select [4];
  logic [63:0]  lane_operand [4];
  logic [15:0]  lane_tag [4];
  logic [1:0]   lane_last;
  request_t     head_request;

  always_comb begin
    head_sequence = 2'd0;
    head_request = '0;
    for (int i = 0; i < N; i++) begin
      if (pick_head[i]) begin
        head_sequence = head_sequence | entry_sequence[i];
        head_request = head_request | entry_request[i];
      end
    end

    for (int k = 0; k < 4; k++) begin
      lane_operand[k] = 64'd0;
      lane_tag[k] = 16'd0;
      for (int i = 0; i < N; i++) begin
        lane_select[k][i] = pick_lanes[i] && entry_sequence[i] - head_sequence == 2'(k);
        if (lane_select[k][i]) begin
          lane_operand[k] = lane_operand[k] | entry_operand[i];
          lane_tag[k] = lane_tag[k] | entry_tag[i];
        end
      end
    end

    if (lane_select[3] != '0)
      lane_last = 2'd3;
    else if (lane_select[2] != '0)
      lane_last = 2'd2;
    else if (lane_select[1] != '0)
      lane_last = 2'd1;
    else
      lane_last = 2'd0;
  end

  assign pick_count = pick_valid ? {1'b0, lane_last} + 3'd1 : 3'd0;

  logic         operand_valid;
  logic [1:0]   operand_last;
  logic [3:0]   operand_operation;
  logic         operand_size;
  logic         operand_bit2;
  logic [63:0]  operand_compare;
  logic [36:0]  operand_word_address;
  logic [5:0]   operand_entry;
  logic [63:0]  operand_lane [4];
  logic [63:0]  operand_tags;

  always_ff @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    operand_last <= lane_last;
    operand_operation <= head_request.operation;
    operand_size <= head_request.size;
    operand_bit2 <= head_request.bit2;
    operand_compare <= head_request.compare;
    operand_word_address <= address_word;
    operand_entry <= pick_entry;
    for (int k = 0; k < 4; k++) begin
      operand_lane[k] <= lane_operand[k];
      operand_tags[16 * k +: 16] <= lane_tag[k];
    end
  end

  // FOLD STAGE
  // Prefix m is the operation over lanes 0 to m-1. Min and max compare every pair at once
  // and select with AND-OR, so equal keys may select several lanes of the same value.
  logic [63:0] lane_key [4];
  logic        below [4][4];      // below[x][y]: lane x orders before lane y
  logic [63:0] prefix [5];
  logic [63:0] folded;

  always_comb begin
    for (int x = 0; x < 4; x++)
      lane_key[x] = order_key(operand_operation, operand_size, operand_lane[x]);
    for (int x = 0; x < 4; x++)
      for (int y = 0; y < 4; y++)
        below[x][y] = x != y && lane_key[x] < lane_key[y];

    prefix[0] = 64'd0;
    prefix[1] = operand_lane[0];
    for (int m = 2; m <= 4; m++) begin
      logic [63:0] minimum;
      logic [63:0] maximum;
      logic [63:0] sum;
      logic [63:0] conjunction;
      logic [63:0] disjunction;
      logic [63:0] parity;
      minimum = 64'd0;
      maximum = 64'd0;
      conjunction = '1;
      disjunction = 64'd0;
      parity = 64'd0;
      for (int x = 0; x < m; x++) begin
        logic is_minimum;
        logic is_maximum;
        is_minimum = 1'b1;
        is_maximum = 1'b1;
        for (int y = 0; y < m; y++) begin
          is_minimum = is_minimum && !below[y][x];
          is_maximum = is_maximum && !below[x][y];
        end
        if (is_minimum)
          minimum = minimum | operand_lane[x];
        if (is_maximum)
          maximum = maximum | operand_lane[x];
        conjunction = conjunction & operand_lane[x];
        disjunction = disjunction | operand_lane[x];
        parity = parity ^ operand_lane[x];
      end
      if (m == 2)
        sum = operand_lane[0] + operand_lane[1];
      else if (m == 3)
        sum = operand_lane[0] + operand_lane[1] + operand_lane[2];
      else
        sum = (operand_lane[0] + operand_lane[1]) + (operand_lane[2] + operand_lane[3]);
      case (operand_operation)
        OPERATION_ADD: prefix[m] = sum;
        OPERATION_AND: prefix[m] = conjunction;
        OPERATION_OR: prefix[m] = disjunction;
        OPERATION_XOR: prefix[m] = parity;
        OPERATION_SIGNED_MIN, OPERATION_UNSIGNED_MIN: prefix[m] = minimum;
        OPERATION_SIGNED_MAX, OPERATION_UNSIGNED_MAX: prefix[m] = maximum;
        default: prefix[m] = operand_lane[0];
      endcase
      prefix[m] = size_mask(operand_size, prefix[m]);
    end

    case (operand_last)
      2'd0: folded = prefix[1];
      2'd1: folded = prefix[2];
      2'd2: folded = prefix[3];
      default: folded = prefix[4];
    endcase
  end

  logic         fold_valid;
  logic [1:0]   fold_last;
  logic [3:0]   fold_operation;
  logic         fold_size;
  logic         fold_bit2;
  logic [63:0]  fold_compare;
  logic [36:0]  fold_word_address;
  logic [5:0]   fold_entry;
  logic [63:0]  fold_operand;
  logic [255:0] fold_group_data;   // prefixes 3 to 1, then the four tags

  always_ff @(posedge clk) begin
    if (reset)
      fold_valid <= 1'b0;
    else
      fold_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    fold_last <= operand_last;
    fold_operation <= operand_operation;
    fold_size <= operand_size;
    fold_bit2 <= operand_bit2;
    fold_compare <= operand_compare;
    fold_word_address <= operand_word_address;
    fold_entry <= operand_entry;
    fold_operand <= folded;
    fold_group_data <= {prefix[3], prefix[2], prefix[1], operand_tags};
  end

  // ISSUE STAGE
  logic [179:0] issue_request;

  assign issue_valid = fold_valid;
  assign issue_last = fold_last;
  assign issue_operation = fold_operation;
  assign issue_size = fold_size;
  assign issue_entry = fold_entry;
  assign issue_group_data = fold_group_data;
  assign count_fold = fold_valid ? fold_last : 2'd0;
  assign issue_request = {issue_slot, fold_size, fold_operation, fold_compare, fold_operand,
                          fold_word_address, fold_bit2 && !fold_size, 2'b00};

  // RMW OUTPUT QUEUE
  // The pins are the head of the queue and the five entries behind it are written at the
  // write pointer in every issue cycle. Credits taken at the pick keep the queue from
  // overflowing, so rmw_ready only steers flops.
  localparam int BEHIND = OUTPUT_QUEUE_ENTRIES - 1;

  logic [179:0] queue_entry [BEHIND];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   queue_count;
  logic [2:0]   count_after_load;
  logic [2:0]   count_after_hold;
  logic         queue_empty;
  logic         head_load;
  logic         head_clk;
  logic         stored;
  logic         popped;
  logic         transfer;

  // The count is worked out for both outcomes of rmw_ready, which then only selects one.
  assign queue_empty = queue_count == 3'd0;
  assign head_load = !rmw_valid || rmw_ready;
  assign stored = issue_valid && !(head_load && queue_empty);
  assign popped = head_load && !queue_empty;
  assign transfer = rmw_valid && rmw_ready;
  assign count_after_load = queue_empty ? 3'd0 : queue_count - 3'd1 + {2'd0, issue_valid};
  assign count_after_hold = queue_count + {2'd0, issue_valid};

  for (genvar entry = 0; entry < BEHIND; entry++) begin : queue_storage
    logic         entry_clk;
    logic [179:0] stored_request;

    afe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (reset || (issue_valid && write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_request <= issue_request;
    end

    assign queue_entry[entry] = stored_request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rmw_valid <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 3'd0;
      count_rmw <= 1'b0;
    end else begin
      if (head_load)
        rmw_valid <= !queue_empty || issue_valid;
      if (stored)
        write_pointer <= write_pointer == 3'(BEHIND - 1) ? 3'd0 : write_pointer + 3'd1;
      if (popped)
        read_pointer <= read_pointer == 3'(BEHIND - 1) ? 3'd0 : read_pointer + 3'd1;
      queue_count <= head_load ? count_after_load : count_after_hold;
      count_rmw <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(stored && !popped && queue_count == 3'(BEHIND)));
  end

  afe_clock_gate head_gate (
    .clk         (clk),
    .enable      (reset || head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rmw_data <= queue_empty ? issue_request : queue_entry[read_pointer];
  end

  assign output_queue_credit = count_rmw;

endmodule
