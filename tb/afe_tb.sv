`timescale 1ns/1ps

module afe_tb;
  import afe_ref_model::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [191:0] req_data = '0;
  wire          req_credit;
  wire          rmw_valid;
  wire  [179:0] rmw_data;
  logic         rmw_ready = 1'b0;
  logic         ret_valid = 1'b0;
  logic [71:0]  ret_data = '0;
  wire          rsp_valid;
  wire  [83:0]  rsp_data;
  logic         rsp_ready = 1'b0;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  afe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .rmw_valid  (rmw_valid),
    .rmw_data   (rmw_data),
    .rmw_ready  (rmw_ready),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  int    seed = 0;
  real   period_ns = 1.25;
  real   cfg_period_ns = 10.0;
  real   cfg_phase_ns = 1.071;
  longint period_ps = 1250;
  int    error_count = 0;
  bit    run_finished = 1'b0;

  // PSEUDO-RANDOM NUMBERS
  // Own generator, so a run repeats exactly from its seed whatever the simulator does to $urandom.
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic logic [63:0] rand_dense();
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    a = rand64();
    b = rand64();
    c = rand64();
    return a | b | c;
  endfunction

  function automatic logic [63:0] rand_sparse();
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    a = rand64();
    b = rand64();
    c = rand64();
    return a & b & c;
  endfunction

  function automatic int urange(input int low, input int high);
    logic [63:0] r;
    r = rand64();
    return low + int'(r % 64'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return urange(0, 99) < percent;
  endfunction

  // $realtime goes through a real variable: inside an expression Verilator takes it in whole ns.
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // REPORTING
  longint edge_count = 0;       // clk edges seen so far
  longint cfg_edge_count = 0;   // cfg_clk edges seen so far

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL [%0.3f ns, clk edge %0d] %s", $realtime, edge_count, message);
    if (error_count >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  endfunction

  // OPS, RMWS AND WORDS
  typedef struct {
    longint      word;
    logic [39:0] address;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [3:0]  operation;
    logic        size;
    logic [1:0]  order;
    logic [15:0] tag;
    longint      accept_edge;
    longint      accept_ps;
    int          rmw;
    int          lane;
    bit          accepted;
    bit          answered;
    bit          dropped;
    bit          uncontended;
    bit          probe;
    int          latency;
    int          allowance;
    logic [63:0] expect_value;
    bit          expect_error;
    bit          expect_folded;
  } op_t;

  typedef struct {
    longint       word;
    logic [179:0] data;
    int           group;
    int           count;
    logic [3:0][31:0] lane_op;
    longint       visible_edge;
    longint       take_edge;
    longint       return_edge;
    bit           taken;
    bit           returned;
    bit           error;
    bit           dropped;
  } rmw_t;

  typedef int id_queue_t[$];

  op_t       ops[$];
  rmw_t      rmws[$];
  id_queue_t word_waiting[longint];    // accepted ops not yet carried by an RMW, in arrival order
  id_queue_t word_open[longint];       // accepted ops without a response, in arrival order
  bit        word_in_flight[longint];
  longint    word_last_return[longint];
  longint    word_last_take[longint];
  id_queue_t tag_live[int];
  int        live_ops = 0;
  int        dropped_ops = 0;
  int        answered_ops = 0;

  // BANK
  logic [63:0] memory[longint];
  logic [63:0] ref_memory[longint];    // request-order view, used to pick compare values that hit
  int          slot_rmw[128];
  int          return_plan[longint];   // clk edge -> RMW
  logic [71:0] stale_plan[longint];    // clk edge -> stale return
  int          bank_outstanding = 0;
  int          bank_latency_min = 24;
  int          bank_latency_max = 24;
  int          error_percent = 0;
  int          ret_drive_rmw = -1;
  bit          ret_drive_stale = 1'b0;
  int          max_bank_outstanding = 0;
  int          groups_open = 0;        // transferred RMWs with a response still owed
  int          max_groups_open = 0;
  logic [63:0] rmw_old_value[int];     // what the bank read at each transfer

  // COUNTS KEPT BY THE BENCH
  int unsigned count[6];
  int unsigned history[6][4096];
  int          fold_seen[8][2][5];     // RMWs by operation, size and op count

  // REQUEST SIDE
  typedef struct {
    longint      word;
    logic        bit2;
    logic        size;
    logic [3:0]  operation;
    logic [1:0]  order;
    bit          fixed_operand;
    logic [63:0] operand;
    bit          fixed_compare;
    logic [63:0] compare;
    bit          fixed_tag;
    logic [15:0] tag;
    longint      not_before;
    bit          probe;
    int          gap_after;    // cycles without requests after this one
  } request_t;

  request_t send_queue[$];
  int       credits = 0;
  int       credits_since_reset = 0;
  int       accepted_since_reset = 0;
  int       pending_send = -1;
  longint   send_hold_until = 0;
  int       next_tag = 0;
  longint   last_withhold_edge = -1;
  longint   last_accept_edge = -1;
  longint   first_accept_after_reset = -1;
  int       rmw_ready_percent = 100;
  int       rsp_ready_percent = 100;
  int       credit_use_percent = 100;
  bit       rmw_hold_low = 1'b0;
  bit       rsp_hold_low = 1'b0;
  longint   fresh_counter = 1;
  longint   hot_base = 0;

  logic [63:0] operand_history[longint][$];
  logic [63:0] monotone[longint];

  // OUTPUT TRACKING
  bit           rmw_waiting = 1'b0;
  logic [179:0] rmw_waiting_data;
  int           rmw_current = -1;
  bit           rsp_waiting = 1'b0;
  logic [83:0]  rsp_waiting_data;
  bit           visible_new[4096];

  // RESET MODEL OF THE CLK DOMAIN
  bit     clk_sync1 = 1'b0;
  bit     clk_sync2 = 1'b0;
  bit     clk_reset1 = 1'b0;
  bit     clk_reset2 = 1'b0;
  bit     clk_in_reset = 1'b0;
  bit     clk_prev_in_reset = 1'b0;
  bit     clk_armed = 1'b0;
  bit     rst_n_prev_edge = 1'b0;
  longint r0_edge = -1;
  longint e2_edge = -1;
  longint rst_fall_ps = -1;
  longint clk_fall_edge = -1;    // last clk edge before rst_n fell
  int     clk_resets = 0;

  // MEASUREMENT
  longint window_start = -1;
  longint window_end = -1;
  int     window_req = 0;
  int     window_rmw = 0;
  int     window_rsp = 0;
  int     max_uncontended_latency = -1;
  int     uncontended_requests = 0;
  longint last_progress_edge = 0;
  int     held_total = 0;            // edges with rmw_valid high and rmw_ready low
  int     held_by_edge[longint];

  // MERGE ENABLES
  logic [7:0] merge_en_value = 8'hFF;
  longint     enable_open_ps[8][$];
  longint     enable_close_ps[8][$];
  bit         enable_is_open[8];
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  function automatic void enable_open(input int c, input longint t);
    if (!enable_is_open[c]) begin
      enable_open_ps[c].push_back(t);
      enable_close_ps[c].push_back(NEVER);
      enable_is_open[c] = 1'b1;
    end
  endfunction

  function automatic void enable_close(input int c, input longint t);
    if (enable_is_open[c]) begin
      enable_close_ps[c][enable_close_ps[c].size() - 1] = t;
      enable_is_open[c] = 1'b0;
    end
  endfunction

  function automatic bit possibly_enabled(input int c, input longint t0, input longint t1);
    for (int i = 0; i < enable_open_ps[c].size(); i++)
      if (enable_open_ps[c][i] <= t1 && enable_close_ps[c][i] >= t0)
        return 1'b1;
    return 1'b0;
  endfunction

  // REGISTER PORT STATE
  typedef struct {
    bit          we;
    logic [7:0]  address;
    logic [31:0] wdata;
    int          id;
  } csr_access_t;

  csr_access_t csr_queue[$];
  csr_access_t csr_current;
  bit          csr_active = 1'b0;
  bit          csr_sampled = 1'b0;
  bit          csr_abandon = 1'b0;
  bit          csr_hold_across_reset = 1'b0;
  longint      csr_sample_cfg_edge = 0;
  longint      csr_sample_clk_edge = 0;
  longint      csr_start_ps = 0;
  bit          csr_saw_clk_reset = 1'b0;
  longint      csr_seen_release_edge = -1;
  bit          csr_ack_prev = 1'b0;
  int          csr_next_id = 0;
  int          csr_done_id = -1;
  logic [31:0] csr_result[int];
  int          csr_latency[int];

  bit     cfg_sync1 = 1'b0;
  bit     cfg_sync2 = 1'b0;
  bit     cfg_reset1 = 1'b0;
  bit     cfg_reset2 = 1'b0;
  bit     cfg_in_reset = 1'b0;
  bit     cfg_prev_in_reset = 1'b0;
  bit     cfg_armed = 1'b0;
  bit     seen_sync1 = 1'b0;
  bit     seen_sync2 = 1'b0;
  bit     seen_now = 1'b1;
  bit     seen_prev = 1'b1;
  int     seen_edges = 0;            // cfg_clk edges in a row at which the clk reset is seen

  // BANK MEMORY
  function automatic void memory_touch(input longint w);
    if (!memory.exists(w)) begin
      memory[w] = rand64();
      ref_memory[w] = memory[w];
    end
  endfunction

  // OPERAND GENERATION
  // Operands of and, or, min and max are drawn so that every op changes the fold of the three ops before
  // it on the same word and class. The op count of an RMW then follows from its operand alone.
  function automatic int pick_bit(input logic [63:0] candidates, input int width);
    int start;
    start = urange(0, width - 1);
    for (int i = 0; i < width; i++)
      if (candidates[(start + i) % width])
        return (start + i) % width;
    return start;
  endfunction

  function automatic logic [63:0] make_operand(input longint w, input logic [3:0] operation, input logic size,
                                               input logic bit2);
    longint      key;
    logic [63:0] mask;
    logic [63:0] value;
    logic [63:0] common;
    logic [63:0] span;
    logic [63:0] step;
    int          width;
    int          b;
    logic [63:0] past[$];
    key = (w << 6) | longint'({operation, size, bit2});
    width = size ? 64 : 32;
    mask = size ? '1 : 64'h0000_0000_FFFF_FFFF;
    case (operation)
      OP_AND: begin
        value = rand_dense();
        common = mask;
        past = operand_history.exists(key) ? operand_history[key] : past;
        foreach (past[i]) common &= past[i];
        b = pick_bit(common, width);
        value[b] = 1'b0;
      end
      OP_OR: begin
        value = rand_sparse();
        common = mask;
        past = operand_history.exists(key) ? operand_history[key] : past;
        foreach (past[i]) common &= ~past[i];
        b = pick_bit(common, width);
        value[b] = 1'b1;
      end
      OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX: begin
        if (!monotone.exists(key)) begin
          span = size ? (rand64() & 64'h0FFF_FFFF_FFFF_FFFF) : (rand64() & 64'h0FFF_FFFF);
          case (operation)
            OP_UMAX: monotone[key] = span;
            OP_UMIN: monotone[key] = narrow(size, mask - span);
            OP_SMAX: monotone[key] = narrow(size, 64'(0) - span);
            default: monotone[key] = span;
          endcase
        end
        step = 64'd1 + (size ? (rand64() & 64'hFF_FFFF) : (rand64() & 64'hFFF));
        if (operation == OP_UMAX || operation == OP_SMAX)
          monotone[key] = narrow(size, monotone[key] + step);
        else
          monotone[key] = narrow(size, monotone[key] - step);
        value = monotone[key];
      end
      default: begin
        value = rand64();
        if ((value & mask) == 0)
          value = value | 64'd1;
      end
    endcase
    operand_history[key].push_back(value & mask);
    if (operand_history[key].size() > 3)
      void'(operand_history[key].pop_front());
    if (!size)
      value[63:32] = rand64() >> 32;
    return value;
  endfunction

  // TAGS
  function automatic logic [15:0] allocate_tag();
    for (int i = 0; i < 65536; i++) begin
      logic [15:0] t;
      t = 16'(next_tag);
      next_tag = (next_tag + 1) % 65536;
      if (!tag_live.exists(int'(t)) || tag_live[int'(t)].size() == 0)
        return t;
    end
    return 16'(next_tag);
  endfunction

  function automatic void tag_forget(input int id);
    int t;
    t = int'(ops[id].tag);
    if (!tag_live.exists(t))
      return;
    for (int i = 0; i < tag_live[t].size(); i++)
      if (tag_live[t][i] == id) begin
        tag_live[t].delete(i);
        break;
      end
  endfunction

  // REQUEST DRIVER
  function automatic logic eff_bit2(input op_t o);
    return o.size ? 1'b0 : o.address[2];
  endfunction

  function automatic void send_request(input request_t r);
    op_t         o;
    logic [7:0]  opcode;
    logic [63:0] reference;
    logic [63:0] part;
    o = '{default: '0};
    o.word = r.word;
    o.size = r.size;
    o.operation = r.operation;
    o.order = r.order;
    o.address = {r.word[36:0], 3'b000};
    if (r.size)
      o.address[2:0] = 3'(rand64());
    else
      o.address[2:0] = {r.bit2, 2'(rand64() & 2'h3)};
    memory_touch(r.word);
    o.operand = r.fixed_operand ? r.operand : make_operand(r.word, r.operation, r.size, r.size ? 1'b0 : r.bit2);
    reference = word_part(r.size, eff_bit2(o), ref_memory[r.word]);
    if (r.fixed_compare)
      o.compare = r.compare;
    else if (r.operation == OP_CAS && chance(60))
      o.compare = r.size ? reference : {rand64() >> 32, reference[31:0]};
    else
      o.compare = rand64();
    o.tag = r.fixed_tag ? r.tag : allocate_tag();
    o.rmw = -1;
    o.probe = r.probe;
    o.latency = -1;
    ref_memory[r.word] = word_merge(r.size, eff_bit2(o), ref_memory[r.word],
                                    update(r.operation, r.size, reference, o.operand, o.compare));
    opcode = {1'(rand64() & 1), r.order, r.size, r.operation};
    ops.push_back(o);
    pending_send = ops.size() - 1;
    tag_live[int'(o.tag)].push_back(pending_send);
    req_valid = 1'b1;
    req_data = {o.tag, opcode, o.compare, o.operand, o.address};
  endfunction

  function automatic void clk_drive();
    longint next_edge;
    next_edge = edge_count + 1;
    req_valid = 1'b0;
    req_data = {rand64(), rand_dense(), rand_sparse()};
    pending_send = -1;
    if (rst_n && clk_armed && !clk_in_reset && credits > 0 && send_queue.size() > 0 &&
        send_queue[0].not_before <= next_edge && send_hold_until <= next_edge) begin
      if (chance(credit_use_percent)) begin
        send_hold_until = next_edge + 1 + send_queue[0].gap_after;
        send_request(send_queue.pop_front());
        credits--;
      end else begin
        last_withhold_edge = next_edge;
      end
    end

    rmw_ready = !rmw_hold_low && chance(rmw_ready_percent);
    rsp_ready = !rsp_hold_low && chance(rsp_ready_percent);
    if (!rmw_ready || !rsp_ready)
      last_withhold_edge = next_edge;

    ret_valid = 1'b0;
    ret_data = 72'({rand_dense(), rand64()});
    ret_drive_rmw = -1;
    ret_drive_stale = 1'b0;
    if (return_plan.exists(next_edge)) begin
      int          r;
      logic [63:0] value;
      r = return_plan[next_edge];
      return_plan.delete(next_edge);
      if (rmws[r].error)
        value = rmws[r].data[172] ? rand64() : (rand64() >> 32);
      else
        value = rmw_old_value[r];
      ret_valid = 1'b1;
      ret_data = {rmws[r].error, 7'(rmws[r].group), value};
      ret_drive_rmw = r;
    end else if (stale_plan.exists(next_edge)) begin
      ret_valid = 1'b1;
      ret_data = stale_plan[next_edge];
      stale_plan.delete(next_edge);
      ret_drive_stale = 1'b1;
    end
  endfunction


  // RMW CHECKS
  function automatic bit foldable(input op_t o);
    return o.order == 2'd0 && o.operation <= OP_UMAX;
  endfunction

  function automatic string describe_op(input int id);
    return $sformatf("op %0d (tag %h, word %h, addr %h, operation %0d, size %0d, order %0d, operand %h)",
                     id, ops[id].tag, ops[id].word, ops[id].address, ops[id].operation, ops[id].size,
                     ops[id].order, ops[id].operand);
  endfunction

  function automatic int rmw_appears(input logic [179:0] d);
    rmw_t        r;
    logic [39:0] address;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [3:0]  operation;
    logic        size;
    int          group;
    longint      w;
    int          head;
    op_t         h;
    int          limit;
    int          n;
    int          match_count;
    logic [63:0] folded;
    logic [63:0] fold_at[5];
    longint      last_accept_ps;
    int          id;

    address = d[39:0];
    operand = d[103:40];
    compare = d[167:104];
    operation = d[171:168];
    size = d[172];
    group = int'(d[179:173]);
    w = longint'(address[39:3]);

    r = '{default: '0};
    r.word = w;
    r.data = d;
    r.group = group;
    r.visible_edge = edge_count;
    visible_new[edge_count % 4096] = 1'b1;

    if (size && address[2:0] != 3'b000)
      fail($sformatf("64-bit RMW address %h has bits 2:0 set", address));
    if (!size && address[1:0] != 2'b00)
      fail($sformatf("32-bit RMW address %h has bits 1:0 set", address));
    if (!size && (operand[63:32] != 0 || compare[63:32] != 0))
      fail($sformatf("32-bit RMW carries upper bits: operand %h compare %h", operand, compare));
    if (slot_rmw[group] >= 0)
      fail($sformatf("group slot %0d reused while RMW %0d is outstanding", group, slot_rmw[group]));
    if (word_in_flight.exists(w) && word_in_flight[w])
      fail($sformatf("second RMW of word %h while one is in flight: %h", w, d));
    if (word_last_return.exists(w) && word_last_return[w] >= edge_count)
      fail($sformatf("RMW of word %h visible at the edge of its previous return", w));

    if (!word_waiting.exists(w) || word_waiting[w].size() == 0) begin
      fail($sformatf("RMW for word %h with no waiting op: %h", w, d));
      rmws.push_back(r);
      return rmws.size() - 1;
    end

    head = word_waiting[w][0];
    h = ops[head];
    if (operation != h.operation || size != h.size || (!size && address[2] != eff_bit2(h)) ||
        compare != narrow(size, h.compare))
      fail($sformatf("RMW %h does not start with the next op of its word, %s", d, describe_op(head)));

    // op count from the folded operand
    limit = 1;
    if (foldable(h))
      for (int k = 1; k < 4 && k < word_waiting[w].size(); k++) begin
        op_t o;
        o = ops[word_waiting[w][k]];
        if (!foldable(o) || o.operation != h.operation || o.size != h.size || eff_bit2(o) != eff_bit2(h))
          break;
        limit = k + 1;
      end
    folded = narrow(h.size, h.operand);
    fold_at[1] = folded;
    for (int k = 1; k < limit; k++) begin
      folded = update(h.operation, h.size, folded, ops[word_waiting[w][k]].operand, 64'd0);
      fold_at[k + 1] = folded;
    end
    match_count = 0;
    n = 0;
    for (int k = 1; k <= limit; k++)
      if (fold_at[k] == operand) begin
        match_count++;
        if (n == 0)
          n = k;
      end
    if (match_count == 0) begin
      fail($sformatf("RMW operand %h match_count no fold of the next %0d ops of word %h (head %s, fold of all %h)",
                     operand, limit, w, describe_op(head), fold_at[limit]));
      n = 1;
    end else if (match_count > 1) begin
      fail($sformatf("testbench: RMW operand %h of word %h match_count %0d op counts", operand, w, match_count));
    end

    if (n > 1) begin
      last_accept_ps = ops[word_waiting[w][n - 1]].accept_ps;
      if (!possibly_enabled(int'(h.operation), last_accept_ps, now_ps() - 4 * period_ps))
        fail($sformatf("RMW of word %h folds %0d ops of operation %0d while MERGE_EN bit %0d is clear",
                       w, n, h.operation, h.operation));
    end

    r.count = n;
    for (int k = 0; k < n; k++) begin
      id = word_waiting[w].pop_front();
      r.lane_op[k] = id;
      ops[id].rmw = rmws.size();
      ops[id].lane = k;
      ops[id].latency = int'(edge_count - ops[id].accept_edge);
    end
    rmws.push_back(r);

    // latency of the head
    id = r.lane_op[0];
    begin
      int allowance;
      allowance = 0;
      for (longint e = ops[id].accept_edge + 9; e < edge_count; e++)
        if (visible_new[e % 4096])
          allowance++;
      ops[id].allowance = allowance;
    end
    if (ops[id].uncontended && last_withhold_edge < ops[id].accept_edge) begin
      uncontended_requests++;
      if (ops[id].latency > max_uncontended_latency)
        max_uncontended_latency = ops[id].latency;
    end

    if (h.operation <= OP_UMAX)
      fold_seen[h.operation][h.size][n]++;
    return rmws.size() - 1;
  endfunction

  function automatic void bank_take(input int r);
    longint      w;
    logic [179:0] d;
    logic [63:0] old_word;
    logic [63:0] part;
    logic        size;
    logic        bit2;
    logic [63:0] value;
    int          latency;
    longint      due;
    bit          placed;

    d = rmws[r].data;
    w = rmws[r].word;
    size = d[172];
    bit2 = size ? 1'b0 : d[2];
    rmws[r].taken = 1'b1;
    rmws[r].take_edge = edge_count;
    bank_outstanding++;
    if (bank_outstanding > 40)
      fail($sformatf("%0d RMWs outstanding at the bank, more than 40", bank_outstanding));
    if (bank_outstanding > max_bank_outstanding)
      max_bank_outstanding = bank_outstanding;
    if (slot_rmw[rmws[r].group] < 0)
      slot_rmw[rmws[r].group] = r;
    word_in_flight[w] = 1'b1;
    word_last_take[w] = edge_count;
    count[COUNT_RMW]++;
    if (rmws[r].count > 1)
      count[COUNT_FOLD] += rmws[r].count - 1;
    if (edge_count >= window_start && edge_count < window_end)
      window_rmw++;
    if (rmws[r].count > 0) begin
      groups_open++;
      if (groups_open > max_groups_open)
        max_groups_open = groups_open;
    end

    memory_touch(w);
    old_word = memory[w];
    part = word_part(size, bit2, old_word);
    rmws[r].error = chance(error_percent);
    if (!rmws[r].error)
      memory[w] = word_merge(size, bit2, old_word, update(d[171:168], size, part, d[103:40], d[167:104]));
    rmw_old_value[r] = part;

    value = part;
    for (int k = 0; k < rmws[r].count; k++) begin
      int id;
      id = rmws[r].lane_op[k];
      ops[id].expect_value = rmws[r].error ? 64'd0 : value;
      ops[id].expect_error = rmws[r].error;
      ops[id].expect_folded = rmws[r].count > 1;
      value = update(ops[id].operation, size, value, ops[id].operand, ops[id].compare);
    end

    latency = urange(bank_latency_min, bank_latency_max);
    placed = 1'b0;
    for (int l = latency; l <= 32 && !placed; l++) begin
      due = edge_count + l;
      if (!return_plan.exists(due) && !stale_plan.exists(due)) begin
        return_plan[due] = r;
        placed = 1'b1;
      end
    end
    for (int l = latency - 1; l >= 1 && !placed; l--) begin
      due = edge_count + l;
      if (!return_plan.exists(due) && !stale_plan.exists(due)) begin
        return_plan[due] = r;
        placed = 1'b1;
      end
    end
    if (!placed)
      fail("testbench: no return slot within 32 cycles");
  endfunction

  function automatic void observe_rmw();
    if (rmw_waiting && !rmw_valid)
      fail($sformatf("rmw_valid fell before the transfer of %h", rmw_waiting_data));
    if (rmw_waiting && rmw_valid && rmw_data != rmw_waiting_data)
      fail($sformatf("rmw_data changed while waiting: %h then %h", rmw_waiting_data, rmw_data));
    if (rmw_valid) begin
      if (!rmw_waiting || rmw_data != rmw_waiting_data)
        rmw_current = rmw_appears(rmw_data);
      if (rmw_ready) begin
        bank_take(rmw_current);
        rmw_waiting = 1'b0;
        last_progress_edge = edge_count;
      end else begin
        rmw_waiting = 1'b1;
        rmw_waiting_data = rmw_data;
      end
    end else begin
      rmw_waiting = 1'b0;
    end
  endfunction

  // RESPONSE CHECKS
  function automatic void check_response(input logic [83:0] d);
    int          t;
    int          chosen;
    int          fallback;
    logic [63:0] value;
    value = d[63:0];
    t = int'(d[79:64]);
    if (d[83:82] != 2'b00)
      fail($sformatf("response bits 83:82 not zero: %h", d));
    chosen = -1;
    fallback = -1;
    if (tag_live.exists(t))
      for (int i = 0; i < tag_live[t].size(); i++) begin
        int     id;
        longint w;
        id = tag_live[t][i];
        w = ops[id].word;
        if (!ops[id].accepted || ops[id].rmw < 0 || !rmws[ops[id].rmw].returned)
          continue;
        if (rmws[ops[id].rmw].return_edge >= edge_count)
          continue;
        if (word_open[w].size() == 0 || word_open[w][0] != id)
          continue;
        if (fallback < 0)
          fallback = id;
        if (value == ops[id].expect_value && d[80] == ops[id].expect_error && d[81] == ops[id].expect_folded) begin
          chosen = id;
          break;
        end
      end
    if (chosen < 0 && fallback < 0) begin
      string why;
      why = "no live op carries this tag";
      if (tag_live.exists(t) && tag_live[t].size() > 0) begin
        int id;
        id = tag_live[t][0];
        if (ops[id].rmw < 0)
          why = $sformatf("its op has not been carried by an RMW: %s", describe_op(id));
        else if (!rmws[ops[id].rmw].returned)
          why = $sformatf("the return of its RMW has not come: %s", describe_op(id));
        else
          why = $sformatf("an older op of its word has no response yet: %s, oldest open %s", describe_op(id),
                          describe_op(word_open[ops[id].word][0]));
      end
      fail($sformatf("response %h with tag %h is not expected: %s", d, d[79:64], why));
      return;
    end
    if (chosen < 0) begin
      chosen = fallback;
      fail($sformatf("response for %s: value %h error %0d folded %0d, expected value %h error %0d folded %0d",
                     describe_op(chosen), value, d[80], d[81], ops[chosen].expect_value, ops[chosen].expect_error,
                     ops[chosen].expect_folded));
    end
    ops[chosen].answered = 1'b1;
    void'(word_open[ops[chosen].word].pop_front());
    tag_forget(chosen);
    live_ops--;
    answered_ops++;
    count[COUNT_RSP]++;
    if (edge_count >= window_start && edge_count < window_end)
      window_rsp++;
    if (ops[chosen].lane == rmws[ops[chosen].rmw].count - 1)
      groups_open--;
    last_progress_edge = edge_count;
  endfunction

  function automatic void observe_rsp();
    if (rsp_waiting && !rsp_valid)
      fail($sformatf("rsp_valid fell before the transfer of %h", rsp_waiting_data));
    if (rsp_waiting && rsp_valid && rsp_data != rsp_waiting_data)
      fail($sformatf("rsp_data changed while waiting: %h then %h", rsp_waiting_data, rsp_data));
    if (rsp_valid && rsp_ready) begin
      check_response(rsp_data);
      rsp_waiting = 1'b0;
    end else begin
      rsp_waiting = rsp_valid;
      rsp_waiting_data = rsp_data;
    end
  endfunction

  // RETURNS, REQUESTS AND CREDITS
  function automatic void observe_return(input bit taken);
    int group;
    if (!ret_valid)
      return;
    group = int'(ret_data[70:64]);
    if (ret_drive_rmw >= 0) begin
      int     r;
      longint w;
      r = ret_drive_rmw;
      w = rmws[r].word;
      if (slot_rmw[group] == r) begin
        slot_rmw[group] = -1;
        bank_outstanding--;
      end
      if (!taken)
        return;
      if (rmws[r].dropped) begin
        fail("testbench: return of an RMW dropped by reset came outside reset");
        return;
      end
      rmws[r].returned = 1'b1;
      rmws[r].return_edge = edge_count;
      word_in_flight[w] = 1'b0;
      word_last_return[w] = edge_count;
      if (rmws[r].error)
        count[COUNT_ERROR]++;
      last_progress_edge = edge_count;
    end else if (ret_drive_stale && taken) begin
      // A slot transferred at this same edge is not outstanding yet, since a return comes 1 to 32 cycles later.
      if (slot_rmw[group] >= 0 && rmws[slot_rmw[group]].take_edge < edge_count)
        fail("testbench: stale return sent for an outstanding slot");
      count[COUNT_DROP]++;
    end
  endfunction

  function automatic void observe_request();
    int     id;
    longint w;
    if (!req_valid)
      return;
    id = pending_send;
    if (id < 0) begin
      fail("testbench: req_valid without a request record");
      return;
    end
    w = ops[id].word;
    ops[id].accepted = 1'b1;
    ops[id].accept_edge = edge_count;
    ops[id].accept_ps = now_ps();
    ops[id].uncontended = !word_open.exists(w) || word_open[w].size() == 0;
    word_waiting[w].push_back(id);
    word_open[w].push_back(id);
    live_ops++;
    count[COUNT_REQ]++;
    accepted_since_reset++;
    last_accept_edge = edge_count;
    if (first_accept_after_reset < 0)
      first_accept_after_reset = edge_count;
    if (edge_count >= window_start && edge_count < window_end)
      window_req++;
    last_progress_edge = edge_count;
  endfunction

  function automatic void observe_credit();
    if (r0_edge >= 0 && edge_count >= r0_edge + 5 && edge_count <= r0_edge + 12) begin
      if (!req_credit)
        fail($sformatf("req_credit low at R%0d, expected the eight start-up credits at R5 to R12",
                       edge_count - r0_edge));
    end
    if (!rst_n || clk_in_reset || clk_prev_in_reset || !req_credit)
      return;
    credits++;
    credits_since_reset++;
    if (credits > 8)
      fail($sformatf("sender holds %0d credits, more than the 8 ingress entries", credits));
    if (credits_since_reset > 8 + accepted_since_reset)
      fail($sformatf("%0d credits since reset for %0d requests", credits_since_reset, accepted_since_reset));
  endfunction

  // Everything in flight is dropped at E2, after the outputs of that edge have been taken.
  function automatic void enter_clk_reset();
    foreach (word_open[w]) begin
      id_queue_t open_ops;
      open_ops = word_open[w];
      foreach (open_ops[i]) begin
        int id;
        id = open_ops[i];
        ops[id].dropped = 1'b1;
        tag_forget(id);
        dropped_ops++;
      end
    end
    word_open.delete();
    word_waiting.delete();
    word_in_flight.delete();
    live_ops = 0;
    groups_open = 0;
    foreach (rmws[r])
      if (!rmws[r].returned)
        rmws[r].dropped = 1'b1;
    rmw_waiting = 1'b0;
    rsp_waiting = 1'b0;
    for (int c = 0; c < 6; c++)
      count[c] = 0;
    credits = 0;
    credits_since_reset = 0;
    accepted_since_reset = 0;
    first_accept_after_reset = -1;
    e2_edge = edge_count;
    clk_resets++;
    foreach (memory[w])
      ref_memory[w] = memory[w];
  endfunction

  function automatic void clk_edge();
    bit sync_before;
    edge_count++;
    visible_new[edge_count % 4096] = 1'b0;
    clk_prev_in_reset = clk_in_reset;
    clk_in_reset = clk_reset2;
    sync_before = rst_n ? clk_sync2 : 1'b0;
    clk_reset2 = clk_reset1;
    clk_reset1 = !sync_before;
    clk_sync2 = rst_n ? clk_sync1 : 1'b0;
    clk_sync1 = rst_n;
    if (rst_n && !rst_n_prev_edge)
      r0_edge = edge_count;
    rst_n_prev_edge = rst_n;

    if (!clk_armed) begin
      if (clk_in_reset) begin
        enter_clk_reset();
        clk_armed = 1'b1;
      end
    end else begin
      if (clk_prev_in_reset) begin
        if (rmw_valid || rsp_valid || req_credit)
          fail($sformatf("outputs not low in reset: rmw_valid %0d rsp_valid %0d req_credit %0d",
                         rmw_valid, rsp_valid, req_credit));
        rmw_waiting = 1'b0;
        rsp_waiting = 1'b0;
      end else begin
        if (rmw_valid && !rmw_ready)
          held_total++;
        observe_rmw();
        observe_rsp();
      end
      observe_return(!clk_in_reset);
      if (!clk_in_reset)
        observe_request();
      else if (req_valid && pending_send >= 0) begin
        tag_forget(pending_send);
        ops[pending_send].dropped = 1'b1;
      end
      observe_credit();
      if (clk_in_reset && !clk_prev_in_reset)
        enter_clk_reset();
    end

    for (int c = 0; c < 6; c++)
      history[c][edge_count % 4096] = count[c];
    held_by_edge[edge_count] = held_total;
  endfunction

  // The register port can see the fall before the next clk edge, so the edge is taken at the fall itself.
  always @(negedge rst_n) clk_fall_edge = edge_count;

  always @(posedge clk) clk_edge();
  always @(negedge clk) clk_drive();

  // REGISTER PORT
  function automatic void complete_access();
    csr_access_t a;
    int          latency;
    int          index;
    logic [31:0] expected;
    a = csr_current;
    latency = int'(cfg_edge_count - csr_sample_cfg_edge);
    index = counter_index(a.address);
    if (index >= 0 && !a.we) begin
      longint low;
      longint high;
      bit     found;
      bit before_reset;
      before_reset = seen_now && seen_edges <= 3;
      if (csr_saw_clk_reset && !before_reset) begin
        if (csr_seen_release_edge >= 0 && cfg_edge_count - csr_seen_release_edge > 9)
          fail($sformatf("counter read of %s took %0d cycles after the clk reset ended", counter_name(index),
                         cfg_edge_count - csr_seen_release_edge));
      end else if (latency > 8) begin
        fail($sformatf("counter read of %s acknowledged %0d cycles after csr_req was sampled",
                       counter_name(index), latency));
      end
      if (before_reset) begin
        high = clk_fall_edge;
        low = csr_sample_clk_edge < clk_fall_edge ? csr_sample_clk_edge : clk_fall_edge;
      end else begin
        low = csr_saw_clk_reset ? e2_edge : csr_sample_clk_edge;
        high = edge_count;
      end
      if (high - low > 4095)
        low = high - 4095;
      found = 1'b0;
      for (longint e = low; e <= high && !found; e++)
        if (history[index][e % 4096] == csr_rdata)
          found = 1'b1;
      if (!found)
        fail($sformatf("%s read %0d, outside the counts %0d to %0d between the sampling edge and csr_ack%s",
                       counter_name(index), csr_rdata, history[index][low % 4096], history[index][high % 4096],
                       before_reset ? " (before the clk reset)" : csr_saw_clk_reset ? " (since the clk reset)" : ""));
    end else begin
      if (latency != 1 && !(index >= 0 && a.we && latency <= 8))
        fail($sformatf("csr_ack for address %h came %0d cycles after csr_req was sampled, expected 1",
                       a.address, latency));
      expected = 32'd0;
      if (!a.we && a.address == ADDR_MERGE_EN)
        expected = {24'd0, merge_en_value};
      if (csr_rdata != expected)
        fail($sformatf("%s of address %h gave csr_rdata %h, expected %h", a.we ? "write" : "read", a.address,
                       csr_rdata, expected));
      if (a.we && a.address == ADDR_MERGE_EN) begin
        for (int c = 0; c < 8; c++)
          if (merge_en_value[c] && !a.wdata[c])
            enable_close(c, now_ps());
        merge_en_value = a.wdata[7:0];
      end
    end
    csr_result[a.id] = csr_rdata;
    csr_latency[a.id] = latency;
    csr_done_id = a.id;
    csr_active = 1'b0;
  endfunction

  function automatic void enter_cfg_reset();
    merge_en_value = 8'hFF;
    for (int c = 0; c < 8; c++)
      enable_open(c, now_ps());
    if (csr_active) begin
      if (csr_hold_across_reset) begin
        csr_sampled = 1'b0;
      end else begin
        csr_active = 1'b0;
        csr_abandon = 1'b1;
        csr_result[csr_current.id] = 32'hDEAD_0000;
        csr_done_id = csr_current.id;
      end
    end
  endfunction

  function automatic void cfg_edge();
    bit sync_before;
    bit seen_before;
    cfg_edge_count++;
    cfg_prev_in_reset = cfg_in_reset;
    cfg_in_reset = cfg_reset2;
    sync_before = cfg_rst_n ? cfg_sync2 : 1'b0;
    cfg_reset2 = cfg_reset1;
    cfg_reset1 = !sync_before;
    cfg_sync2 = cfg_rst_n ? cfg_sync1 : 1'b0;
    cfg_sync1 = cfg_rst_n;

    seen_before = rst_n ? seen_sync2 : 1'b0;
    seen_sync2 = rst_n ? seen_sync1 : 1'b0;
    seen_sync1 = rst_n;
    seen_prev = seen_now;
    seen_now = !seen_before;
    seen_edges = seen_now ? seen_edges + 1 : 0;

    if (!cfg_armed) begin
      if (cfg_in_reset) begin
        enter_cfg_reset();
        cfg_armed = 1'b1;
      end
      csr_ack_prev = 1'b0;
      return;
    end

    if (cfg_prev_in_reset) begin
      if (csr_ack)
        fail("csr_ack high while the register port is in reset");
    end else if (csr_ack) begin
      if (csr_ack_prev)
        fail("csr_ack high in two consecutive cycles");
      if (!csr_active || !csr_sampled)
        fail("csr_ack without an access");
      else begin
        // The cfg_clk side acts on the clk reset at the third edge after the fall, so a read whose snapshot was
        // taken can still complete at the first three.
        if (counter_index(csr_current.address) >= 0 && !csr_current.we && seen_edges > 3)
          fail($sformatf("counter read acknowledged at the %0d. cfg_clk edge after rst_n fell, expected it to wait from the third",
                         seen_edges));
        complete_access();
      end
    end

    if (csr_active && csr_sampled && seen_now)
      csr_saw_clk_reset = 1'b1;
    if (csr_active && csr_sampled && seen_prev && !seen_now)
      csr_seen_release_edge = cfg_edge_count;

    if (!cfg_in_reset && csr_active && !csr_sampled && csr_req) begin
      csr_sampled = 1'b1;
      csr_sample_cfg_edge = cfg_edge_count;
      csr_sample_clk_edge = edge_count;
      csr_saw_clk_reset = seen_now;
      csr_seen_release_edge = -1;
    end

    if (cfg_in_reset && !cfg_prev_in_reset)
      enter_cfg_reset();
    csr_ack_prev = csr_ack;
    if (csr_active && csr_sampled && cfg_edge_count - csr_sample_cfg_edge > 400) begin
      fail($sformatf("register access to %h not acknowledged in 400 cycles", csr_current.address));
      csr_active = 1'b0;
      csr_done_id = csr_current.id;
    end
  endfunction

  function automatic void cfg_drive();
    if (csr_abandon) begin
      csr_abandon = 1'b0;
      csr_req = 1'b0;
    end
    if (!csr_active) begin
      if (csr_queue.size() > 0 && cfg_armed) begin
        csr_current = csr_queue.pop_front();
        csr_active = 1'b1;
        csr_sampled = 1'b0;
        csr_start_ps = now_ps();
        csr_req = 1'b1;
        csr_we = csr_current.we;
        csr_addr = csr_current.address;
        csr_wdata = csr_current.wdata;
        if (csr_current.we && csr_current.address == ADDR_MERGE_EN)
          for (int c = 0; c < 8; c++)
            if (csr_current.wdata[c])
              enable_open(c, now_ps());
      end else begin
        csr_req = 1'b0;
        csr_we = 1'(rand64());
        csr_addr = 8'(rand64());
        csr_wdata = 32'(rand64());
      end
    end
  endfunction

  always @(posedge cfg_clk) cfg_edge();
  always @(negedge cfg_clk) cfg_drive();

  // TEST TASKS
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic cycles(input int n);
    repeat (n) step();
  endtask

  function automatic longint fresh_word();
    longint w;
    w = (longint'(2) << 33) | ((fresh_counter * 64'h0000_0000_9E37_79B1) & 64'h1_FFFF_FFFF);
    fresh_counter++;
    return w;
  endfunction

  function automatic longint hot_word(input int i);
    return (longint'(1) << 33) | (hot_base + longint'(i));
  endfunction

  function automatic request_t make_request(input longint w, input logic size, input logic bit2,
                                            input logic [3:0] operation, input logic [1:0] order);
    request_t r;
    r = '{default: '0};
    r.word = w;
    r.size = size;
    r.bit2 = size ? 1'b0 : bit2;
    r.operation = operation;
    r.order = order;
    return r;
  endfunction

  // Operation mixes: 0 the workload's, 1 mostly relaxed folding updates, 2 everything with reserved codes.
  function automatic logic [3:0] random_operation(input int mix);
    int x;
    x = urange(0, 99);
    case (mix)
      0: begin
        if (x < 25) return OP_ADD;
        if (x < 33) return OP_AND;
        if (x < 41) return OP_OR;
        if (x < 50) return OP_XOR;
        if (x < 55) return OP_SMIN;
        if (x < 60) return OP_SMAX;
        if (x < 65) return OP_UMIN;
        if (x < 70) return OP_UMAX;
        if (x < 85) return OP_XCHG;
        return OP_CAS;
      end
      1: begin
        if (x < 92) return 4'(urange(0, 7));
        if (x < 96) return OP_XCHG;
        return OP_CAS;
      end
      default: begin
        if (x < 70) return 4'(urange(0, 7));
        if (x < 84) return OP_XCHG;
        if (x < 96) return OP_CAS;
        return 4'(urange(10, 15));
      end
    endcase
  endfunction

  logic [3:0] hot_operation[64];
  logic       hot_size[64];
  logic       hot_bit2[64];

  function automatic request_t random_request(input int hot_percent, input int hot_words, input int mix,
                                              input int ordered_percent);
    request_t r;
    if (hot_words > 0 && chance(hot_percent)) begin
      int i;
      i = urange(0, hot_words - 1);
      if (chance(20)) begin
        hot_operation[i] = random_operation(mix);
        hot_size[i] = 1'(chance(50));
        hot_bit2[i] = 1'(chance(50));
      end
      r = make_request(hot_word(i), hot_size[i], hot_bit2[i], hot_operation[i],
                       chance(ordered_percent) ? 2'(urange(1, 3)) : 2'd0);
      if (chance(15))
        r.operation = random_operation(2);
    end else begin
      r = make_request(fresh_word(), 1'(chance(50)), 1'(chance(50)), random_operation(mix),
                       chance(ordered_percent) ? 2'(urange(1, 3)) : 2'd0);
    end
    return r;
  endfunction

  task automatic push_random(input int n, input int hot_percent, input int hot_words, input int mix,
                             input int ordered_percent);
    for (int i = 0; i < n; i++)
      send_queue.push_back(random_request(hot_percent, hot_words, mix, ordered_percent));
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0)
      step();
    step();
  endtask

  function automatic bit idle();
    return send_queue.size() == 0 && live_ops == 0 && bank_outstanding == 0 && !rmw_waiting && !req_valid &&
           return_plan.size() == 0;
  endfunction

  task automatic drain(input int limit = 6000);
    int waited;
    bit hold_rmw;
    bit hold_rsp;
    waited = 0;
    while (!idle() && waited < limit) begin
      step();
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("not drained after %0d cycles: %0d ops without response, %0d RMWs at the bank, %0d requests unsent",
                     limit, live_ops, bank_outstanding, send_queue.size()));
      foreach (word_open[w])
        if (word_open[w].size() > 0) begin
          $display("  waiting %s", describe_op(word_open[w][0]));
        end
    end
    cycles(12);
  endtask

  function automatic int csr_enqueue(input bit we, input logic [7:0] address, input logic [31:0] wdata);
    csr_access_t a;
    a.we = we;
    a.address = address;
    a.wdata = wdata;
    a.id = csr_next_id;
    csr_next_id++;
    csr_queue.push_back(a);
    return a.id;
  endfunction

  task automatic csr_wait(input int id);
    int waited;
    waited = 0;
    while (!csr_result.exists(id) && waited < 20000) begin
      step();
      waited++;
    end
    if (!csr_result.exists(id))
      fail($sformatf("register access %0d never completed", id));
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] wdata);
    int id;
    id = csr_enqueue(1'b1, address, wdata);
    csr_wait(id);
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] rdata);
    int id;
    id = csr_enqueue(1'b0, address, 32'd0);
    csr_wait(id);
    rdata = csr_result.exists(id) ? csr_result[id] : 32'hX;
  endtask

  // With the block drained the counters must equal the bench's counts exactly.
  task automatic check_counters_quiet();
    int ids[6];
    for (int c = 0; c < 6; c++)
      ids[c] = csr_enqueue(1'b0, counter_address(c), 32'h0);
    for (int c = 0; c < 6; c++) begin
      csr_wait(ids[c]);
      if (csr_result.exists(ids[c]) && csr_result[ids[c]] != count[c])
        fail($sformatf("%s reads %0d after draining, expected %0d", counter_name(c), csr_result[ids[c]], count[c]));
    end
  endtask

  task automatic clk_reset_pulse(input int length);
    rst_n = 1'b0;
    rst_fall_ps = now_ps();
    credits = 0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int cfg_cycles);
    cfg_rst_n = 1'b0;
    #(cfg_cycles * cfg_period_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_startup_credits();
    int waited;
    waited = 0;
    while ((clk_in_reset || credits < 8) && waited < 200) begin
      step();
      waited++;
    end
    if (credits < 8)
      fail($sformatf("only %0d credits after the clk reset", credits));
  endtask

  task automatic wait_rmw_taken(input longint w, output longint take_edge);
    int waited;
    waited = 0;
    while (!(word_in_flight.exists(w) && word_in_flight[w]) && waited < 400) begin
      step();
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("RMW of word %h never transferred", w));
    take_edge = word_last_take.exists(w) ? word_last_take[w] : edge_count;
  endtask

  function automatic void plan_stale(input longint at_edge, input bit error);
    logic [6:0] group;
    int         tries;
    group = 7'(urange(0, 127));
    tries = 0;
    while (slot_rmw[group] >= 0 && tries < 200) begin
      group = 7'(urange(0, 127));
      tries++;
    end
    if (!return_plan.exists(at_edge) && !stale_plan.exists(at_edge))
      stale_plan[at_edge] = {error, group, rand64()};
  endfunction

  // With nothing outstanding every slot is stale: one return for each of the 128 slots, on consecutive edges.
  task automatic stale_sweep();
    longint first;
    first = edge_count + 4;
    for (int g = 0; g < 128; g++)
      if (!return_plan.exists(first + g) && !stale_plan.exists(first + g))
        stale_plan[first + g] = {1'(g % 3 == 0), 7'(g), rand64()};
    cycles(140);
  endtask

  task automatic set_merge_en(input logic [7:0] value);
    csr_write(ADDR_MERGE_EN, {24'(rand64()), value});
  endtask

  // TESTS
  task automatic test_workload();
    int total;
    bank_latency_min = 24;
    bank_latency_max = 24;
    total = 2600;
    for (int i = 0; i < total; i++) begin
      request_t r;
      r = make_request(fresh_word(), 1'(chance(50)), 1'(chance(50)), random_operation(0),
                       chance(15) ? 2'(urange(1, 3)) : 2'd0);
      send_queue.push_back(r);
    end
    window_start = edge_count + 300;
    window_end = window_start + 2000;
    wait_sent();
    drain();
    if (edge_count < window_end)
      fail("workload ended before its window");
    begin
      int req_rate;
      int rmw_rate;
      int rsp_rate;
      req_rate = window_req * 1000 / 2000;
      rmw_rate = window_rmw * 1000 / 2000;
      rsp_rate = window_rsp * 1000 / 2000;
      $display("FIGURE req_per_kcycle %0d", req_rate);
      $display("FIGURE rmw_per_kcycle %0d", rmw_rate);
      $display("FIGURE rsp_per_kcycle %0d", rsp_rate);
      $display("FIGURE latency_cycles %0d", max_uncontended_latency);
      if (req_rate < 990)
        fail($sformatf("request rate %0d per 1,000 cycles, below 990", req_rate));
      if (rmw_rate < 990)
        fail($sformatf("RMW rate %0d per 1,000 cycles, below 990", rmw_rate));
      if (rsp_rate < 990)
        fail($sformatf("response rate %0d per 1,000 cycles, below 990", rsp_rate));
      if (max_uncontended_latency > 9 || max_uncontended_latency < 0)
        fail($sformatf("largest uncontended latency %0d, limit 9", max_uncontended_latency));
      if (uncontended_requests < total)
        fail($sformatf("only %0d of %0d workload requests were uncontended", uncontended_requests, total));
    end
  endtask

  // Bursts of one class on separate words reach the fold limit, then runs are split by ops that never fold.
  task automatic test_fold();
    bank_latency_min = 16;
    bank_latency_max = 24;
    // four words at a time, so that the window can hold four ops of each
    for (int batch = 0; batch < 4; batch++) begin
      for (int round = 0; round < 10; round++)
        for (int i = 0; i < 4; i++) begin
          int c;
          c = (batch % 2) * 4 + i;
          send_queue.push_back(make_request(hot_word(c * 2 + batch / 2), 1'(batch / 2), 1'(c % 2), 4'(c), 2'd0));
        end
      wait_sent();
      drain();
    end
    for (int c = 0; c < 8; c++)
      for (int s = 0; s < 2; s++)
        if (fold_seen[c][s][4] == 0)
          fail($sformatf("no RMW of four ops for operation %0d size %0d in a burst of ten", c, s));

    // runs split by exchange, compare-and-swap, ordered and reserved ops
    for (int i = 0; i < 500; i++) begin
      int       k;
      request_t r;
      k = urange(0, 5);
      r = make_request(hot_word(20 + k), hot_size[k], hot_bit2[k], hot_operation[k], 2'd0);
      if (chance(12)) begin
        hot_operation[k] = 4'(urange(0, 7));
        hot_size[k] = 1'(chance(50));
        hot_bit2[k] = 1'(chance(50));
      end
      case (urange(0, 19))
        0: r.operation = OP_XCHG;
        1: r.operation = OP_CAS;
        2: r.order = 2'(urange(1, 3));
        3: r.operation = 4'(urange(10, 15));
        4: begin
          r.size = 1'b0;
          r.bit2 = !r.bit2;
        end
        5: r.size = !r.size;
        default: ;
      endcase
      send_queue.push_back(r);
    end
    wait_sent();
    drain();

    // byte 0 and byte 4 of one word
    for (int i = 0; i < 200; i++) begin
      int sel;
      sel = urange(0, 2);
      send_queue.push_back(make_request(hot_word(30 + urange(0, 1)), sel == 2, sel == 1, 4'(urange(0, 3)),
                                        chance(10) ? 2'd1 : 2'd0));
    end
    wait_sent();
    drain();
  endtask

  function automatic void reseed(input int value);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value + 1) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 10; i++) void'(rand64());
  endfunction

  task automatic test_stall();
    bank_latency_min = 16;
    bank_latency_max = 32;
    rmw_ready_percent = 70;
    rsp_ready_percent = 65;
    credit_use_percent = 70;
    for (int i = 0; i < 16; i++) begin
      hot_operation[i] = random_operation(1);
      hot_size[i] = 1'(chance(50));
      hot_bit2[i] = 1'(chance(50));
    end
    for (int phase = 0; phase < 6; phase++) begin
      push_random(350, 50, 12, 2, 10);
      case (phase)
        1: begin
          rmw_hold_low = 1'b1;
          cycles(80);
          rmw_hold_low = 1'b0;
        end
        3: begin
          rsp_hold_low = 1'b1;
          cycles(120);
          rsp_hold_low = 1'b0;
        end
        default: ;
      endcase
      wait_sent();
    end
    rmw_ready_percent = 100;
    rsp_ready_percent = 100;
    credit_use_percent = 100;
    drain();
  endtask

  task automatic test_full();
    int node_fill[3];
    int rmws_before;
    int accepted_before;
    bank_latency_min = 24;
    bank_latency_max = 24;

    // return credits, address table and ingress with responses held
    // A word whose RMW has returned leaves the table although its response waits, so the table fills with
    // the words behind the 40 credits: 40 issued, 64 in the table and 8 in the ingress queue. The fill runs
    // twice on fresh words, because an entry left valid by the first shows only as a short second fill.
    for (int pass = 0; pass < 2; pass++) begin
      int responses_before;
      rsp_hold_low = 1'b1;
      rmws_before = count[COUNT_RMW];
      accepted_before = count[COUNT_REQ];
      responses_before = count[COUNT_RSP];
      for (int i = 0; i < 160; i++)
        send_queue.push_back(make_request(fresh_word(), 1'(chance(50)), 1'(chance(50)), random_operation(0), 2'd0));
      cycles(400);
      begin
        int issued;
        int accepted;
        issued = count[COUNT_RMW] - rmws_before;
        accepted = count[COUNT_REQ] - accepted_before;
        $display("NOTE fill %0d with rsp_ready low: %0d RMWs transferred, %0d requests accepted, %0d RMWs at the bank at most",
                 pass, issued, accepted, max_bank_outstanding);
        if (issued < 40)
          fail($sformatf("fill %0d: only %0d RMWs issued with rsp_ready low, expected all 40 return credits used",
                         pass, issued));
        if (accepted - issued != 72)
          fail($sformatf("fill %0d: %0d requests accepted and %0d issued with 160 words sent, expected 72 between them (64 table entries and 8 queued)",
                         pass, accepted, issued));
        if (credits != 0)
          fail($sformatf("fill %0d: sender holds %0d credits with the address table full", pass, credits));
      end
      if (count[COUNT_RSP] != responses_before)
        fail("responses transferred with rsp_ready low");
      rsp_hold_low = 1'b0;
      wait_sent();
      drain();
    end

    // window full with ordered ops on sixteen words, fresh words in between
    for (int i = 0; i < 160; i++) begin
      request_t r;
      r = make_request(hot_word(i % 16), 1'b1, 1'b0, OP_ADD, 2'd2);
      send_queue.push_back(r);
      if (i % 40 == 39) begin
        r = make_request(fresh_word(), 1'b1, 1'b0, OP_ADD, 2'd0);
        r.probe = 1'b1;
        send_queue.push_back(r);
      end
    end
    wait_sent();
    drain();

    // window full of fold chains on twelve words with rmw_ready toggling, so that every entry holds lanes
    rmw_ready_percent = 60;
    for (int i = 0; i < 360; i++) begin
      request_t r;
      r = make_request(hot_word(60 + i % 12), 1'((i % 12) % 2), 1'((i % 12) % 3 == 0), 4'((i % 12) % 8), 2'd0);
      if (i % 17 == 9)
        r.order = 2'd1;
      send_queue.push_back(r);
      if (i % 45 == 44)
        send_queue.push_back(make_request(fresh_word(), 1'b1, 1'b0, OP_XCHG, 2'd0));
    end
    wait_sent();
    rmw_ready_percent = 100;
    drain();

    // exchanges round robin over eight words, then fresh words must issue in 9 cycles
    for (int i = 0; i < 240; i++) begin
      request_t r;
      r = make_request(hot_word(40 + i % 8), 1'(i % 3 == 0), 1'b0, OP_XCHG, 2'd0);
      send_queue.push_back(r);
      if (i >= 60 && i % 30 == 0) begin
        r = make_request(fresh_word(), 1'(chance(50)), 1'b0, OP_ADD, 2'd0);
        r.probe = 1'b1;
        r.gap_after = (i / 30) % 2 ? 6 : 0;
        send_queue.push_back(r);
      end
    end
    wait_sent();
    drain();
    foreach (ops[i])
      if (ops[i].probe && !ops[i].dropped) begin
        $display("NOTE fresh word during backlog: latency %0d, allowance %0d", ops[i].latency, ops[i].allowance);
        if (ops[i].latency > 9 + ops[i].allowance || ops[i].latency < 0)
          fail($sformatf("fresh word during a backlog issued with latency %0d, limit 9 + %0d for older picks, accepted at edge %0d, %s",
                         ops[i].latency, ops[i].allowance, ops[i].accept_edge, describe_op(i)));
      end
    // sequence queue nodes run out: rmw_ready held low, four words streamed until credits stop. The same fill
    // three times must take the same number of requests, or nodes were lost.
    for (int pass = 0; pass < 3; pass++) begin
      int accepted_before_fill;
      int accepted;
      int quiet;
      accepted_before_fill = count[COUNT_REQ];
      bank_latency_min = 32;
      bank_latency_max = 32;
      rmw_hold_low = 1'b1;
      for (int i = 0; i < 640; i++) begin
        request_t r;
        r = make_request(hot_word(50 + i % 4), 1'(i % 4 != 3), 1'b0, i % 4 == 0 ? OP_ADD : OP_UMAX, 2'd0);
        if (i % 13 == 5)
          r.operation = OP_XCHG;
        send_queue.push_back(r);
      end
      quiet = 0;
      while (quiet < 60) begin
        step();
        quiet = last_accept_edge == edge_count ? 0 : quiet + 1;
      end
      accepted = count[COUNT_REQ] - accepted_before_fill;
      node_fill[pass] = accepted;
      $display("NOTE node banks: %0d requests accepted with rmw_ready low, %0d waiting", accepted, send_queue.size());
      if (credits != 0 || send_queue.size() == 0)
        fail($sformatf("credits did not stop with rmw_ready low: %0d held, %0d requests waiting", credits,
                       send_queue.size()));
      if (accepted < 450)
        fail($sformatf("only %0d requests accepted before credits stopped, expected the node banks to fill", accepted));
      rmw_hold_low = 1'b0;
      bank_latency_min = 1;
      bank_latency_max = 8;
      cycles(200);
      rsp_hold_low = 1'b1;
      cycles(60);
      rsp_hold_low = 1'b0;
      send_queue.delete();
      drain(8000);
    end
    if (node_fill[2] != node_fill[1] || node_fill[1] < node_fill[0] - 1)
      fail($sformatf("node bank fills took %0d, %0d and %0d requests, expected the same each time",
                     node_fill[0], node_fill[1], node_fill[2]));
    $display("NOTE most RMWs at the bank %0d, most groups owing responses %0d", max_bank_outstanding,
             max_groups_open);
  endtask

  // RETURN BEFORE THE TRANSFER
  // A return for the slot of an RMW held at the pins comes lead edges before its transfer. It must be dropped
  // and counted, and the op must be answered from the return of the transferred RMW. An exchange to the same
  // word waits behind it, so a return taken early would also let a second RMW of the word out.
  task automatic early_return_round(input int lead, input bit error, input bit read_held);
    longint      w;
    int          id;
    int          r;
    int          waited;
    longint      stale_edge;
    longint      take_edge;
    logic [31:0] drop_before;
    logic [31:0] error_before;
    logic [31:0] value;
    string       name;
    if (read_held)
      name = $sformatf("early return with the RMW held, error %0d", error);
    else
      name = $sformatf("early return %0d edges before the transfer, error %0d", lead, error);
    csr_read(counter_address(COUNT_DROP), drop_before);
    csr_read(counter_address(COUNT_ERROR), error_before);

    rmw_hold_low = 1'b1;
    w = fresh_word();
    id = ops.size();
    send_queue.push_back(make_request(w, 1'b1, 1'b0, OP_ADD, 2'd0));
    send_queue.push_back(make_request(w, 1'b1, 1'b0, OP_XCHG, 2'd0));
    waited = 0;
    while ((ops.size() <= id || ops[id].rmw < 0) && waited < 100) begin
      step();
      waited++;
    end
    if (ops.size() <= id || ops[id].rmw < 0) begin
      fail($sformatf("%s: no RMW shown", name));
      rmw_hold_low = 1'b0;
      return;
    end
    cycles(3);

    // return for the held slot, then the transfer
    r = ops[id].rmw;
    stale_edge = edge_count + 1;
    stale_plan[stale_edge] = {error, 7'(rmws[r].group), rand64()};
    if (read_held) begin
      cycles(2);
      csr_read(counter_address(COUNT_DROP), value);
      if (value != drop_before + 1)
        fail($sformatf("%s: DROP_COUNT %0d while the RMW is held, expected %0d", name, value, drop_before + 1));
      csr_read(counter_address(COUNT_ERROR), value);
      if (value != error_before)
        fail($sformatf("%s: ERROR_COUNT %0d while the RMW is held, expected %0d", name, value, error_before));
      if (ops[id].answered || rmws[r].taken)
        fail($sformatf("%s: op answered or RMW taken while held", name));
    end else begin
      cycles(lead);
    end
    rmw_hold_low = 1'b0;
    wait_rmw_taken(w, take_edge);
    if (!read_held && take_edge != stale_edge + lead)
      fail($sformatf("testbench: %s: transfer at edge %0d, return at %0d", name, take_edge, stale_edge));
    drain(600);

    for (int i = id; i < id + 2; i++)
      if (!ops[i].answered)
        fail($sformatf("%s: %s never answered", name, describe_op(i)));
    csr_read(counter_address(COUNT_DROP), value);
    if (value != drop_before + 1)
      fail($sformatf("%s: DROP_COUNT grew by %0d, expected 1", name, value - drop_before));
    csr_read(counter_address(COUNT_ERROR), value);
    if (value != error_before)
      fail($sformatf("%s: ERROR_COUNT grew by %0d, expected 0", name, value - error_before));
  endtask

  task automatic test_errors();
    stale_sweep();
    bank_latency_min = 16;
    bank_latency_max = 24;
    error_percent = 20;
    rmw_ready_percent = 90;
    rsp_ready_percent = 90;
    for (int round = 0; round < 3; round++) begin
      push_random(400, 50, 10, 2, 10);
      cycles(150);
      begin
        logic [31:0] value;
        csr_read(counter_address(COUNT_ERROR), value);
        csr_read(counter_address(COUNT_DROP), value);
      end
      wait_sent();
      drain();
      for (int i = 0; i < 10; i++)
        plan_stale(edge_count + 5 + i * urange(1, 4), 1'(chance(40)));
      plan_stale(edge_count + 60, 1'b0);
      plan_stale(edge_count + 61, 1'b1);
      cycles(80);
      if (round == 1)
        stale_sweep();
      check_counters_quiet();
    end
    error_percent = 0;
    rmw_ready_percent = 100;
    rsp_ready_percent = 100;

    // returns for a held RMW's slot, before and at its transfer
    bank_latency_min = 16;
    bank_latency_max = 24;
    for (int error = 0; error < 2; error++) begin
      for (int lead = 0; lead < 3; lead++)
        early_return_round(lead, 1'(error), 1'b0);
      early_return_round(0, 1'(error), 1'b1);
    end
  endtask

  task automatic test_csr();
    logic [31:0] value;
    int          ids[$];
    int          folds_before;

    // back-to-back accesses with csr_req held high
    ids.push_back(csr_enqueue(1'b1, ADDR_MERGE_EN, 32'hFFFF_FFA5));
    ids.push_back(csr_enqueue(1'b0, ADDR_MERGE_EN, 32'h0));
    for (int c = 0; c < 6; c++)
      ids.push_back(csr_enqueue(1'b0, counter_address(c), 32'h0));
    ids.push_back(csr_enqueue(1'b1, 8'h08, 32'hFFFF_FFFF));
    ids.push_back(csr_enqueue(1'b0, 8'h08, 32'h0));
    ids.push_back(csr_enqueue(1'b1, counter_address(COUNT_REQ), 32'h1234_5678));
    ids.push_back(csr_enqueue(1'b0, counter_address(COUNT_REQ), 32'h0));
    foreach (ids[i]) csr_wait(ids[i]);
    if (csr_result[ids[1]] != 32'h0000_00A5)
      fail($sformatf("MERGE_EN read back %h after writing A5", csr_result[ids[1]]));
    ids.delete();
    begin
      logic [7:0] unmapped[$] = '{8'h04, 8'h0C, 8'h11, 8'h13, 8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC, 8'h01};
      foreach (unmapped[i]) begin
        ids.push_back(csr_enqueue(1'b1, unmapped[i], 32'(rand64())));
        ids.push_back(csr_enqueue(1'b0, unmapped[i], 32'h0));
      end
      foreach (ids[i]) csr_wait(ids[i]);
    end
    csr_read(ADDR_MERGE_EN, value);
    set_merge_en(8'hFF);

    // each class off and on
    bank_latency_min = 20;
    bank_latency_max = 24;
    for (int c = 0; c < 8; c++) begin
      set_merge_en(~(8'd1 << c));
      for (int i = 0; i < 10; i++) begin
        send_queue.push_back(make_request(hot_word(2 * c), 1'(c % 2), 1'b1, 4'(c), 2'd0));
        send_queue.push_back(make_request(hot_word(2 * c + 1), 1'(c % 2), 1'b0, 4'((c + 1) % 8), 2'd0));
      end
      folds_before = fold_seen[(c + 1) % 8][c % 2][2] + fold_seen[(c + 1) % 8][c % 2][3] +
                     fold_seen[(c + 1) % 8][c % 2][4];
      wait_sent();
      drain();
      if (fold_seen[(c + 1) % 8][c % 2][2] + fold_seen[(c + 1) % 8][c % 2][3] + fold_seen[(c + 1) % 8][c % 2][4]
          == folds_before)
        fail($sformatf("operation %0d never folded with its MERGE_EN bit set", (c + 1) % 8));
      set_merge_en(8'hFF);
      folds_before = fold_seen[c][c % 2][4];
      for (int i = 0; i < 10; i++)
        send_queue.push_back(make_request(hot_word(2 * c), 1'(c % 2), 1'b1, 4'(c), 2'd0));
      wait_sent();
      drain();
      if (fold_seen[c][c % 2][4] == folds_before)
        fail($sformatf("operation %0d did not fold four ops once MERGE_EN was set again", c));
    end

    // enables and counter reads during traffic
    for (int i = 0; i < 16; i++) begin
      hot_operation[i] = 4'(urange(0, 7));
      hot_size[i] = 1'(chance(50));
      hot_bit2[i] = 1'(chance(50));
    end
    bank_latency_min = 16;
    bank_latency_max = 28;
    push_random(900, 70, 8, 1, 5);
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 0)
        void'(csr_enqueue(1'b1, ADDR_MERGE_EN, 32'(rand64())));
      else
        void'(csr_enqueue(1'b0, counter_address(urange(0, 5)), 32'h0));
      cycles(urange(5, 40));
    end
    wait_sent();
    while (csr_active || csr_queue.size() > 0) step();
    drain();
    set_merge_en(8'hFF);
  endtask

  task automatic test_reset_clk();
    logic [31:0] value;
    int          offsets[6] = '{12, 26, 37, 45, 58, 80};
    longint      fall_edge;
    bank_latency_min = 32;
    bank_latency_max = 32;
    for (int i = 0; i < 16; i++) begin
      hot_operation[i] = 4'(urange(0, 7));
      hot_size[i] = 1'(chance(50));
      hot_bit2[i] = 1'(chance(50));
    end
    set_merge_en(8'h6B);
    foreach (offsets[k]) begin
      int  id;
      rsp_hold_low = (k % 2 == 0);
      push_random(150, 30, 8, 1, 5);
      cycles(offsets[k]);
      $display("NOTE clk reset %0d at burst cycle %0d: %0d RMWs at the bank, %0d groups owing responses",
               k, offsets[k], bank_outstanding, groups_open);
      send_queue.delete();
      id = csr_enqueue(1'b0, ADDR_MERGE_EN, 32'h0);
      fall_edge = edge_count;
      rst_n = 1'b0;
      rst_fall_ps = now_ps();
      credits = 0;
      rsp_hold_low = 1'b0;
      cycles(24);
      // requests ready for the first credit after release, and a stale return at R4
      push_random(60, 30, 8, 1, 5);
      if (k == 2)
        plan_stale(fall_edge + 48 + 1 + 4, 1'b1);
      cycles(24);
      rst_n = 1'b1;
      csr_wait(id);
      if (csr_result[id] != 32'h6B)
        fail($sformatf("MERGE_EN read %h during the clk reset, expected 6B", csr_result[id]));
      cycles(12);
      if (first_accept_after_reset != r0_edge + 6)
        fail($sformatf("first request after the reset accepted at R%0d, expected R6",
                       first_accept_after_reset - r0_edge));
      if (bank_outstanding != 0 || return_plan.size() != 0)
        fail("testbench: returns owed from before the reset came after it");
      csr_read(counter_address(urange(0, 5)), value);
      wait_sent();
      drain();
      if (k == 4)
        stale_sweep();
      check_counters_quiet();
    end
    // rst_n in each cycle around the credit pulse of a freed ingress entry
    bank_latency_min = 24;
    bank_latency_max = 24;
    for (int j = 0; j < 5; j++) begin
      int first;
      first = ops.size();
      send_queue.push_back(make_request(fresh_word(), 1'b1, 1'b0, OP_ADD, 2'd0));
      while (ops.size() == first || !ops[first].accepted)
        step();
      cycles(j);
      clk_reset_pulse(48);
      wait_startup_credits();
      cycles(20);
      if (credits != 8)
        fail($sformatf("sender holds %0d credits after a reset %0d cycles after a request, expected 8", credits, j));
    end
    csr_read(ADDR_MERGE_EN, value);
    if (value != 32'h6B)
      fail($sformatf("MERGE_EN %h after the clk resets, expected 6B", value));
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    bank_latency_min = 16;
    bank_latency_max = 24;
    for (int i = 0; i < 16; i++) begin
      hot_operation[i] = 4'(urange(0, 7));
      hot_size[i] = 1'(chance(50));
      hot_bit2[i] = 1'(chance(50));
    end
    for (int k = 0; k < 6; k++) begin
      int id;
      int first;
      set_merge_en(k == 0 ? 8'h00 : 8'(rand64()));
      push_random(250, 60, 8, 1, 5);
      cycles(40 + 9 * k);
      // an access in progress when the reset comes
      csr_hold_across_reset = (k % 2 == 1);
      case (k % 3)
        0: id = csr_enqueue(1'b0, counter_address(urange(0, 5)), 32'h0);
        1: id = csr_enqueue(1'b1, ADDR_MERGE_EN, 32'h0000_0011);
        default: id = csr_enqueue(1'b0, ADDR_MERGE_EN, 32'h0);
      endcase
      cycles(urange(0, 12));
      cfg_rst_n = 1'b0;
      cycles(32);
      cfg_rst_n = 1'b1;
      // an access in the first cfg_clk cycle after the release
      first = csr_enqueue(1'b0, ADDR_MERGE_EN, 32'h0);
      csr_wait(id);
      csr_wait(first);
      csr_hold_across_reset = 1'b0;
      if (k % 3 != 1 && csr_result[first] != 32'hFF)
        fail($sformatf("MERGE_EN read %h after the cfg_clk reset, expected FF", csr_result[first]));
      csr_read(counter_address(COUNT_REQ), value);
      wait_sent();
      drain();
      check_counters_quiet();
    end
    set_merge_en(8'hFF);
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    bank_latency_min = 16;
    bank_latency_max = 32;
    for (int i = 0; i < 16; i++) begin
      hot_operation[i] = 4'(urange(0, 7));
      hot_size[i] = 1'(chance(50));
      hot_bit2[i] = 1'(chance(50));
    end

    // a clk reset in each cfg_clk cycle of a counter read
    for (int k = 0; k < 8; k++) begin
      int id;
      push_random(120, 40, 8, 1, 5);
      cycles(30);
      id = csr_enqueue(1'b0, counter_address(k % 3 == 2 ? COUNT_RSP : k % 3), 32'h0);
      while (!(csr_active && csr_sampled) && !csr_result.exists(id)) step();
      cycles(k * 8 + urange(0, 7));
      send_queue.delete();
      clk_reset_pulse(48);
      csr_wait(id);
      $display("NOTE counter read with the clk reset %0d cfg_clk cycles in: %0d", k, csr_result[id]);
      wait_startup_credits();
      push_random(60, 40, 8, 1, 5);
      wait_sent();
      drain();
      check_counters_quiet();
    end

    // cfg_clk reset alone, clk reset alone, both together in several overlaps
    for (int k = 0; k < 6; k++) begin
      int id;
      set_merge_en(8'(rand64()));
      push_random(200, 40, 8, 1, 5);
      cycles(40);
      id = csr_enqueue(1'b0, counter_address(urange(0, 5)), 32'h0);
      cycles(urange(0, 10));
      case (k % 3)
        0: begin
          send_queue.delete();
          fork
            clk_reset_pulse(48);
            begin
              cycles(urange(0, 40));
              cfg_reset_pulse(4);
            end
          join
        end
        1: begin
          fork
            cfg_reset_pulse(4);
            begin
              cycles(urange(0, 30));
              send_queue.delete();
              clk_reset_pulse(48);
            end
          join
        end
        default: begin
          send_queue.delete();
          fork
            clk_reset_pulse(48);
            cfg_reset_pulse(4);
          join
        end
      endcase
      csr_wait(id);
      wait_startup_credits();
      csr_read(ADDR_MERGE_EN, value);
      if (value != 32'hFF)
        fail($sformatf("MERGE_EN %h after a cfg_clk reset, expected FF", value));
      push_random(80, 40, 8, 1, 5);
      wait_sent();
      drain();
      check_counters_quiet();
    end
  endtask

  // The window fills lowest entry first, and only words with no op in the window and no RMW in flight may use
  // its last four entries. A word's second op is read into entry high of those four while its third op waits,
  // and the third op is then read into entry low below it, so the two entries' pair bits set rank, fold lanes
  // and blocking. The word's first op has returned by then, so the op at high can fold onto it. With rmw_ready
  // low and the six output queue entries taken, nothing is picked while the entries are placed.
  localparam int WINDOW_SIZE = 24;   // WINDOW_ENTRIES at its default

  task automatic window_pair_round(input int low, input int high);
    longint word;
    longint plug[5];
    int     second;
    bank_latency_min = 32;
    bank_latency_max = 32;
    rmw_hold_low = 1'b1;

    // the word's first RMW at the pins, five plugs behind it
    word = fresh_word();
    send_queue.push_back(make_request(word, 1'b1, 1'b0, OP_ADD, 2'd0));
    wait_sent();
    cycles(12);
    for (int p = 0; p < 5; p++) begin
      plug[p] = fresh_word();
      send_queue.push_back(make_request(plug[p], 1'b1, 1'b0, OP_XCHG, 2'd0));
    end
    wait_sent();
    cycles(12);

    // entries below low - 1 blocked behind the plugs
    for (int k = 0; k < low - 1; k++)
      send_queue.push_back(make_request(plug[k % 5], 1'b1, 1'b0, OP_XCHG, 2'd0));
    wait_sent();
    cycles(low + 8);

    // lone ops in entries low - 1 to high - 1, oldest at the bottom
    for (int k = low - 1; k < high; k++)
      send_queue.push_back(make_request(fresh_word(), 1'b1, 1'b0, OP_XCHG, 2'd0));
    wait_sent();
    cycles(high - low + 8);

    // One transfer. The word's RMW goes to the bank, and the freed output queue entry goes to the pick of the
    // oldest lone op, in low - 1, whose entry a younger op then takes.
    rmw_hold_low = 1'b0;
    step();
    rmw_hold_low = 1'b1;
    if (!word_in_flight.exists(word) || !word_in_flight[word])
      fail($sformatf("window case %0d/%0d: the RMW of word %h did not transfer at the edge with rmw_ready high",
                     low, high, word));
    cycles(8);
    send_queue.push_back(make_request(fresh_word(), 1'b1, 1'b0, OP_XCHG, 2'd0));

    // The word's next two ops wait in its queue while its RMW is out, because the window is past the room for
    // busy words. The return makes the word fresh, and its second op takes entry high.
    second = ops.size() + 1;   // the refill op is sent first
    send_queue.push_back(make_request(word, 1'b1, 1'b0, OP_ADD, 2'd0));
    send_queue.push_back(make_request(word, 1'b1, 1'b0, OP_ADD, 2'd0));
    wait_sent();
    cycles(40);

    // Picks resume oldest first from entry low up, and the third op is read into entry low while the second
    // still waits. They must leave as one RMW of two.
    rmw_hold_low = 1'b0;
    drain();
    if (ops[second].rmw < 0 || ops[second + 1].rmw != ops[second].rmw || rmws[ops[second].rmw].count != 2)
      fail($sformatf("window case %0d/%0d: ops %0d and %0d of word %h left in RMWs %0d and %0d, expected one RMW of two",
                     low, high, second, second + 1, word, ops[second].rmw, ops[second + 1].rmw));
  endtask

  task automatic test_directed();
    longint w;
    longint take_edge;
    logic [31:0] value;
    int base_rmw;
    int base_fold;
    bank_latency_min = 24;
    bank_latency_max = 24;

    // R2: two back-to-back misses
    for (int k = 0; k < 3; k++) begin
      request_t r;
      int first;
      first = ops.size();
      r = make_request(fresh_word(), 1'(k % 2), 1'(k == 2), OP_ADD, 2'd0);
      send_queue.push_back(r);
      r = make_request(fresh_word(), 1'(k != 1), 1'b0, OP_XCHG, 2'(k));
      send_queue.push_back(r);
      wait_sent();
      drain();
      for (int i = first; i < first + 2; i++)
        if (ops[i].latency != 9 || ops[i].accept_edge != ops[first].accept_edge + (i - first))
          fail($sformatf("back-to-back miss %0d: latency %0d, accepted at %0d, expected latency 9 at consecutive edges",
                         i - first, ops[i].latency, ops[i].accept_edge));
    end

    // R7: the fold example of four relaxed 64-bit adds
    csr_read(counter_address(COUNT_RMW), value);
    base_rmw = value;
    csr_read(counter_address(COUNT_FOLD), value);
    base_fold = value;
    begin
      int first;
      w = fresh_word();
      first = ops.size();
      for (int i = 0; i < 4; i++)
        send_queue.push_back(make_request(w, 1'b1, 1'b0, OP_ADD, 2'd0));
      wait_sent();
      drain();
      if (ops[first].latency != 9 || rmws[ops[first].rmw].count != 1)
        fail($sformatf("fold example: op 0 latency %0d in an RMW of %0d, expected 9 and alone", ops[first].latency,
                       rmws[ops[first].rmw].count));
      if (rmws[ops[first + 1].rmw].count != 3)
        fail($sformatf("fold example: ops 1 to 3 in an RMW of %0d, expected 3", rmws[ops[first + 1].rmw].count));
      if (rmws[ops[first + 1].rmw].visible_edge - rmws[ops[first].rmw].return_edge > 6)
        fail($sformatf("fold example: second RMW %0d edges after the first return, limit 6",
                       rmws[ops[first + 1].rmw].visible_edge - rmws[ops[first].rmw].return_edge));
      for (int i = 1; i < 4; i++)
        if (ops[first + i].accept_edge != ops[first].accept_edge + i)
          fail("testbench: fold example ops not accepted at consecutive edges");
      csr_read(counter_address(COUNT_RMW), value);
      if (value - base_rmw != 2)
        fail($sformatf("fold example: RMW_COUNT grew by %0d, expected 2", value - base_rmw));
      csr_read(counter_address(COUNT_FOLD), value);
      if (value - base_fold != 2)
        fail($sformatf("fold example: FOLD_COUNT grew by %0d, expected 2", value - base_fold));
    end

    // R1: 32-bit ops at byte 0 and 4 and 64-bit ops on one word
    w = hot_word(0);
    for (int run = 0; run < 24; run++) begin
      int       sel;
      logic [3:0] operation;
      sel = urange(0, 2);
      operation = 4'(urange(0, 7));
      for (int i = 0; i < urange(1, 5); i++)
        send_queue.push_back(make_request(w, sel == 2, sel == 1, operation, 2'd0));
    end
    for (int i = 0; i < 24; i++)
      send_queue.push_back(make_request(w, 1'b0, 1'(i % 2), OP_ADD, 2'd0));
    wait_sent();
    drain();

    // R5: a request swept across the last return of its word
    bank_latency_min = 20;
    bank_latency_max = 20;
    for (int k = -3; k <= 10; k++)
      for (int kind = 0; kind < 2; kind++) begin
        request_t r;
        w = fresh_word();
        send_queue.push_back(make_request(w, 1'b1, 1'b0, kind ? OP_XCHG : OP_ADD, 2'd0));
        wait_rmw_taken(w, take_edge);
        r = make_request(w, 1'b1, 1'b0, kind ? OP_ADD : OP_XCHG, 2'd0);
        r.not_before = take_edge + 20 + k;
        send_queue.push_back(r);
        wait_sent();
        drain();
      end

    // R6: the pick of a word's head lined up with the write of its next op
    for (int k = -4; k <= 8; k++)
      for (int kind = 0; kind < 2; kind++) begin
        request_t r;
        w = fresh_word();
        send_queue.push_back(make_request(w, 1'b1, 1'b0, kind ? OP_ADD : OP_XCHG, 2'd0));
        send_queue.push_back(make_request(w, 1'b1, 1'b0, kind ? OP_ADD : OP_XCHG, kind ? 2'd1 : 2'd0));
        wait_rmw_taken(w, take_edge);
        r = make_request(w, 1'b1, 1'b0, kind ? OP_ADD : OP_XCHG, 2'd0);
        r.not_before = take_edge + 20 + k;
        send_queue.push_back(r);
        r.not_before = 0;
        send_queue.push_back(r);
        wait_sent();
        drain();
      end

    // R6 again with other words' ops waiting in the window, so that the swept word's entries sit higher up
    for (int k = -4; k <= 8; k++) begin
      request_t r;
      int       background;
      background = 1 + (k + 4) % 5;
      for (int b = 0; b < background; b++) begin
        longint other;
        other = fresh_word();
        for (int i = 0; i < 4; i++)
          send_queue.push_back(make_request(other, 1'(b % 2), 1'(i % 2), b % 2 ? OP_XCHG : OP_ADD, 2'(i % 2)));
      end
      w = fresh_word();
      send_queue.push_back(make_request(w, 1'b1, 1'b0, k % 2 ? OP_ADD : OP_XCHG, 2'd0));
      send_queue.push_back(make_request(w, 1'b1, 1'b0, k % 2 ? OP_ADD : OP_XCHG, 2'd0));
      wait_rmw_taken(w, take_edge);
      r = make_request(w, 1'b1, 1'b0, k % 2 ? OP_ADD : OP_XCHG, 2'd0);
      r.not_before = take_edge + 20 + k;
      send_queue.push_back(r);
      r.not_before = 0;
      send_queue.push_back(r);
      wait_sent();
      drain();
    end

    // a miss to a new word reaching lookup in each cycle around the read of another word's lone op
    bank_latency_min = 24;
    bank_latency_max = 24;
    for (int k = 0; k <= 8; k++) begin
      request_t r;
      send_queue.push_back(make_request(fresh_word(), 1'b1, 1'b0, OP_XCHG, 2'd0));
      r = make_request(fresh_word(), 1'b0, 1'(k % 2), OP_ADD, 2'd0);
      r.not_before = edge_count + 2 + k;
      send_queue.push_back(r);
      wait_sent();
      drain();
    end

    // reserved operations and repeated tags
    bank_latency_min = 16;
    bank_latency_max = 24;
    w = hot_word(1);
    for (int op = 10; op < 16; op++) begin
      send_queue.push_back(make_request(w, 1'(op % 2), 1'b1, 4'(op), 2'd0));
      send_queue.push_back(make_request(w, 1'(op % 2), 1'b1, 4'(op), 2'd0));
    end
    for (int i = 0; i < 12; i++) begin
      request_t r;
      r = make_request(i < 6 ? hot_word(2) : fresh_word(), 1'b1, 1'b0, OP_ADD, 2'd0);
      r.fixed_tag = 1'b1;
      r.tag = 16'hBEEF;
      send_queue.push_back(r);
    end
    wait_sent();
    drain();

    // A busy word in table entry 53, read after lone words in lower entries. With rmw_ready low nothing
    // leaves the table, so 53 lone words take entries 0 to 52 and the busy word takes the next one.
    bank_latency_min = 32;
    bank_latency_max = 32;
    rmw_hold_low = 1'b1;
    for (int i = 0; i < 53; i++)
      send_queue.push_back(make_request(fresh_word(), 1'b1, 1'b0, OP_XCHG, 2'd0));
    w = fresh_word();
    for (int i = 0; i < 16; i++)
      send_queue.push_back(make_request(w, 1'b1, 1'b0, OP_XCHG, 2'd0));
    wait_sent();
    cycles(12);
    rmw_hold_low = 1'b0;
    for (int i = 0; i < 16; i++) begin
      request_t r;
      r = make_request(fresh_word(), 1'b1, 1'b0, OP_ADD, 2'd0);
      r.gap_after = 20;
      send_queue.push_back(r);
    end
    wait_sent();
    drain();

    // every entry kept for fresh words paired with the entries below it
    for (int high = WINDOW_SIZE - 4; high < WINDOW_SIZE; high++)
      for (int low = 1; low <= 12; low++)
        window_pair_round(low, high);
  endtask

  task automatic test_random();
    logic [31:0] value;
    bank_latency_min = 1;
    bank_latency_max = 32;
    error_percent = 4;
    for (int i = 0; i < 16; i++) begin
      hot_operation[i] = random_operation(1);
      hot_size[i] = 1'(chance(50));
      hot_bit2[i] = 1'(chance(50));
    end
    for (int phase = 0; phase < 8; phase++) begin
      rmw_ready_percent = urange(50, 100);
      rsp_ready_percent = urange(50, 100);
      credit_use_percent = urange(60, 100);
      push_random(400, urange(20, 80), urange(2, 16), urange(0, 2), urange(0, 20));
      for (int i = 0; i < 4; i++) begin
        cycles(urange(20, 80));
        case (urange(0, 3))
          0: void'(csr_enqueue(1'b1, ADDR_MERGE_EN, 32'(rand64())));
          1: void'(csr_enqueue(1'b0, counter_address(urange(0, 5)), 32'h0));
          2: void'(csr_enqueue(1'b0, 8'(urange(0, 255)), 32'h0));
          default: ;
        endcase
      end
      if (phase == 3) begin
        send_queue.delete();
        clk_reset_pulse(48 + urange(0, 20));
        wait_startup_credits();
      end
      if (phase == 5)
        cfg_reset_pulse(4 + urange(0, 2));
      wait_sent();
      if (phase % 2 == 1) begin
        rmw_ready_percent = 100;
        rsp_ready_percent = 100;
        drain();
        for (int i = 0; i < 4; i++)
          plan_stale(edge_count + 3 + 2 * i, 1'(chance(50)));
        cycles(20);
      end
    end
    rmw_ready_percent = 100;
    rsp_ready_percent = 100;
    credit_use_percent = 100;
    error_percent = 0;
    drain();
  endtask

  // ISSUE ORDER OF FRESH WORDS
  // An op's RMW may first show 10 edges after its acceptance, plus two edges for every older RMW shown from 9 edges
  // after it, one for every younger RMW shown first, one for every repeat of a word accepted in its flight and one
  // for every edge at which rmw_ready holds the output queue. Younger RMWs shown first are at most one more than
  // the older ones and the repeats.
  localparam int FRESH_SLACK = 0;

  function automatic void check_fresh_order(input int first, input int last, input string run);
    int     total;
    longint base;
    int     span;
    longint accept[];
    longint visible[];
    int     shown_before[];      // requests shown before each edge from base on
    int     older_tree[];        // Fenwick tree of the edges at which older requests were shown
    int     excess_count[int];
    int     younger_count[int];
    bit     repeat_word[];       // the word was used by an earlier request
    bit     word_seen[longint];
    int     over;
    int     worst;
    string  worst_text;
    string  text;
    total = last - first;
    accept = new[total];
    visible = new[total];
    base = ops[first].accept_edge;
    span = 1;
    for (int i = 0; i < total; i++) begin
      accept[i] = ops[first + i].accept_edge;
      visible[i] = -1;
      if (!ops[first + i].accepted || ops[first + i].rmw < 0)
        fail($sformatf("%s: %s was never issued", run, describe_op(first + i)));
      else
        visible[i] = rmws[ops[first + i].rmw].visible_edge;
      if (visible[i] - base + 2 > span)
        span = int'(visible[i] - base + 2);
    end
    repeat_word = new[total];
    for (int j = 0; j < first; j++)
      word_seen[ops[j].word] = 1'b1;
    for (int i = 0; i < total; i++) begin
      repeat_word[i] = word_seen.exists(ops[first + i].word);
      word_seen[ops[first + i].word] = 1'b1;
    end
    shown_before = new[span + 1];
    older_tree = new[span + 1];
    for (int i = 0; i < total; i++)
      if (visible[i] >= 0)
        shown_before[visible[i] - base + 1]++;
    for (int k = 1; k <= span; k++)
      shown_before[k] += shown_before[k - 1];

    // Requests go in arrival order, so the tree holds exactly the older ones.
    over = 0;
    worst = -1000000;
    for (int i = 0; i < total; i++) begin
      int latency;
      int older_before_issue;
      int older_before_earliest;
      int older;
      int younger;
      int held;
      int repeats;
      int limit;
      int excess;
      int issue_point;
      int earliest_point;
      if (visible[i] < 0)
        continue;
      issue_point = int'(visible[i] - base);
      earliest_point = int'(accept[i] + 9 - base);
      if (earliest_point > issue_point)
        earliest_point = issue_point;
      older_before_issue = 0;
      for (int k = issue_point; k > 0; k -= k & -k)
        older_before_issue += older_tree[k];
      older_before_earliest = 0;
      for (int k = earliest_point; k > 0; k -= k & -k)
        older_before_earliest += older_tree[k];
      for (int k = issue_point + 1; k <= span; k += k & -k)
        older_tree[k]++;

      latency = int'(visible[i] - accept[i]);
      older = older_before_issue - older_before_earliest;
      younger = shown_before[issue_point] - older_before_issue;
      held = held_by_edge[visible[i] - 1] - held_by_edge[accept[i]];
      repeats = 0;
      for (int j = i + 1; j < total && accept[j] < visible[i]; j++)
        if (repeat_word[j])
          repeats++;
      limit = 10 + 2 * older + younger + repeats + held + FRESH_SLACK;
      excess = latency - 9 - older - held;
      excess_count[excess]++;
      younger_count[younger]++;
      if (latency > limit || younger > older + repeats + 1) begin
        text = $sformatf("%s: request %0d accepted at edge %0d issued with latency %0d, behind %0d older and %0d younger ops with %0d repeats in its flight and rmw_ready holding %0d edges, limit 10 + 2 * %0d + %0d + %0d + %0d + %0d and at most %0d younger, %s",
                         run, i, accept[i], latency, older, younger, repeats, held, older, younger, repeats, held,
                         FRESH_SLACK, older + repeats + 1, describe_op(first + i));
        if (over < 3)
          fail(text);
        if (latency - limit > worst) begin
          worst = latency - limit;
          worst_text = text;
        end
        over++;
      end
    end
    if (over > 0)
      fail($sformatf("%0d requests over the limit, the worst %s", over, worst_text));

    text = "";
    foreach (excess_count[k])
      text = {text, $sformatf(" %0d:%0d", k, excess_count[k])};
    $display("NOTE %s, latency - 9 - older first - held edges (value:requests):%s", run, text);
    text = "";
    foreach (younger_count[k])
      text = {text, $sformatf(" %0d:%0d", k, younger_count[k])};
    $display("NOTE %s, younger ops issued first (value:requests):%s", run, text);
  endfunction

  function automatic void note_request(input int first, input int id, input string what);
    int older;
    int younger;
    longint v;
    v = rmws[ops[id].rmw].visible_edge;
    older = 0;
    younger = 0;
    for (int j = first; j < ops.size(); j++) begin
      longint vj;
      if (j == id || ops[j].rmw < 0)
        continue;
      vj = rmws[ops[j].rmw].visible_edge;
      if (j < id && vj >= ops[id].accept_edge + 9 && vj < v)
        older++;
      if (j > id && vj < v)
        younger++;
    end
    $display("NOTE %s: request %0d accepted at edge %0d, latency %0d, %0d older and %0d younger ops issued first",
             what, id - first, ops[id].accept_edge, ops[id].latency, older, younger);
  endfunction

  // One relaxed 64-bit update per cycle, each to a new word, with rmw_ready low for the first 53. The words read
  // during the stall fill the window, so the words behind them must be read from their banks in order.
  task automatic fresh_stream_long_stall();
    int     first;
    int     accepted_before;
    longint ready_edge;
    bank_latency_min = 24;
    bank_latency_max = 24;
    first = ops.size();
    accepted_before = count[COUNT_REQ];
    rmw_hold_low = 1'b1;
    for (int i = 0; i < 3000; i++)
      send_queue.push_back(make_request(fresh_word(), 1'b1, 1'b0, 4'(urange(0, 7)), 2'd0));
    while (count[COUNT_REQ] - accepted_before < 53)
      step();
    rmw_hold_low = 1'b0;
    ready_edge = edge_count + 1;
    wait_sent();
    drain();
    if (ops[first + 53].accept_edge != ready_edge)
      fail($sformatf("testbench: request 53 accepted at edge %0d, expected %0d, the first with rmw_ready high",
                     ops[first + 53].accept_edge, ready_edge));
    if (ops[first + 53].rmw >= 0)
      note_request(first, first + 53, "first request with rmw_ready high");
    check_fresh_order(first, ops.size(), "fresh stream");
  endtask

  // The same stream with short rmw_ready stalls and the bank at 16 to 24 cycles.
  task automatic fresh_stream_short_stalls();
    int first;
    int stalls;
    bank_latency_min = 16;
    bank_latency_max = 24;
    first = ops.size();
    for (int i = 0; i < 4000; i++)
      send_queue.push_back(make_request(fresh_word(), 1'b1, 1'b0, 4'(urange(0, 7)), 2'd0));
    stalls = 0;
    while (send_queue.size() > 0) begin
      cycles(urange(100, 400));
      rmw_hold_low = 1'b1;
      cycles(urange(2, 12));
      rmw_hold_low = 1'b0;
      stalls++;
    end
    wait_sent();
    drain();
    $display("NOTE fresh stream with %0d rmw_ready stalls", stalls);
    begin
      int slowest;
      slowest = first;
      for (int i = first; i < ops.size(); i++)
        if (ops[i].latency > ops[slowest].latency)
          slowest = i;
      if (ops[slowest].rmw >= 0)
        note_request(first, slowest, "slowest request");
    end
    check_fresh_order(first, ops.size(), "fresh stream with stalls");
  endtask

  // The same stream under dense back-pressure: rmw_ready 3 cycles high and 1 low, then 1 high and 1 low, then high
  // on 97% of cycles. The backlog is carried from one pattern to the next.
  task automatic fresh_stream_dense_stalls();
    int first;
    int accepted_before;
    bank_latency_min = 16;
    bank_latency_max = 24;
    first = ops.size();
    accepted_before = count[COUNT_REQ];
    for (int i = 0; i < 3000; i++)
      send_queue.push_back(make_request(fresh_word(), 1'b1, 1'b0, 4'(urange(0, 7)), 2'd0));

    // 3 high, 1 low
    for (int c = 0; count[COUNT_REQ] - accepted_before < 1200; c++) begin
      rmw_hold_low = c % 4 == 3;
      step();
    end

    // 1 high, 1 low
    for (int c = 0; count[COUNT_REQ] - accepted_before < 1800; c++) begin
      rmw_hold_low = c % 2 == 1;
      step();
    end

    // random, 97% high
    rmw_hold_low = 1'b0;
    rmw_ready_percent = 97;
    wait_sent();
    drain();
    rmw_ready_percent = 100;
    check_fresh_order(first, ops.size(), "fresh stream under dense back-pressure");
  endtask

  // The long stall must start with the first request after the reset.
  task automatic test_fresh_stream();
    fresh_stream_long_stall();
    fresh_stream_short_stalls();
    fresh_stream_dense_stalls();
    test_repeat_rate();
  endtask

  // REPEATED WORDS AT FULL RATE
  // Relaxed 64-bit adds whenever the sender holds a credit, each to a new word or, one time in ten, to the word of
  // the request before it.
  task automatic test_repeat_rate();
    int     first;
    int     total;
    longint word;
    int     credit_low;
    bank_latency_min = 24;
    bank_latency_max = 24;
    error_percent = 0;

    // stream with repeats
    total = 12500;
    first = ops.size();
    for (int i = 0; i < total; i++) begin
      if (i == 0 || !chance(10))
        word = fresh_word();
      send_queue.push_back(make_request(word, 1'b1, 1'b0, OP_ADD, 2'd0));
    end

    // warm-up and window from the first acceptance
    while (ops.size() <= first || !ops[first].accepted)
      step();
    window_start = ops[first].accept_edge + 2000;
    window_end = window_start + 10000;

    // req_credit seen here is sampled at the next edge
    credit_low = 0;
    while (edge_count + 1 < window_end) begin
      if (edge_count + 1 >= window_start && !req_credit)
        credit_low++;
      step();
    end
    if (send_queue.size() == 0)
      fail("testbench: the sender ran out of requests before the end of the window");
    send_queue.delete();
    drain();

    // rates and what the repeats met
    begin
      int req_rate;
      int rmw_rate;
      int rsp_rate;
      int repeats;
      int repeats_behind_rmw;
      int idle_latency;
      repeats = 0;
      repeats_behind_rmw = 0;
      idle_latency = -1;
      for (int i = first; i < ops.size(); i++) begin
        if (!ops[i].accepted || ops[i].accept_edge < window_start || ops[i].accept_edge >= window_end)
          continue;
        if (ops[i].uncontended && ops[i].latency > idle_latency)
          idle_latency = ops[i].latency;
        if (i == first || ops[i].word != ops[i - 1].word)
          continue;
        repeats++;
        // The RMW of an older op counts as in flight from its pick, 4 edges before rmw_valid shows it.
        for (int j = i - 1; j >= first && ops[j].word == ops[i].word; j--)
          if (ops[j].rmw >= 0 && rmws[ops[j].rmw].visible_edge - 4 <= ops[i].accept_edge &&
              (!rmws[ops[j].rmw].returned || rmws[ops[j].rmw].return_edge >= ops[i].accept_edge)) begin
            repeats_behind_rmw++;
            break;
          end
      end
      req_rate = window_req * 1000 / 10000;
      rmw_rate = window_rmw * 1000 / 10000;
      rsp_rate = window_rsp * 1000 / 10000;
      $display("FIGURE repeat_req_per_kcycle %0d", req_rate);
      $display("FIGURE repeat_rmw_per_kcycle %0d", rmw_rate);
      $display("FIGURE repeat_rsp_per_kcycle %0d", rsp_rate);
      $display("NOTE repeat rate: req_credit low in %0d of the window's 10000 cycles", credit_low);
      $display("NOTE repeat rate: %0d requests, %0d RMWs and %0d responses in the window, %0d repeats, %0d of them accepted with an RMW of their word in flight",
               window_req, window_rmw, window_rsp, repeats, repeats_behind_rmw);
      $display("NOTE repeat rate: largest latency of a request to a word with no op in the block %0d", idle_latency);
      if (req_rate < 990)
        fail($sformatf("request rate %0d per 1,000 cycles with repeated words, below 990", req_rate));
      if (rsp_rate < 990)
        fail($sformatf("response rate %0d per 1,000 cycles with repeated words, below 990", rsp_rate));
    end
  endtask

  // RUN
  initial begin
    automatic real fractions[6] = '{0.071, 0.137, 0.193, 0.409, 0.467, 0.529};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    reseed(seed);
    cfg_phase_ns = 1.0 + 0.625 * (seed % 8) + fractions[seed % 6];
    hot_base = longint'(rand64() & 64'hFFFF_0000);
    for (int g = 0; g < 128; g++) slot_rmw[g] = -1;
    for (int c = 0; c < 6; c++) begin
      count[c] = 0;
      for (int e = 0; e < 4096; e++) history[c][e] = 0;
    end
    for (int e = 0; e < 4096; e++) visible_new[e] = 1'b0;
    for (int c = 0; c < 8; c++) begin
      enable_is_open[c] = 1'b0;
      enable_open(c, 0);
      for (int s = 0; s < 2; s++)
        for (int n = 0; n < 5; n++)
          fold_seen[c][s][n] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      hot_operation[i] = random_operation(1);
      hot_size[i] = 1'(chance(50));
      hot_bit2[i] = 1'(chance(50));
    end
    $display("NOTE test %s seed %0d clk %0.3f ns cfg_clk phase %0.3f ns", test_name, seed, period_ns, cfg_phase_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever begin
          cfg_clk = 1'b1;
          #(cfg_period_ns / 2.0);
          cfg_clk = 1'b0;
          #(cfg_period_ns / 2.0);
        end
      end
    join_none

    // power-up reset; reset_both uses the minimum lengths
    if (test_name == "reset_both") begin
      fork
        begin
          #(48.0 * period_ns);
          rst_n = 1'b1;
        end
        begin
          #(4.0 * cfg_period_ns);
          cfg_rst_n = 1'b1;
        end
      join
    end else begin
      #(64.0 * period_ns);
      cfg_rst_n = 1'b1;
      #(16.0 * period_ns);
      rst_n = 1'b1;
    end
    step();
    wait_startup_credits();
    cycles(4);

    case (test_name)
      "workload":     test_workload();
      "fold":         test_fold();
      "stall":        test_stall();
      "full":         test_full();
      "errors":       test_errors();
      "csr":          test_csr();
      "reset_clk":    test_reset_clk();
      "reset_cfg":    test_reset_cfg();
      "reset_both":   test_reset_both();
      "directed":     test_directed();
      "random":       test_random();
      "fresh_stream": test_fresh_stream();
      "repeat_rate":  test_repeat_rate();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    // final drain and counts
    drain();
    if (credits != 8)
      fail($sformatf("sender holds %0d credits when drained, expected 8", credits));
    check_counters_quiet();
    $display("NOTE %0d requests, %0d responses, %0d dropped by reset, %0d RMWs, %0d clk resets, %0d clk cycles",
             ops.size(), answered_ops, dropped_ops, rmws.size(), clk_resets, edge_count);
    $display("FIGURE cycles %0d", edge_count);
    if (error_count > 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

  // PROGRESS
  bit verbose = 1'b0;
  initial begin
    verbose = $test$plusargs("verbose");
    forever begin
      #(1000.0 * period_ns);
      if (verbose)
        $display("NOTE edge %0d: sent %0d accepted %0d rmws %0d answered %0d live %0d bank %0d credits %0d queue %0d",
                 edge_count, ops.size(), count[COUNT_REQ], count[COUNT_RMW], answered_ops, live_ops,
                 bank_outstanding, credits, send_queue.size());
    end
  end

  // WATCHDOG
  initial begin
    #(40000.0 * period_ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
