// Atomic front end of one L2 slice: ordering, folding and return rebuild of atomics.
module afe
  import afe_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         req_valid,
  input  logic [191:0] req_data,
  output logic         req_credit,

  output logic         rmw_valid,
  output logic [179:0] rmw_data,
  input  logic         rmw_ready,

  input  logic         ret_valid,
  input  logic [71:0]  ret_data,

  output logic         rsp_valid,
  output logic [83:0]  rsp_data,
  input  logic         rsp_ready,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic reset;
  logic cfg_reset;
  logic clk_sync_rst_n;
  logic cfg_sync_rst_n;
  logic cfg_clk_reset_seen_n;
  logic cfg_clk_reset_unused;

  afe_reset_sync clk_reset_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .sync_rst_n (clk_sync_rst_n),
    .reset      (reset)
  );

  afe_reset_sync cfg_reset_sync (
    .clk        (cfg_clk),
    .arst_n     (cfg_rst_n),
    .sync_rst_n (cfg_sync_rst_n),
    .reset      (cfg_reset)
  );

  // The clk-domain reset seen in the cfg_clk domain, for the counter handshake.
  afe_reset_sync clk_reset_in_cfg (
    .clk        (cfg_clk),
    .arst_n     (rst_n),
    .sync_rst_n (cfg_clk_reset_seen_n),
    .reset      (cfg_clk_reset_unused)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // INGRESS
  logic     lookup_valid;
  request_t lookup_request;
  logic     lookup_accept;
  logic     count_request;

  afe_ingress ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .lookup_valid   (lookup_valid),
    .lookup_request (lookup_request),
    .lookup_accept  (lookup_accept),
    .count_request  (count_request)
  );

  // ADDRESS TABLE
  logic        node_available;
  logic [7:0]  free_node [2];
  logic [1:0]  node_taken;
  logic        push_valid;
  logic        push_bank;
  logic [7:0]  push_node;
  logic [8:0]  push_link;
  logic        push_allocated;
  logic        tail_release_valid;
  logic [8:0]  tail_release_node;
  logic [63:0] entry_readable;
  logic [63:0] entry_fresh;
  logic [63:0] entry_new;
  logic [8:0]  entry_head [ADDRESS_ENTRIES];
  logic [63:0] read_grant;
  logic        link_valid;
  logic [5:0]  link_entry;
  logic [8:0]  link_node;
  signature_t  link_signature;
  logic        window_write;
  logic [5:0]  window_entry;
  request_t    window_request;
  logic        query_in_flight;
  signature_t  query_signature;
  logic [1:0]  query_sequence;
  logic        pick_valid;
  logic [5:0]  pick_entry;
  logic [2:0]  pick_count;
  logic        release_valid;
  logic [5:0]  release_entry;
  logic [36:0] address_word;

  afe_address_table address_table (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_word_address (lookup_request.word_address),
    .node_available      (node_available),
    .free_node           (free_node),
    .lookup_accept       (lookup_accept),
    .node_taken          (node_taken),
    .push_valid          (push_valid),
    .push_bank           (push_bank),
    .push_node           (push_node),
    .push_link           (push_link),
    .push_allocated      (push_allocated),
    .tail_release_valid  (tail_release_valid),
    .tail_release_node   (tail_release_node),
    .entry_readable      (entry_readable),
    .entry_fresh         (entry_fresh),
    .entry_new           (entry_new),
    .entry_head          (entry_head),
    .read_grant          (read_grant),
    .link_valid          (link_valid),
    .link_entry          (link_entry),
    .link_node           (link_node),
    .link_signature      (link_signature),
    .query_entry         (window_entry),
    .query_in_flight     (query_in_flight),
    .query_signature     (query_signature),
    .query_sequence      (query_sequence),
    .pick_valid          (pick_valid),
    .pick_entry          (pick_entry),
    .pick_count          (pick_count),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .address_entry       (pick_entry),
    .address_word        (address_word)
  );

  // SEQUENCE QUEUES
  afe_sequence_queue #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) sequence_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_request (lookup_request),
    .node_available (node_available),
    .free_node      (free_node),
    .node_taken     (node_taken),
    .push_valid     (push_valid),
    .push_bank      (push_bank),
    .push_node      (push_node),
    .push_link      (push_link),
    .push_allocated (push_allocated),
    .tail_release_valid (tail_release_valid),
    .tail_release_node  (tail_release_node),
    .entry_readable (entry_readable),
    .entry_fresh    (entry_fresh),
    .entry_new      (entry_new),
    .entry_head     (entry_head),
    .read_grant     (read_grant),
    .window_freed   (pick_count),
    .link_valid     (link_valid),
    .link_entry     (link_entry),
    .link_node      (link_node),
    .link_signature (link_signature),
    .window_write   (window_write),
    .window_entry   (window_entry),
    .window_request (window_request)
  );

  // ISSUE WINDOW
  logic [7:0]                merge_enable;
  logic                      output_queue_credit;
  logic                      return_credit;
  logic [WINDOW_ENTRIES-1:0] pick_head;
  logic [WINDOW_ENTRIES-1:0] pick_lanes;
  request_t                  entry_request [WINDOW_ENTRIES];
  logic [1:0]                entry_sequence [WINDOW_ENTRIES];

  afe_issue_window #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) issue_window (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .merge_enable        (merge_enable),
    .write_valid         (window_write),
    .write_entry         (window_entry),
    .write_request       (window_request),
    .write_in_flight     (query_in_flight),
    .write_previous      (query_signature),
    .write_sequence      (query_sequence),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .output_queue_credit (output_queue_credit),
    .return_credit       (return_credit),
    .pick_valid          (pick_valid),
    .pick_head           (pick_head),
    .pick_lanes          (pick_lanes),
    .pick_entry          (pick_entry),
    .entry_request       (entry_request),
    .entry_sequence      (entry_sequence)
  );

  // COMBINE
  logic [6:0]   issue_slot;
  logic         issue_valid;
  logic [1:0]   issue_last;
  logic [3:0]   issue_operation;
  logic         issue_size;
  logic [5:0]   issue_entry;
  logic [255:0] issue_group_data;
  logic [1:0]   count_fold;
  logic         count_rmw;

  afe_combine #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) combine (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .pick_valid          (pick_valid),
    .pick_head           (pick_head),
    .pick_lanes          (pick_lanes),
    .pick_entry          (pick_entry),
    .entry_request       (entry_request),
    .entry_sequence      (entry_sequence),
    .pick_count          (pick_count),
    .address_word        (address_word),
    .issue_slot          (issue_slot),
    .issue_valid         (issue_valid),
    .issue_last          (issue_last),
    .issue_operation     (issue_operation),
    .issue_size          (issue_size),
    .issue_entry         (issue_entry),
    .issue_group_data    (issue_group_data),
    .count_fold          (count_fold),
    .rmw_valid           (rmw_valid),
    .rmw_data            (rmw_data),
    .rmw_ready           (rmw_ready),
    .output_queue_credit (output_queue_credit),
    .count_rmw           (count_rmw)
  );

  // RETURN PATH
  logic count_response;
  logic count_drop;
  logic count_error;

  afe_return_path return_path (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .issue_slot       (issue_slot),
    .issue_valid      (issue_valid),
    .issue_last       (issue_last),
    .issue_operation  (issue_operation),
    .issue_size       (issue_size),
    .issue_entry      (issue_entry),
    .issue_group_data (issue_group_data),
    .transfer_valid   (rmw_valid && rmw_ready),
    .transfer_slot    (rmw_data[179:173]),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .return_credit    (return_credit),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_ready        (rsp_ready),
    .count_response   (count_response),
    .count_drop       (count_drop),
    .count_error      (count_error)
  );

  // REGISTER PORT
  afe_register_port register_port (
    .cfg_clk              (cfg_clk),
    .cfg_reset            (cfg_reset),
    .cfg_clk_reset_seen_n (cfg_clk_reset_seen_n),
    .csr_req              (csr_req),
    .csr_we               (csr_we),
    .csr_addr             (csr_addr),
    .csr_wdata            (csr_wdata),
    .csr_ack              (csr_ack),
    .csr_rdata            (csr_rdata),
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .merge_enable         (merge_enable),
    .count_request        (count_request),
    .count_rmw            (count_rmw),
    .count_response       (count_response),
    .count_fold           (count_fold),
    .count_drop           (count_drop),
    .count_error          (count_error)
  );

endmodule
