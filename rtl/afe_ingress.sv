// Request registers at the pins, the eight-entry ingress queue and its credits.
module afe_ingress
  import afe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic [191:0] req_data,
  output logic         req_credit,
  output logic         lookup_valid,
  output request_t     lookup_request,
  input  logic         lookup_accept,
  output logic         count_request
);

  logic         pin_valid;
  logic [191:0] pin_data;
  request_t     pin_request;
  request_t     queue_entry [INGRESS_ENTRIES];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   queue_count;
  logic         queue_empty;
  logic         stored;
  logic         popped;
  logic [3:0]   credits_owed;
  logic [36:0]  head_word;
  request_t     head_entry;
  request_t     next_entry;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset)
      pin_valid <= 1'b0;
    else
      pin_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    pin_data <= req_data;
  end

  assign count_request = pin_valid;

  // FIELD DECODE
  always_comb begin
    pin_request.word_address = pin_data[39:3];
    pin_request.size = pin_data[172];
    pin_request.bit2 = pin_data[2] && !pin_data[172];
    pin_request.operation = pin_data[171:168];
    pin_request.ordered = pin_data[174:173] != 2'd0;
    pin_request.tag = pin_data[191:176];
    pin_request.operand = size_mask(pin_data[172], pin_data[103:40]);
    pin_request.compare = size_mask(pin_data[172], pin_data[167:104]);
  end

  // QUEUE
  // The pin register is written into the queue slot at the write pointer in every request
  // cycle; the pointer moves only when the lookup did not take the request straight away.
  assign queue_empty = queue_count == 4'd0;
  assign lookup_valid = !queue_empty || pin_valid;

  assign head_entry = queue_entry[read_pointer];
  assign next_entry = queue_entry[read_pointer + 3'd1];

  always_comb begin
    lookup_request = queue_empty ? pin_request : head_entry;
    lookup_request.word_address = queue_empty ? pin_request.word_address : head_word;
  end
  assign stored = pin_valid && !(queue_empty && lookup_accept);
  assign popped = !queue_empty && lookup_accept;

  for (genvar entry = 0; entry < INGRESS_ENTRIES; entry++) begin : queue_storage
    logic     entry_clk;
    request_t stored_request;

    afe_clock_gate entry_gate (
      .clk         (clk),
      .enable      (reset || (pin_valid && write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_request <= pin_request;
    end

    assign queue_entry[entry] = stored_request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (stored)
        write_pointer <= write_pointer + 3'd1;
      if (popped)
        read_pointer <= read_pointer + 3'd1;
      queue_count <= queue_count + {3'd0, stored} - {3'd0, popped};
    end
  end

  // The head's word address has its own register, so that the 64-way compare starts at
  // flops and one select.
  always_ff @(posedge clk) begin
    if (popped && queue_count > 4'd1)
      head_word <= next_entry.word_address;
    else if (popped || queue_empty)
      head_word <= pin_request.word_address;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(stored && !popped && queue_count == 4'(INGRESS_ENTRIES)));
      assert (queue_empty || head_word == head_entry.word_address);
    end
  end

  // CREDITS
  // Reset leaves eight credits owed, so the sender gets its count back after every reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 4'(INGRESS_ENTRIES);
      req_credit <= 1'b0;
    end else begin
      req_credit <= credits_owed != 4'd0;
      credits_owed <= credits_owed - {3'd0, credits_owed != 4'd0} + {3'd0, lookup_accept};
    end
  end

endmodule
