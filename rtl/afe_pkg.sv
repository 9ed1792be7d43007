// Sizes, internal formats and common functions of the atomic front end.
package afe_pkg;

  // SIZES
  localparam int ADDRESS_ENTRIES = 64;
  localparam int GROUP_SLOTS = 128;
  localparam int RETURN_CREDITS = 40;
  localparam int OUTPUT_QUEUE_ENTRIES = 6;
  localparam int INGRESS_ENTRIES = 8;
  localparam int FAIR_RESERVE = 4;    // window entries kept for fresh addresses

  // OPERATIONS
  localparam logic [3:0] OPERATION_ADD = 4'd0;
  localparam logic [3:0] OPERATION_AND = 4'd1;
  localparam logic [3:0] OPERATION_OR = 4'd2;
  localparam logic [3:0] OPERATION_XOR = 4'd3;
  localparam logic [3:0] OPERATION_SIGNED_MIN = 4'd4;
  localparam logic [3:0] OPERATION_SIGNED_MAX = 4'd5;
  localparam logic [3:0] OPERATION_UNSIGNED_MIN = 4'd6;
  localparam logic [3:0] OPERATION_UNSIGNED_MAX = 4'd7;

  // INTERNAL REQUEST
  typedef struct packed {
    logic [36:0] word_address;   // request address bits 39:3
    logic        bit2;           // address bit 2, zero for 64-bit ops
    logic        ordered;
    logic        size;           // 1 for 64-bit
    logic [3:0]  operation;
    logic [15:0] tag;
    logic [63:0] operand;        // 32-bit ops zero-extended
    logic [63:0] compare;
  } request_t;

  // Metadata word: operation 3:0, size 4, ordered 5, bit2 6, tag 22:7, link 31:23.
  typedef struct packed {
    logic [8:0]  link;
    logic [15:0] tag;
    logic        bit2;
    logic        ordered;
    logic        size;
    logic [3:0]  operation;
  } metadata_t;

  // Fold signature of an op, compared with the op read before it for the same address.
  typedef struct packed {
    logic       foldable;
    logic       bit2;
    logic       size;
    logic [3:0] operation;
  } signature_t;

  function automatic logic is_foldable(input logic [3:0] operation, input logic ordered);
    return !ordered && !operation[3];
  endfunction

  // Lowest set bit of up to 256 bits as {found, index}, built as a tree of two-input selects.
  function automatic logic [8:0] first_set(input logic [255:0] bits);
    logic [255:0]      node_found;
    logic [255:0][7:0] node_index;
    node_found = bits;
    node_index = '0;
    for (int level = 0; level < 8; level++) begin
      for (int j = 0; j < (128 >> level); j++) begin
        node_index[j] = node_found[2 * j] ? node_index[2 * j] : (node_index[2 * j + 1] | (8'd1 << level));
        node_found[j] = node_found[2 * j] || node_found[2 * j + 1];
      end
    end
    return {node_found[0], node_index[0]};
  endfunction

  // Unsigned view used to order min and max operands.
  function automatic logic [63:0] order_key(input logic [3:0] operation, input logic size, input logic [63:0] value);
    logic [63:0] key;
    key = value;
    if (operation == OPERATION_SIGNED_MIN || operation == OPERATION_SIGNED_MAX) begin
      if (size)
        key[63] = !value[63];
      else
        key[31] = !value[31];
    end
    return key;
  endfunction

  function automatic logic [63:0] size_mask(input logic size, input logic [63:0] value);
    return size ? value : {32'd0, value[31:0]};
  endfunction

  // One foldable operation on two values: the memory value and a prefix of the group.
  function automatic logic [63:0] apply_operation(input logic [3:0] operation, input logic size,
                                                  input logic [63:0] left, input logic [63:0] right);
    logic [63:0] result;
    logic        right_below;
    right_below = order_key(operation, size, right) < order_key(operation, size, left);
    case (operation)
      OPERATION_ADD: result = left + right;
      OPERATION_AND: result = left & right;
      OPERATION_OR: result = left | right;
      OPERATION_XOR: result = left ^ right;
      OPERATION_SIGNED_MIN, OPERATION_UNSIGNED_MIN: result = right_below ? right : left;
      OPERATION_SIGNED_MAX, OPERATION_UNSIGNED_MAX: result = right_below ? left : right;
      default: result = left;
    endcase
    return size_mask(size, result);
  endfunction

endpackage
