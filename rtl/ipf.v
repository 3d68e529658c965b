// Moonstone-IPF instruction prefetch and branch-target staging unit.
module ipf #(
  parameter NUM_WAVES = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fill_valid,
  output wire         fill_ready,
  input  wire [3:0]   fill_id,
  input  wire [511:0] fill_data,
  output wire         req_valid,
  input  wire         req_ready,
  output wire [3:0]   req_id,
  output wire [41:0]  req_addr,
  input  wire         redir_valid,
  output wire         redir_ready,
  input  wire [4:0]   redir_wave,
  input  wire [47:0]  redir_pc,
  output wire         line_valid,
  input  wire         line_ready,
  output wire [4:0]   line_wave,
  output wire         line_epoch,
  output wire [41:0]  line_addr,
  output wire [511:0] line_data,
  input  wire         reg_req,
  output wire         reg_ack,
  input  wire         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  reg_addr,       // [1:0] ignored
  input  wire [31:0]  reg_wdata,      // [31:8] written to no register
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,        // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out
);

  // RESET

  // The first stage closes the ports at once and the second resets the
  // units. A unit may still act on a port input in the cycle between the
  // two, and the reset that follows clears whatever it did.
  reg  reset_early;
  reg  reset;
  wire port_open;

  always @(posedge clk) begin
    reset_early <= ~rst_n;
    reset <= reset_early;
  end

  assign port_open = ~reset_early;

  wire fill_ready_unit;
  wire req_valid_unit;
  wire redir_ready_unit;
  wire line_valid_unit;
  wire reg_ack_unit;

  assign fill_ready = fill_ready_unit & port_open;
  assign req_valid = req_valid_unit & port_open;
  assign redir_ready = redir_ready_unit & port_open;
  assign line_valid = line_valid_unit & port_open;
  assign reg_ack = reg_ack_unit & port_open;
  assign scan_out = 16'd0;

  // CONTROL

  wire       read_enable;
  wire       prefetch_enable;
  wire [1:0] lookahead;
  wire [3:0] prefetch_share;
  wire       allocation_stop;
  wire       walk_busy;
  wire       walk_ending;
  wire       walk_start;

  // FILL SIDE

  wire         fill_write_valid;
  wire         fill_bank_reserved;
  wire [1:0]   fill_write_bank;
  wire [6:0]   fill_write_set;
  wire [32:0]  fill_write_tag;
  wire [511:0] fill_write_data;
  wire [2:0]   fill_write_slot;
  wire [1:0]   fill_write_depth;
  wire [4:0]   fill_write_wave;
  wire [1:0]   hold_query_bank;
  wire [6:0]   hold_query_set;
  wire         hold_hit;
  wire         hold_any;
  wire         wake_valid;
  wire [NUM_WAVES-1:0] wake_mask;

  wire         taken_valid;
  wire [41:0]  taken_addr;
  wire [2:0]   taken_slot;
  wire         fall_valid;
  wire [41:0]  fall_addr;
  wire [1:0]   candidate_depth;
  wire [4:0]   candidate_wave;
  wire         line_scanned;

  wire [3:0]   read_bank_busy;
  wire [3:0]   candidate_read_valid;
  wire [27:0]  candidate_read_set;
  wire [135:0] tag_read_data;

  wire         ort_empty;
  wire [4:0]   ort_count;
  wire [3:0]   ort_read_index;
  wire [41:0]  ort_read_addr;
  wire         ort_read_valid;
  wire         ort_read_sent;
  wire         ort_read_filling;
  wire         ort_read_prefetch;
  wire [1:0]   ort_read_depth;
  wire [NUM_WAVES-1:0] ort_read_waiters;

  wire         count_request_sent;
  wire [2:0]   count_prefetch_dropped;
  wire [1:0]   count_candidate_dropped;
  wire         count_protocol_error;
  wire         count_demand_merge;
  wire         count_demand_retry;

  // DELIVERY SIDE

  wire                   redirect_taken;
  wire                   redirect_apply;
  wire [4:0]             redirect_wave;
  wire                   redirect_dropped;
  wire [NUM_WAVES-1:0]   fetch;
  wire [2*NUM_WAVES-1:0] wave_bank;
  wire                   pick_valid;
  wire [NUM_WAVES-1:0]   pick_grant;
  wire [4:0]             pick_wave;
  wire [1:0]             pick_bank;
  wire [6:0]             pick_set;
  wire                   read_valid;
  wire [4:0]             read_wave;
  wire [41:0]            read_addr;
  wire [2:0]             read_slot;
  wire                   read_epoch;
  wire [4095:0]          line_read_data;
  wire                   capture_valid;
  wire [511:0]           capture_data;
  wire                   read_hit;
  wire                   demand_valid;
  wire [4:0]             demand_wave;
  wire [41:0]            demand_addr;
  wire [2:0]             demand_slot;
  wire                   demand_done;
  wire [4:0]             demand_done_wave;
  wire                   demand_wait;
  wire [2:0]             queue_valid;
  wire                   line_delivered;
  wire [4:0]             wave_read_index;
  wire [47:0]            wave_read_pc;
  wire [1:0]             wave_read_state;
  wire                   wave_read_epoch;

  // RESOLUTION

  ipf_resolver #(
    .NUM_WAVES (NUM_WAVES)
  ) u_resolver (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .fill_valid              (fill_valid),
    .fill_ready              (fill_ready_unit),
    .fill_id                 (fill_id),
    .fill_data               (fill_data),
    .req_valid               (req_valid_unit),
    .req_ready               (req_ready),
    .req_id                  (req_id),
    .req_addr                (req_addr),
    .fill_write_valid        (fill_write_valid),
    .fill_bank_reserved      (fill_bank_reserved),
    .fill_write_bank         (fill_write_bank),
    .fill_write_set          (fill_write_set),
    .fill_write_tag          (fill_write_tag),
    .fill_write_data         (fill_write_data),
    .fill_write_slot         (fill_write_slot),
    .fill_write_depth        (fill_write_depth),
    .fill_write_wave         (fill_write_wave),
    .hold_query_bank         (hold_query_bank),
    .hold_query_set          (hold_query_set),
    .hold_hit                (hold_hit),
    .wake_valid              (wake_valid),
    .wake_mask               (wake_mask),
    .redirect_apply          (redirect_apply),
    .redirect_wave           (redirect_wave),
    .taken_valid             (taken_valid),
    .taken_addr              (taken_addr),
    .taken_slot              (taken_slot),
    .fall_valid              (fall_valid),
    .fall_addr               (fall_addr),
    .candidate_depth         (candidate_depth),
    .candidate_wave          (candidate_wave),
    .read_bank_busy          (read_bank_busy),
    .candidate_read_valid    (candidate_read_valid),
    .candidate_read_set      (candidate_read_set),
    .tag_read_data           (tag_read_data),
    .demand_valid            (demand_valid),
    .demand_wave             (demand_wave),
    .demand_addr             (demand_addr),
    .demand_slot             (demand_slot),
    .demand_done             (demand_done),
    .demand_done_wave        (demand_done_wave),
    .demand_wait             (demand_wait),
    .allocation_stop         (allocation_stop),
    .prefetch_share          (prefetch_share),
    .walk_ending             (walk_ending),
    .ort_empty               (ort_empty),
    .ort_count               (ort_count),
    .ort_read_index          (ort_read_index),
    .ort_read_addr           (ort_read_addr),
    .ort_read_valid          (ort_read_valid),
    .ort_read_sent           (ort_read_sent),
    .ort_read_filling        (ort_read_filling),
    .ort_read_prefetch       (ort_read_prefetch),
    .ort_read_depth          (ort_read_depth),
    .ort_read_waiters        (ort_read_waiters),
    .count_request_sent      (count_request_sent),
    .count_prefetch_dropped  (count_prefetch_dropped),
    .count_candidate_dropped (count_candidate_dropped),
    .count_protocol_error    (count_protocol_error),
    .count_demand_merge      (count_demand_merge),
    .count_demand_retry      (count_demand_retry)
  );

  ipf_scanner u_scanner (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .line_valid      (fill_write_valid),
    .line_data       (fill_write_data),
    .line_addr       ({fill_write_tag, fill_write_set, fill_write_bank}),
    .line_entry_slot (fill_write_slot),
    .line_depth      (fill_write_depth),
    .line_wave       (fill_write_wave),
    .prefetch_enable (prefetch_enable),
    .lookahead       (lookahead),
    .taken_valid     (taken_valid),
    .taken_addr      (taken_addr),
    .taken_slot      (taken_slot),
    .fall_valid      (fall_valid),
    .fall_addr       (fall_addr),
    .candidate_depth (candidate_depth),
    .candidate_wave  (candidate_wave),
    .line_scanned    (line_scanned)
  );

  // DELIVERY

  ipf_wave_table #(
    .NUM_WAVES (NUM_WAVES)
  ) u_wave_table (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .redir_valid          (redir_valid),
    .redir_ready          (redir_ready_unit),
    .redir_wave           (redir_wave),
    .redir_pc             (redir_pc),
    .walk_ending          (walk_ending),
    .line_presented       (line_valid_unit),
    .line_presented_wave  (line_wave),
    .line_presented_epoch (line_epoch),
    .redirect_taken       (redirect_taken),
    .redirect_apply       (redirect_apply),
    .redirect_wave        (redirect_wave),
    .redirect_dropped     (redirect_dropped),
    .fetch                (fetch),
    .wave_bank            (wave_bank),
    .pick_grant           (pick_grant),
    .pick_bank            (pick_bank),
    .pick_set             (pick_set),
    .read_wave            (read_wave),
    .read_addr            (read_addr),
    .read_slot            (read_slot),
    .read_epoch           (read_epoch),
    .read_hit             (read_hit),
    .demand_valid         (demand_valid),
    .demand_wave          (demand_wave),
    .demand_done          (demand_done),
    .demand_done_wave     (demand_done_wave),
    .demand_wait          (demand_wait),
    .wake_valid           (wake_valid),
    .wake_mask            (wake_mask),
    .hold_query_bank      (hold_query_bank),
    .hold_query_set       (hold_query_set),
    .hold_hit             (hold_hit),
    .hold_any             (hold_any),
    .wave_read_index      (wave_read_index),
    .wave_read_pc         (wave_read_pc),
    .wave_read_state      (wave_read_state),
    .wave_read_epoch      (wave_read_epoch)
  );

  ipf_fetch_arbiter #(
    .NUM_WAVES (NUM_WAVES)
  ) u_fetch_arbiter (
    .clk                (clk),
    .reset              (reset),
    .fetch              (fetch),
    .wave_bank          (wave_bank),
    .fill_bank_reserved (fill_bank_reserved),
    .fill_write_bank    (fill_write_bank),
    .read_enable        (read_enable),
    .queue_valid        (queue_valid),
    .read_in_flight     (read_valid),
    .pick_valid         (pick_valid),
    .pick_grant         (pick_grant),
    .pick_wave          (pick_wave)
  );

  ipf_stream_buffer u_stream_buffer (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .read_valid           (pick_valid),
    .read_bank            (pick_bank),
    .read_set             (pick_set),
    .read_bank_busy       (read_bank_busy),
    .fill_write_valid     (fill_write_valid),
    .fill_bank_reserved   (fill_bank_reserved),
    .fill_write_bank      (fill_write_bank),
    .fill_write_set       (fill_write_set),
    .fill_write_tag       (fill_write_tag),
    .fill_write_data      (fill_write_data),
    .candidate_read_valid (candidate_read_valid),
    .candidate_read_set   (candidate_read_set),
    .tag_read_data        (tag_read_data),
    .line_read_data       (line_read_data),
    .walk_start           (walk_start),
    .walk_busy            (walk_busy),
    .walk_ending          (walk_ending)
  );

  ipf_read_crossbar u_read_crossbar (
    .clk            (clk),
    .reset          (reset),
    .pick_valid     (pick_valid),
    .pick_wave      (pick_wave),
    .pick_bank      (pick_bank),
    .pick_depth     (pick_set[6]),
    .redirect_apply (redirect_apply),
    .redirect_wave  (redirect_wave),
    .read_valid     (read_valid),
    .read_wave      (read_wave),
    .read_addr      (read_addr),
    .read_slot      (read_slot),
    .line_read_data (line_read_data),
    .tag_read_data  (tag_read_data),
    .capture_valid  (capture_valid),
    .capture_data   (capture_data),
    .read_hit       (read_hit),
    .demand_valid   (demand_valid),
    .demand_wave    (demand_wave),
    .demand_addr    (demand_addr),
    .demand_slot    (demand_slot)
  );

  ipf_line_output u_line_output (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_in_flight (read_valid),
    .capture_valid  (capture_valid),
    .capture_wave   (read_wave),
    .capture_epoch  (read_epoch),
    .capture_addr   (read_addr),
    .capture_data   (capture_data),
    .redirect_taken (redirect_taken),
    .redir_wave     (redir_wave),
    .redirect_apply (redirect_apply),
    .redirect_wave  (redirect_wave),
    .line_ready     (line_ready),
    .line_valid     (line_valid_unit),
    .line_wave      (line_wave),
    .line_epoch     (line_epoch),
    .line_addr      (line_addr),
    .line_data      (line_data),
    .queue_valid    (queue_valid),
    .line_delivered (line_delivered)
  );

  // REGISTERS

  ipf_registers #(
    .NUM_WAVES (NUM_WAVES)
  ) u_registers (
    .clk                     (clk),
    .reset                   (reset),
    .reg_req                 (reg_req),
    .reg_ack                 (reg_ack_unit),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr[15:2]),
    .reg_wdata               (reg_wdata[7:0]),
    .reg_rdata               (reg_rdata),
    .read_enable             (read_enable),
    .prefetch_enable         (prefetch_enable),
    .lookahead               (lookahead),
    .prefetch_share          (prefetch_share),
    .allocation_stop         (allocation_stop),
    .walk_busy               (walk_busy),
    .walk_ending             (walk_ending),
    .walk_start              (walk_start),
    .ort_empty               (ort_empty),
    .ort_count               (ort_count),
    .hold_any                (hold_any),
    .count_line_scanned      (line_scanned),
    .count_line_delivered    (line_delivered),
    .count_request_sent      (count_request_sent),
    .count_prefetch_dropped  (count_prefetch_dropped),
    .count_candidate_dropped (count_candidate_dropped),
    .count_protocol_error    (count_protocol_error),
    .count_redirect_dropped  (redirect_dropped),
    .count_demand_merge      (count_demand_merge),
    .count_demand_retry      (count_demand_retry),
    .wave_read_index         (wave_read_index),
    .wave_read_pc            (wave_read_pc),
    .wave_read_state         (wave_read_state),
    .wave_read_epoch         (wave_read_epoch),
    .ort_read_index          (ort_read_index),
    .ort_read_addr           (ort_read_addr),
    .ort_read_valid          (ort_read_valid),
    .ort_read_sent           (ort_read_sent),
    .ort_read_filling        (ort_read_filling),
    .ort_read_prefetch       (ort_read_prefetch),
    .ort_read_depth          (ort_read_depth),
    .ort_read_waiters        (ort_read_waiters)
  );

endmodule
