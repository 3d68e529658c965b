// Program counter, state, epoch and slot hold of every wave.
module ipf_wave_table #(
  parameter NUM_WAVES = 32
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   scan_en,
  input  wire                   redir_valid,
  output reg                    redir_ready,
  input  wire [4:0]             redir_wave,
  input  wire [47:0]            redir_pc,
  input  wire                   walk_ending,
  input  wire                   line_presented,
  input  wire [4:0]             line_presented_wave,
  input  wire                   line_presented_epoch,
  output wire                   redirect_taken,
  output reg                    redirect_apply,
  output reg  [4:0]             redirect_wave,
  output wire                   redirect_dropped,
  output wire [NUM_WAVES-1:0]   fetch,
  output wire [2*NUM_WAVES-1:0] wave_bank,
  input  wire [NUM_WAVES-1:0]   pick_grant,
  output reg  [1:0]             pick_bank,
  output reg  [6:0]             pick_set,
  input  wire [4:0]             read_wave,
  output reg  [41:0]            read_addr,
  output reg  [2:0]             read_slot,
  output reg                    read_epoch,
  input  wire                   read_hit,
  input  wire                   demand_valid,
  input  wire [4:0]             demand_wave,
  input  wire                   demand_done,
  input  wire [4:0]             demand_done_wave,
  input  wire                   demand_wait,
  input  wire                   wake_valid,
  input  wire [NUM_WAVES-1:0]   wake_mask,
  input  wire [1:0]             hold_query_bank,
  input  wire [6:0]             hold_query_set,
  output wire                   hold_hit,
  output wire                   hold_any,
  input  wire [4:0]             wave_read_index,
  output reg  [47:0]            wave_read_pc,
  output reg  [1:0]             wave_read_state,
  output reg                    wave_read_epoch
);

  localparam IDLE   = 3'b000;
  localparam FETCH  = 3'b001;
  localparam READ   = 3'b011;
  localparam LOOKUP = 3'b101;
  localparam WAIT   = 3'b010;

  // REDIRECT INPUT REGISTER

  // The port is registered and applied a cycle later. The epoch rule looks
  // at the line presented in the cycle of the transfer, so that comparison
  // is captured with the redirect.
  reg [47:0] apply_pc;
  reg        apply_presented;
  reg        apply_presented_epoch;

  assign redirect_taken = redir_valid & redir_ready;

  always @(posedge clk) begin
    if (reset)
      redir_ready <= 1'b0;
    else if (walk_ending)
      redir_ready <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset)
      redirect_apply <= 1'b0;
    else
      redirect_apply <= redirect_taken & ({27'd0, redir_wave} < NUM_WAVES);
  end

  always @(posedge clk) begin
    redirect_wave <= redir_wave;
    apply_pc <= redir_pc;
    apply_presented <= line_presented & (line_presented_wave == redir_wave);
    apply_presented_epoch <= line_presented_epoch;
  end

  generate
    if (NUM_WAVES < 32) begin : gen_dropped
      reg dropped;

      always @(posedge clk) begin
        if (reset)
          dropped <= 1'b0;
        else
          dropped <= redirect_taken & ({27'd0, redir_wave} >= NUM_WAVES);
      end

      assign redirect_dropped = dropped;
    end else begin : gen_no_dropped
      assign redirect_dropped = 1'b0;
    end
  endgenerate

  // WAVES

  wire [48*NUM_WAVES-1:0] pc_all;
  wire [3*NUM_WAVES-1:0]  state_all;
  wire [NUM_WAVES-1:0]    epoch_all;
  wire [NUM_WAVES-1:0]    hold_match;
  wire [NUM_WAVES-1:0]    hold_all;

  genvar w;
  generate
    for (w = 0; w < NUM_WAVES; w = w + 1) begin : gen_wave
      reg [47:0] pc;
      reg [2:0]  state;
      reg        epoch;
      reg        hold;

      wire apply_here;
      wire result_here;
      wire done_here;
      wire wake_here;
      wire state_enable;
      wire pc_clk;
      wire state_clk;

      assign apply_here = redirect_apply & (redirect_wave == w);
      assign result_here = (read_hit | demand_valid) & (demand_wave == w);
      assign done_here = demand_done & (demand_done_wave == w);
      assign wake_here = wake_valid & wake_mask[w];
      assign state_enable = reset | apply_here | pick_grant[w] | result_here | done_here | wake_here;

      ipf_clock_gate u_pc_gate (
        .clk         (clk),
        .enable      (reset | apply_here),
        .test_enable (scan_en),
        .gated_clk   (pc_clk)
      );

      ipf_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (state_enable),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      always @(posedge pc_clk) begin
        if (reset)
          pc <= 48'd0;
        else
          pc <= apply_pc;
      end

      // a redirect wins over every other event of the cycle
      always @(posedge state_clk) begin
        if (reset) begin
          state <= IDLE;
          epoch <= 1'b0;
          hold <= 1'b0;
        end else if (apply_here) begin
          state <= FETCH;
          epoch <= apply_presented ? ~apply_presented_epoch : ~epoch;
          hold <= 1'b0;
        end else begin
          case (state)
            FETCH: begin
              if (pick_grant[w]) begin
                state <= READ;
                hold <= 1'b0;
              end
            end
            READ: begin
              if (result_here)
                state <= read_hit ? IDLE : LOOKUP;
            end
            LOOKUP: begin
              if (done_here) begin
                state <= (demand_wait & ~wake_here) ? WAIT : FETCH;
                hold <= demand_wait & wake_here;
              end
            end
            WAIT: begin
              if (wake_here) begin
                state <= FETCH;
                hold <= 1'b1;
              end
            end
            default: begin
              state <= state;
            end
          endcase
        end
      end

      assign fetch[w] = (state == FETCH);
      assign wave_bank[2*w+1:2*w] = pc[7:6];
      assign hold_match[w] = hold & (pc[14:6] == {hold_query_set, hold_query_bank});
      assign hold_all[w] = hold;
      assign pc_all[48*w+47:48*w] = pc;
      assign state_all[3*w+2:3*w] = state;
      assign epoch_all[w] = epoch;
    end
  endgenerate

  assign hold_hit = |hold_match;
  assign hold_any = |hold_all;

  // CYCLE A ADDRESS

  integer i;

  always @* begin
    pick_bank = 2'd0;
    pick_set = 7'd0;
    for (i = 0; i < NUM_WAVES; i = i + 1) begin
      pick_bank = pick_bank | ({2{pick_grant[i]}} & pc_all[48*i+7 -: 2]);
      pick_set = pick_set | ({7{pick_grant[i]}} & pc_all[48*i+14 -: 7]);
    end
  end

  // CYCLE B ADDRESS

  // The program counter of a wave in read cannot change before the read
  // completes, because a redirect cancels the read.
  always @* begin
    read_addr = 42'd0;
    read_slot = 3'd0;
    read_epoch = 1'b0;
    for (i = 0; i < NUM_WAVES; i = i + 1) begin
      if (read_wave == i[4:0]) begin
        read_addr = read_addr | pc_all[48*i+47 -: 42];
        read_slot = read_slot | pc_all[48*i+5 -: 3];
        read_epoch = read_epoch | epoch_all[i];
      end
    end
  end

  // REGISTER READ-BACK

  always @* begin
    wave_read_pc = 48'd0;
    wave_read_state = 2'd0;
    wave_read_epoch = 1'b0;
    for (i = 0; i < NUM_WAVES; i = i + 1) begin
      if (wave_read_index == i[4:0]) begin
        wave_read_pc = wave_read_pc | pc_all[48*i+47 -: 48];
        wave_read_state = wave_read_state | {state_all[3*i+1] & ~state_all[3*i], state_all[3*i]};
        wave_read_epoch = wave_read_epoch | epoch_all[i];
      end
    end
  end

endmodule
