package afe_ref_model;

  // OPERATIONS
  localparam logic [3:0] OP_ADD  = 4'd0;
  localparam logic [3:0] OP_AND  = 4'd1;
  localparam logic [3:0] OP_OR   = 4'd2;
  localparam logic [3:0] OP_XOR  = 4'd3;
  localparam logic [3:0] OP_SMIN = 4'd4;
  localparam logic [3:0] OP_SMAX = 4'd5;
  localparam logic [3:0] OP_UMIN = 4'd6;
  localparam logic [3:0] OP_UMAX = 4'd7;
  localparam logic [3:0] OP_XCHG = 4'd8;
  localparam logic [3:0] OP_CAS  = 4'd9;

  // COUNTERS
  localparam int COUNT_REQ   = 0;
  localparam int COUNT_RMW   = 1;
  localparam int COUNT_RSP   = 2;
  localparam int COUNT_FOLD  = 3;
  localparam int COUNT_DROP  = 4;
  localparam int COUNT_ERROR = 5;

  localparam logic [7:0] ADDR_MERGE_EN = 8'h00;

  function automatic logic [7:0] counter_address(input int index);
    return 8'h10 + 8'(index * 4);
  endfunction

  function automatic int counter_index(input logic [7:0] address);
    if (address >= 8'h10 && address <= 8'h24 && address[1:0] == 2'b00)
      return int'((address - 8'h10) >> 2);
    return -1;
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      COUNT_REQ:   return "REQ_COUNT";
      COUNT_RMW:   return "RMW_COUNT";
      COUNT_RSP:   return "RSP_COUNT";
      COUNT_FOLD:  return "FOLD_COUNT";
      COUNT_DROP:  return "DROP_COUNT";
      default:     return "ERROR_COUNT";
    endcase
  endfunction

  // ARITHMETIC OF ONE UPDATE
  function automatic logic [63:0] narrow(input logic size, input logic [63:0] value);
    return size ? value : {32'b0, value[31:0]};
  endfunction

  function automatic logic [63:0] update(input logic [3:0] operation, input logic size,
                                         input logic [63:0] current, input logic [63:0] operand,
                                         input logic [63:0] compare);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] result;
    logic less_signed;
    logic less_unsigned;
    a = narrow(size, current);
    b = narrow(size, operand);
    c = narrow(size, compare);
    less_unsigned = a < b;
    less_signed = size ? ($signed(a) < $signed(b)) : ($signed(a[31:0]) < $signed(b[31:0]));
    case (operation)
      OP_ADD:  result = a + b;
      OP_AND:  result = a & b;
      OP_OR:   result = a | b;
      OP_XOR:  result = a ^ b;
      OP_SMIN: result = less_signed ? a : b;
      OP_SMAX: result = less_signed ? b : a;
      OP_UMIN: result = less_unsigned ? a : b;
      OP_UMAX: result = less_unsigned ? b : a;
      OP_XCHG: result = b;
      OP_CAS:  result = (a == c) ? b : a;
      default: result = a;
    endcase
    return narrow(size, result);
  endfunction

  // 32-BIT HALVES OF A WORD
  function automatic logic [63:0] word_part(input logic size, input logic bit2, input logic [63:0] word_value);
    if (size)
      return word_value;
    return bit2 ? {32'b0, word_value[63:32]} : {32'b0, word_value[31:0]};
  endfunction

  function automatic logic [63:0] word_merge(input logic size, input logic bit2, input logic [63:0] word_value,
                                             input logic [63:0] part);
    if (size)
      return part;
    return bit2 ? {part[31:0], word_value[31:0]} : {word_value[63:32], part[31:0]};
  endfunction

endpackage
