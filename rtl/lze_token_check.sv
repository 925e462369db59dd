// Token walker of a lane.
// The walker takes the tokens of the lane's chunk from the head of the token
// queue, one every two cycles, checks them against the chunk rules and passes
// the good ones to the sequencer while the chunk is being coded. It keeps the
// position and the rep distances, discards tokens of older chunks at once,
// ends the chunk as bad on a newer token before tlast, and after a violation
// drains the chunk's tokens up to tlast without checks.
module lze_token_check
  import lze_rev_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        chunk_start,
  input  logic        walking,
  input  logic        coding,
  input  logic [15:0] lane_chunk,
  input  logic [12:0] chunk_size,

  input  logic        head_valid,
  input  logic [3:0]  head_kind,
  input  logic [11:0] head_count,
  input  logic [11:0] head_distance,
  input  logic [15:0] head_chunk,
  input  logic        head_reserved,
  input  logic        head_last,
  output logic        pop,

  input  logic        command_ready,
  output logic        command_push,
  output logic [2:0]  command_kind,
  output logic [11:0] command_count,
  output logic [11:0] command_distance,
  output logic [11:0] command_position,
  output logic [11:0] command_rep0,

  output logic        bad,
  output logic        walk_done
);

  logic [15:0] chunk_delta;
  logic        head_older;
  logic        head_current;
  logic        head_newer;
  logic        take;
  logic        end_by_newer;
  logic        last_taken;
  logic        ended;

  logic        token_valid;
  logic [3:0]  kind;
  logic [11:0] count;
  logic [11:0] distance;
  logic        reserved;
  logic        last;

  logic [12:0] position;
  logic [11:0] rep0;
  logic [11:0] rep1;
  logic [11:0] rep2;
  logic [11:0] rep3;

  // chunk of the head token
  assign chunk_delta = head_chunk - lane_chunk;
  assign head_older = chunk_delta[15];
  assign head_current = (chunk_delta == 16'd0);
  assign head_newer = ~head_older & ~head_current;

  assign take = head_valid & head_current & walking & ~last_taken & ~ended & ~token_valid;
  assign end_by_newer = head_valid & head_newer & walking & ~last_taken & ~ended;
  assign pop = (head_valid & head_older) | take;
  assign walk_done = ended | (last_taken & ~token_valid);

  // token classes
  logic is_literal;
  logic is_match;
  logic is_short_rep;
  logic is_rep0;
  logic is_rep_other;
  logic has_length;

  assign is_literal = (kind == 4'd0);
  assign is_match = (kind == 4'd1);
  assign is_short_rep = (kind == 4'd2);
  assign is_rep0 = (kind == 4'd3);
  assign is_rep_other = (kind >= 4'd4) & (kind <= 4'd6);
  assign has_length = is_match | is_rep0 | is_rep_other;

  // token checks
  logic [12:0] byte_count;
  logic [13:0] end_position;
  logic [11:0] rep_selected;
  logic        kind_bad;
  logic        length_bad;
  logic        size_bad;
  logic        distance_bad;
  logic        near_bad;
  logic        rep_bad;
  logic        last_bad;
  logic        violation;

  always_comb begin
    if (is_literal) begin
      byte_count = {1'b0, count} + 13'd1;
    end else if (is_short_rep) begin
      byte_count = 13'd1;
    end else begin
      byte_count = {1'b0, count} + 13'd2;
    end
  end

  // rep1 to rep3 are only read in the drop revision
  always_comb begin
    case (kind & {1'b0, REP_EXT, 2'b11})
      4'd4: rep_selected = rep1;
      4'd5: rep_selected = rep2;
      4'd6: rep_selected = rep3;
      default: rep_selected = rep0;
    endcase
  end

  assign end_position = {1'b0, position} + {1'b0, byte_count};
  assign kind_bad = (kind > 4'd6) | (is_rep_other & ~REP_EXT);
  assign length_bad = has_length & (count > 12'd271);
  assign size_bad = (end_position > {1'b0, chunk_size});
  assign distance_bad = is_match & ({1'b0, distance} >= position);
  assign near_bad = is_match & (count == 12'd0) & (distance > 12'd127);
  assign rep_bad = (is_short_rep | is_rep0 | (is_rep_other & REP_EXT)) & ({1'b0, rep_selected} >= position);
  assign last_bad = last & (end_position != {1'b0, chunk_size});
  assign violation = kind_bad | reserved | length_bad | size_bad | distance_bad | near_bad | rep_bad | last_bad;

  // command to the sequencer
  logic send;
  logic retire;

  assign send = token_valid & ~bad & ~violation & coding;
  assign retire = token_valid & (~send | command_ready);
  assign command_push = send & command_ready;
  assign command_kind = kind[2:0];
  assign command_count = count;
  assign command_distance = distance;
  assign command_position = position[11:0];
  assign command_rep0 = rep0;

  // walk state
  always_ff @(posedge clk) begin
    if (rst | chunk_start) begin
      last_taken <= 1'b0;
      ended <= 1'b0;
      token_valid <= 1'b0;
      kind <= '0;
      count <= '0;
      distance <= '0;
      reserved <= 1'b0;
      last <= 1'b0;
      bad <= 1'b0;
    end else begin
      if (take) begin
        token_valid <= 1'b1;
        kind <= head_kind;
        count <= head_count;
        distance <= head_distance;
        reserved <= head_reserved;
        last <= head_last;
        last_taken <= head_last;
      end else if (retire) begin
        token_valid <= 1'b0;
      end
      if (end_by_newer) begin
        ended <= 1'b1;
        bad <= 1'b1;
      end
      if (retire & violation) begin
        bad <= 1'b1;
      end
    end
  end

  // position and rep distances
  always_ff @(posedge clk) begin
    if (rst | chunk_start) begin
      position <= '0;
      rep0 <= '0;
      rep1 <= '0;
      rep2 <= '0;
      rep3 <= '0;
    end else if (retire & ~bad & ~violation) begin
      position <= end_position[12:0];
      if (is_match) begin
        rep0 <= distance;
        rep1 <= rep0;
        rep2 <= rep1;
        rep3 <= rep2;
      end else if (is_rep_other) begin
        rep0 <= rep_selected;
        rep1 <= rep0;
        if (kind != 4'd4) begin
          rep2 <= rep1;
        end
        if (kind == 4'd6) begin
          rep3 <= rep2;
        end
      end
    end
  end

endmodule
