// Register port, control, status, invalidate and event counters.
module ipf_registers #(
  parameter NUM_WAVES = 32
) (
  input  wire                 clk,
  input  wire                 reset,
  input  wire                 reg_req,
  output reg                  reg_ack,
  input  wire                 reg_write,
  input  wire [15:2]          reg_addr,
  input  wire [7:0]           reg_wdata,     // only CTRL and INVALIDATE take data
  output reg  [31:0]          reg_rdata,
  output wire                 read_enable,
  output wire                 prefetch_enable,
  output wire [1:0]           lookahead,
  output wire [3:0]           prefetch_share,
  output wire                 allocation_stop,
  input  wire                 walk_busy,
  input  wire                 walk_ending,
  output wire                 walk_start,
  input  wire                 ort_empty,
  input  wire                 hold_any,
  input  wire [4:0]           ort_count,
  input  wire                 count_line_scanned,
  input  wire                 count_line_delivered,
  input  wire                 count_request_sent,
  input  wire [2:0]           count_prefetch_dropped,
  input  wire [1:0]           count_candidate_dropped,
  input  wire                 count_protocol_error,
  input  wire                 count_redirect_dropped,
  input  wire                 count_demand_merge,
  input  wire                 count_demand_retry,
  output wire [4:0]           wave_read_index,
  input  wire [47:0]          wave_read_pc,
  input  wire [1:0]           wave_read_state,
  input  wire                 wave_read_epoch,
  output wire [3:0]           ort_read_index,
  input  wire [41:0]          ort_read_addr,
  input  wire                 ort_read_valid,
  input  wire                 ort_read_sent,
  input  wire                 ort_read_filling,
  input  wire                 ort_read_prefetch,
  input  wire [1:0]           ort_read_depth,
  input  wire [NUM_WAVES-1:0] ort_read_waiters
);

  // TRANSFER

  // The requester holds the request until the acknowledge, so the address
  // and data are sampled every cycle instead of only at the start.
  reg        access_valid;
  reg        access_write;
  reg [15:2] access_addr;
  reg [7:0]  access_wdata;
  wire       start;

  assign start = reg_req & ~access_valid & ~reg_ack;

  always @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      access_valid <= start;
      reg_ack <= access_valid;
    end
  end

  always @(posedge clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // DECODE

  wire write_access;
  wire read_access;
  wire ctrl_selected;
  wire status_selected;
  wire invalidate_selected;
  wire counter_selected;
  wire wave_selected;
  wire ort_state_selected;
  wire ort_waiters_selected;

  assign write_access = access_valid & access_write;
  assign read_access = access_valid & ~access_write;
  assign ctrl_selected = (access_addr == 14'h0000);
  assign status_selected = (access_addr == 14'h0001);
  assign invalidate_selected = (access_addr == 14'h0002);
  assign counter_selected = (access_addr[15:6] == 10'd0) & (access_addr[5:2] >= 4'd4) & (access_addr[5:2] <= 4'd12);
  assign wave_selected = (access_addr[15:8] == 8'h01);
  assign ort_state_selected = (access_addr[15:7] == 9'h004);
  assign ort_waiters_selected = (access_addr[15:6] == 10'h00c);

  assign wave_read_index = access_addr[7:3];
  assign ort_read_index = access_addr[8] ? access_addr[5:2] : access_addr[6:3];

  // CONTROL

  reg       ctrl_enable;
  reg       ctrl_prefetch;
  reg [1:0] ctrl_lookahead;
  reg [3:0] ctrl_share;

  always @(posedge clk) begin
    if (reset) begin
      ctrl_enable <= 1'b1;
      ctrl_prefetch <= 1'b1;
      ctrl_lookahead <= 2'd2;
      ctrl_share <= 4'd12;
    end else if (write_access & ctrl_selected) begin
      ctrl_enable <= access_wdata[0];
      ctrl_prefetch <= access_wdata[1];
      ctrl_lookahead <= access_wdata[3:2];
      ctrl_share <= access_wdata[7:4];
    end
  end

  assign read_enable = ctrl_enable;
  assign prefetch_enable = ctrl_prefetch;
  assign lookahead = ctrl_lookahead;
  assign prefetch_share = (ctrl_share > 4'd12) ? 4'd12 : ctrl_share;

  // INVALIDATE

  // A request that arrives while one is pending or any walk runs sets
  // again, and the walk that ends with again set is followed by one more.
  // The walk waits for the ORT to drain and for every woken wave to read
  // its line, so that no wave is woken for a line that the walk removed.
  reg  invalidate_pending;
  reg  invalidate_done;
  reg  invalidate_again;
  wire invalidate_write;
  wire walk_finish;

  assign invalidate_write = write_access & invalidate_selected & access_wdata[0];
  assign walk_finish = walk_ending & invalidate_pending;
  assign walk_start = invalidate_pending & ~walk_busy & ort_empty & ~hold_any;
  assign allocation_stop = invalidate_pending | ~ctrl_enable;

  always @(posedge clk) begin
    if (reset) begin
      invalidate_pending <= 1'b0;
      invalidate_done <= 1'b0;
      invalidate_again <= 1'b0;
    end else if (walk_finish) begin
      invalidate_pending <= invalidate_again | invalidate_write;
      invalidate_done <= ~invalidate_again & ~invalidate_write;
      invalidate_again <= 1'b0;
    end else if (invalidate_write) begin
      invalidate_pending <= 1'b1;
      invalidate_done <= 1'b0;
      invalidate_again <= invalidate_again | invalidate_pending | walk_busy;
    end
  end

  // COUNTERS

  // Up to four candidates are dropped in one cycle, so two counters take
  // a count instead of a pulse.
  wire [26:0]  count_step;            // counter k at [3k+2:3k]
  reg  [287:0] counter;               // offset 0x10 + 4k at [32k+31:32k]
  integer      k;

  assign count_step = {2'd0, count_demand_retry, 2'd0, count_demand_merge, 2'd0, count_redirect_dropped, 2'd0, count_protocol_error,
                       1'd0, count_candidate_dropped, count_prefetch_dropped, 2'd0, count_request_sent, 2'd0, count_line_delivered,
                       2'd0, count_line_scanned};

  genvar c;
  generate
    for (c = 0; c < 9; c = c + 1) begin : gen_counter
      always @(posedge clk) begin
        if (reset)
          counter[32*c+31:32*c] <= 32'd0;
        else if (|count_step[3*c+2:3*c])
          counter[32*c+31:32*c] <= counter[32*c+31:32*c] + {29'd0, count_step[3*c+2:3*c]};
      end
    end
  endgenerate

  // READ DATA

  reg [31:0] read_data;

  always @* begin
    read_data = 32'd0;
    if (ctrl_selected)
      read_data = {24'd0, ctrl_share, ctrl_lookahead, ctrl_prefetch, ctrl_enable};
    if (status_selected)
      read_data = {19'd0, ort_count, 5'd0, invalidate_pending, invalidate_done, walk_busy};
    for (k = 0; k < 9; k = k + 1) begin
      if (counter_selected & (access_addr[5:2] == k[3:0] + 4'd4))
        read_data = counter[32*k +: 32];
    end
    if (wave_selected & ~access_addr[2])
      read_data = wave_read_pc[31:0];
    if (wave_selected & access_addr[2])
      read_data = {11'd0, wave_read_epoch, 2'd0, wave_read_state, wave_read_pc[47:32]};
    if (ort_state_selected & ~access_addr[2])
      read_data = ort_read_addr[31:0];
    if (ort_state_selected & access_addr[2])
      read_data = {10'd0, ort_read_depth, ort_read_prefetch, ort_read_filling, ort_read_sent, ort_read_valid, 6'd0, ort_read_addr[41:32]};
    if (ort_waiters_selected)
      read_data = {{(32-NUM_WAVES){1'b0}}, ort_read_waiters};
  end

  always @(posedge clk) begin
    if (reset)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= read_access ? read_data : 32'd0;
  end

endmodule
