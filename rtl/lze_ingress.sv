// West edge of the encoder: raw beats and tokens from the match finder to the lanes.
// Chunk k goes to lane k mod LANES. A first beat waits until its lane is free, where a lane counts as taken
// from the cycle its first beat leaves until the lane's own lane_free, delayed by the channel, has gone low.
// Tokens are routed by tok_tdest against a credit of eight queue slots per lane, which is given back by
// the lane's token_pop, so the credit also covers tokens in the channel registers.
module lze_ingress #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               open,

  input  logic [127:0]       raw_tdata,
  input  logic [15:0]        raw_tkeep,
  input  logic               raw_tlast,
  input  logic               raw_tuser,
  input  logic               raw_tvalid,
  output logic               raw_tready,

  input  logic [63:0]        tok_tdata,
  input  logic [3:0]         tok_tdest,
  input  logic               tok_tlast,
  input  logic               tok_tvalid,
  output logic               tok_tready,
  output logic [LANES-1:0]   tok_lane_ready,

  input  logic               store_all,

  output logic [LANES-1:0]   load_valid,
  output logic [127:0]       load_data,
  output logic               load_last,
  output logic [4:0]         load_bytes,
  output logic               load_end_stream,
  output logic               load_store_all,
  input  logic [LANES-1:0]   lane_free,

  output logic [LANES-1:0]   token_valid,
  output logic [63:0]        token_data,
  output logic               token_last,
  input  logic [LANES-1:0]   token_pop,

  output logic               chunk_in,
  output logic               stream_start,
  output logic               raw_overrun,
  output logic               token_overrun,
  output logic               bad_dest,
  output logic               busy
);

  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

  // Edge registers
  logic         raw_valid;
  logic         raw_take;
  logic [127:0] raw_data;
  logic [15:0]  raw_keep;
  logic         raw_last;
  logic         raw_user;

  lze_skid #(
    .WIDTH(146)
  ) u_raw_skid (
    .clk      (clk),
    .rst      (rst),
    .open     (open),
    .in_valid (raw_tvalid),
    .in_ready (raw_tready),
    .in_data  ({raw_tuser, raw_tlast, raw_tkeep, raw_tdata}),
    .out_valid(raw_valid),
    .out_ready(raw_take),
    .out_data ({raw_user, raw_last, raw_keep, raw_data})
  );

  logic        tok_valid;
  logic        tok_take;
  logic        tok_stall;
  logic [63:0] tok_data;
  logic [3:0]  tok_dest;
  logic        tok_last;

  // tok_tready falls behind a token that waits for credit, and not only once both entries are full
  assign tok_stall = tok_valid & ~tok_take;

  lze_skid #(
    .WIDTH(69)
  ) u_tok_skid (
    .clk      (clk),
    .rst      (rst),
    .open     (open & ~tok_stall),
    .in_valid (tok_tvalid),
    .in_ready (tok_tready),
    .in_data  ({tok_tlast, tok_tdest, tok_tdata}),
    .out_valid(tok_valid),
    .out_ready(tok_take),
    .out_data ({tok_last, tok_dest, tok_data})
  );

  // Lane rotation
  logic [LW-1:0]    lane;
  logic [LANES-1:0] claimed;
  logic [LANES-1:0] available;
  logic             at_first;
  logic [7:0]       beat;
  logic             held_store_all;
  logic             in_stream;

  assign available = lane_free & ~claimed;
  assign raw_take = raw_valid & (~at_first | available[lane]);

  // Beat fields
  logic       forced_last;
  logic       beat_last;
  logic       beat_end_stream;
  logic [4:0] last_bytes;
  logic [4:0] beat_bytes;

  always_comb begin
    last_bytes = 5'd16;
    for (int b = 0; b < 16; b++) begin
      if (raw_keep[b]) begin
        last_bytes = 5'(b + 1);
      end
    end
  end

  assign forced_last = ~raw_last & (beat == 8'd255);
  assign beat_last = raw_last | forced_last;
  assign beat_end_stream = raw_last & raw_user;
  assign beat_bytes = raw_last ? last_bytes : 5'd16;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= '0;
      claimed <= '0;
      at_first <= 1'b1;
      beat <= '0;
      held_store_all <= 1'b0;
      in_stream <= 1'b0;
      load_valid <= '0;
      chunk_in <= 1'b0;
      stream_start <= 1'b0;
      raw_overrun <= 1'b0;
    end else begin
      load_valid <= '0;
      chunk_in <= 1'b0;
      stream_start <= 1'b0;
      raw_overrun <= 1'b0;

      claimed <= claimed & lane_free;

      if (raw_take) begin
        load_valid[lane] <= 1'b1;
        at_first <= beat_last;
        beat <= beat_last ? 8'd0 : beat + 8'd1;

        if (at_first) begin
          claimed[lane] <= 1'b1;
          held_store_all <= store_all;
          in_stream <= 1'b1;
          stream_start <= ~in_stream;
        end

        if (beat_last) begin
          lane <= (lane == LW'(LANES - 1)) ? '0 : lane + 1'b1;
          chunk_in <= 1'b1;
          raw_overrun <= forced_last;
          if (beat_end_stream) begin
            in_stream <= 1'b0;
          end
        end
      end
    end
  end

  // Load bus register
  always_ff @(posedge clk) begin
    if (raw_take) begin
      load_data <= raw_data;
      load_last <= beat_last;
      load_bytes <= beat_bytes;
      load_end_stream <= beat_end_stream;
      load_store_all <= at_first ? store_all : held_store_all;
    end
  end

  // Token routing
  logic [3:0]       credit [LANES];
  logic [3:0]       next_credit [LANES];
  logic [LANES-1:0] token_send;
  logic             dest_bad;
  logic             dest_has_credit;
  logic             stalled;

  assign dest_bad = (tok_dest >= 4'(LANES));
  assign dest_has_credit = ~dest_bad && (credit[LW'(tok_dest)] != 4'd0);
  assign tok_take = tok_valid & (dest_bad | dest_has_credit);

  always_comb begin
    token_send = '0;
    if (tok_valid & dest_has_credit) begin
      token_send[LW'(tok_dest)] = 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      next_credit[i] = credit[i] - 4'(token_send[i]) + 4'(token_pop[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LANES; i++) begin
        credit[i] <= 4'd8;
      end
      tok_lane_ready <= '0;
      token_valid <= '0;
      stalled <= 1'b0;
      token_overrun <= 1'b0;
      bad_dest <= 1'b0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        credit[i] <= next_credit[i];
        tok_lane_ready[i] <= open & (next_credit[i] >= 4'd4);
      end
      token_valid <= token_send;
      stalled <= tok_stall;
      token_overrun <= tok_stall & ~stalled;
      bad_dest <= tok_valid & dest_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_take & ~dest_bad) begin
      token_data <= tok_data;
      token_last <= tok_last;
    end
  end

  assign busy = ~at_first | raw_valid | (available != {LANES{1'b1}});

endmodule
