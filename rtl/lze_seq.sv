// Symbol sequencer of a lane.
// Checked tokens are turned into decisions (probability index and bit) and
// direct bits, up to one a cycle, well ahead of the range coder. A literal
// fetcher reads each literal's byte and match byte from the raw RAM before the
// literal is sequenced. Two registers then split the index into row (index / 11)
// and field (index % 11), and we issue only while they and the decision queue
// hold fewer than four decisions.
module lze_seq
  import lze_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic         command_push,
  input  logic [2:0]   command_kind,
  input  logic [11:0]  command_count,
  input  logic [11:0]  command_distance,
  input  logic [11:0]  command_position,
  input  logic [11:0]  command_rep0,
  output logic         command_ready,

  output logic         raw_read,
  output logic [7:0]   raw_address,
  input  logic [127:0] raw_data,

  output logic         decision_valid,
  output logic [7:0]   decision_row,
  output logic [3:0]   decision_field,
  output logic         decision_bit,
  output logic         decision_direct,
  input  logic         decision_pop,

  output logic         idle
);

  localparam int CREDITS = 4;

  // command and literal queues
  logic        command_fifo_full;
  logic        command_available;
  logic [26:0] command_head;
  logic        command_pop;
  logic        literal_fifo_full;
  logic        literal_available;
  logic [35:0] literal_head;
  logic        literal_pop;
  logic        literal_push;

  assign command_ready = ~command_fifo_full & ~literal_fifo_full;
  assign literal_push = command_push & (command_kind == KIND_LITERAL[2:0]);

  lze_fifo #(.WIDTH(27), .DEPTH(2)) u_command_fifo (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .push      (command_push),
    .push_data ({command_kind, command_count, command_distance}),
    .pop       (command_pop),
    .head      (command_head),
    .not_empty (command_available),
    .full      (command_fifo_full),
    .count     ()
  );

  lze_fifo #(.WIDTH(36), .DEPTH(2)) u_literal_fifo (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .push      (literal_push),
    .push_data ({command_position, command_count, command_rep0}),
    .pop       (literal_pop),
    .head      (literal_head),
    .not_empty (literal_available),
    .full      (literal_fifo_full),
    .count     ()
  );

  // literal fetcher
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_CURRENT,
    FETCH_MATCH,
    FETCH_PUSH
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [11:0]  fetch_position;
  logic [11:0]  fetch_left;
  logic [11:0]  fetch_rep0;
  logic [11:0]  match_position;
  logic [3:0]   byte_select;
  logic [7:0]   selected_byte;
  logic [7:0]   fetch_current;
  logic         byte_fifo_full;
  logic         byte_available;
  logic [15:0]  byte_head;
  logic         byte_pop;
  logic         byte_push;

  assign match_position = fetch_position - fetch_rep0 - 12'd1;
  assign selected_byte = raw_data[{byte_select, 3'b000} +: 8];
  assign literal_pop = (fetch_state == FETCH_IDLE) & literal_available;
  assign byte_push = (fetch_state == FETCH_PUSH);

  always_comb begin
    raw_read = 1'b0;
    raw_address = fetch_position[11:4];
    if ((fetch_state == FETCH_CURRENT) & ~byte_fifo_full) begin
      raw_read = 1'b1;
    end
    if (fetch_state == FETCH_MATCH) begin
      raw_read = 1'b1;
      raw_address = match_position[11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      fetch_state <= FETCH_IDLE;
      fetch_position <= '0;
      fetch_left <= '0;
      fetch_rep0 <= '0;
      byte_select <= '0;
      fetch_current <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (literal_available) begin
            fetch_position <= literal_head[35:24];
            fetch_left <= literal_head[23:12];
            fetch_rep0 <= literal_head[11:0];
            fetch_state <= FETCH_CURRENT;
          end
        end
        FETCH_CURRENT: begin
          if (~byte_fifo_full) begin
            byte_select <= fetch_position[3:0];
            fetch_state <= FETCH_MATCH;
          end
        end
        FETCH_MATCH: begin
          byte_select <= match_position[3:0];
          fetch_current <= selected_byte;
          fetch_state <= FETCH_PUSH;
        end
        default: begin
          fetch_position <= fetch_position + 12'd1;
          fetch_left <= fetch_left - 12'd1;
          fetch_state <= (fetch_left == 12'd0) ? FETCH_IDLE : FETCH_CURRENT;
        end
      endcase
    end
  end

  lze_fifo #(.WIDTH(16), .DEPTH(2)) u_byte_fifo (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .push      (byte_push),
    .push_data ({fetch_current, selected_byte}),
    .pop       (byte_pop),
    .head      (byte_head),
    .not_empty (byte_available),
    .full      (byte_fifo_full),
    .count     ()
  );

  // sequencing steps
  typedef enum logic [3:0] {
    STEP_LOAD,
    STEP_IS_MATCH,
    STEP_IS_REP,
    STEP_REP_G0,
    STEP_REP0_LONG,
    STEP_REP_G1,
    STEP_REP_G2,
    STEP_CHOICE,
    STEP_CHOICE2,
    STEP_LENGTH_TREE,
    STEP_SLOT,
    STEP_SPEC,
    STEP_DIRECT,
    STEP_ALIGN,
    STEP_LITERAL
  } step_t;

  step_t       step;
  logic [3:0]  lzma_state;
  logic [1:0]  position_state;
  logic [2:0]  kind;
  logic [11:0] literals_left;
  logic [8:0]  length_symbol;
  logic [11:0] distance;
  logic [4:0]  slot;
  logic [3:0]  footer_bits;
  logic [11:0] tree_base;
  logic [7:0]  tree_node;
  logic [3:0]  bits_left;
  logic [9:0]  bit_value;
  logic        reverse;
  logic [7:0]  current_byte;
  logic [7:0]  match_byte;
  logic        matching;
  logic        run_active;

  logic [2:0]  credits;
  logic        issue_ok;
  logic        issue;
  logic [11:0] issue_index;
  logic        issue_bit;
  logic        issue_direct;
  logic        load_token;
  logic        load_literal;

  assign run_active = (kind == KIND_LITERAL[2:0]) & (literals_left != 12'd0);
  assign issue_ok = (credits < 3'(CREDITS));
  assign issue = (step != STEP_LOAD) & issue_ok;

  // loads: next literal of a run, or the next command
  always_comb begin
    load_token = 1'b0;
    load_literal = 1'b0;
    if (step == STEP_LOAD) begin
      if (run_active) begin
        load_literal = byte_available;
      end else if (command_available) begin
        if (command_head[26:24] == KIND_LITERAL[2:0]) begin
          load_literal = byte_available;
          load_token = byte_available;
        end else begin
          load_token = 1'b1;
        end
      end
    end
  end

  assign command_pop = load_token;
  assign byte_pop = load_literal;

  // position slot of the command distance
  logic [4:0] head_slot;
  logic [3:0] head_footer_bits;
  logic [11:0] head_distance;

  assign head_distance = command_head[11:0];

  always_comb begin
    head_slot = {3'd0, head_distance[1:0]};
    head_footer_bits = 4'd0;
    for (int k = 2; k < 12; k++) begin
      if (head_distance[k]) begin
        head_slot = 5'(2 * k) + {4'd0, head_distance[k-1]};
        head_footer_bits = 4'(k - 1);
      end
    end
  end

  // current bit of tree and direct steps
  logic tree_bit;
  logic match_bit;
  logic last_bit;

  assign tree_bit = reverse ? bit_value[0] : bit_value[9];
  assign match_bit = match_byte[7];
  assign last_bit = (bits_left == 4'd1);

  // length coder of the token
  logic [11:0] length_base;
  logic [1:0]  length_state;

  assign length_base = (kind == KIND_MATCH[2:0]) ? 12'(PROB_LEN_CODER) : 12'(PROB_REP_LEN_CODER);
  assign length_state = (length_symbol > 9'd3) ? 2'd3 : length_symbol[1:0];

  // spec position base, SpecPos + base - slot - 1
  logic [11:0] spec_base;

  always_comb begin
    case (slot[3:0])
      4'd4: spec_base = 12'(PROB_SPEC_POS - 1);
      4'd5: spec_base = 12'(PROB_SPEC_POS + 0);
      4'd6: spec_base = 12'(PROB_SPEC_POS + 1);
      4'd7: spec_base = 12'(PROB_SPEC_POS + 4);
      4'd8: spec_base = 12'(PROB_SPEC_POS + 7);
      4'd9: spec_base = 12'(PROB_SPEC_POS + 14);
      4'd10: spec_base = 12'(PROB_SPEC_POS + 21);
      4'd11: spec_base = 12'(PROB_SPEC_POS + 36);
      4'd12: spec_base = 12'(PROB_SPEC_POS + 51);
      default: spec_base = 12'(PROB_SPEC_POS + 82);
    endcase
  end

  // decision of the current step
  logic [9:0] tree_offset;

  always_comb begin
    tree_offset = {2'd0, tree_node};
    if (step == STEP_LITERAL) begin
      tree_offset = {matching & match_bit, matching & ~match_bit, tree_node};
    end
  end

  always_comb begin
    issue_direct = 1'b0;
    issue_bit = tree_bit;
    issue_index = tree_base + {2'd0, tree_offset};
    case (step)
      STEP_IS_MATCH: begin
        issue_index = 12'(PROB_IS_MATCH) + {4'd0, lzma_state, 2'd0, position_state};
        issue_bit = (kind != KIND_LITERAL[2:0]);
      end
      STEP_IS_REP: begin
        issue_index = 12'(PROB_IS_REP) + {8'd0, lzma_state};
        issue_bit = (kind != KIND_MATCH[2:0]);
      end
      STEP_REP_G0: begin
        issue_index = 12'(PROB_IS_REP_G0) + {8'd0, lzma_state};
        issue_bit = kind[2];
      end
      STEP_REP0_LONG: begin
        issue_index = 12'(PROB_IS_REP0_LONG) + {4'd0, lzma_state, 2'd0, position_state};
        issue_bit = (kind == KIND_REP0[2:0]);
      end
      STEP_REP_G1: begin
        issue_index = 12'(PROB_IS_REP_G1) + {8'd0, lzma_state};
        issue_bit = (kind != KIND_REP1[2:0]);
      end
      STEP_REP_G2: begin
        issue_index = 12'(PROB_IS_REP_G2) + {8'd0, lzma_state};
        issue_bit = (kind == KIND_REP3[2:0]);
      end
      STEP_CHOICE: begin
        issue_index = length_base;
        issue_bit = (length_symbol >= 9'd8);
      end
      STEP_CHOICE2: begin
        issue_index = length_base + 12'd1;
        issue_bit = (length_symbol >= 9'd16);
      end
      STEP_DIRECT: begin
        issue_direct = 1'b1;
      end
      STEP_LITERAL: begin
        issue_bit = current_byte[7];
      end
      default: begin
      end
    endcase
  end

  // state after the token
  logic [3:0] literal_next_state;
  logic       state_is_literal;

  assign state_is_literal = (lzma_state < 4'd7);

  always_comb begin
    if (lzma_state < 4'd4) begin
      literal_next_state = 4'd0;
    end else if (lzma_state < 4'd10) begin
      literal_next_state = lzma_state - 4'd3;
    end else begin
      literal_next_state = lzma_state - 4'd6;
    end
  end

  // step sequencing
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      step <= STEP_LOAD;
      lzma_state <= '0;
      position_state <= '0;
      kind <= '0;
      literals_left <= '0;
      length_symbol <= '0;
      distance <= '0;
      slot <= '0;
      footer_bits <= '0;
      tree_base <= '0;
      tree_node <= '0;
      bits_left <= '0;
      bit_value <= '0;
      reverse <= 1'b0;
      current_byte <= '0;
      match_byte <= '0;
      matching <= 1'b0;
    end else begin
      if (load_token) begin
        kind <= command_head[26:24];
        literals_left <= command_head[23:12];
        length_symbol <= command_head[20:12];
        distance <= head_distance;
        slot <= head_slot;
        footer_bits <= head_footer_bits;
      end
      if (load_literal) begin
        current_byte <= byte_head[15:8];
        match_byte <= byte_head[7:0];
        matching <= ~state_is_literal;
        if (~load_token) begin
          literals_left <= literals_left - 12'd1;
        end
      end
      if (load_token | load_literal) begin
        step <= STEP_IS_MATCH;
      end

      if (issue) begin
        case (step)
          STEP_IS_MATCH: begin
            if (kind == KIND_LITERAL[2:0]) begin
              step <= STEP_LITERAL;
              tree_base <= 12'(PROB_LITERAL);
              tree_node <= 8'd1;
              bits_left <= 4'd8;
            end else begin
              step <= STEP_IS_REP;
            end
          end
          STEP_IS_REP: begin
            step <= (kind == KIND_MATCH[2:0]) ? STEP_CHOICE : STEP_REP_G0;
          end
          STEP_REP_G0: begin
            step <= kind[2] ? STEP_REP_G1 : STEP_REP0_LONG;
          end
          STEP_REP0_LONG: begin
            if (kind == KIND_SHORT_REP[2:0]) begin
              step <= STEP_LOAD;
              lzma_state <= state_is_literal ? 4'd9 : 4'd11;
              position_state <= position_state + 2'd1;
            end else begin
              step <= STEP_CHOICE;
            end
          end
          STEP_REP_G1: begin
            step <= (kind == KIND_REP1[2:0]) ? STEP_CHOICE : STEP_REP_G2;
          end
          STEP_REP_G2: begin
            step <= STEP_CHOICE;
          end
          STEP_CHOICE: begin
            if (length_symbol < 9'd8) begin
              step <= STEP_LENGTH_TREE;
              tree_base <= length_base + 12'd2 + {7'd0, position_state, 3'd0};
              tree_node <= 8'd1;
              bits_left <= 4'd3;
              bit_value <= {length_symbol[2:0], 7'd0};
              reverse <= 1'b0;
            end else begin
              step <= STEP_CHOICE2;
            end
          end
          STEP_CHOICE2: begin
            step <= STEP_LENGTH_TREE;
            tree_node <= 8'd1;
            reverse <= 1'b0;
            if (length_symbol < 9'd16) begin
              tree_base <= length_base + 12'd130 + {7'd0, position_state, 3'd0};
              bits_left <= 4'd3;
              bit_value <= {length_symbol[2:0], 7'd0};
            end else begin
              tree_base <= length_base + 12'd258;
              bits_left <= 4'd8;
              bit_value <= {length_symbol[7:0] - 8'd16, 2'd0};
            end
          end
          STEP_LENGTH_TREE: begin
            tree_node <= {tree_node[6:0], tree_bit};
            bit_value <= {bit_value[8:0], 1'b0};
            bits_left <= bits_left - 4'd1;
            if (last_bit) begin
              if (kind == KIND_MATCH[2:0]) begin
                step <= STEP_SLOT;
                tree_base <= 12'(PROB_POS_SLOT) + {4'd0, length_state, 6'd0};
                tree_node <= 8'd1;
                bits_left <= 4'd6;
                bit_value <= {1'b0, slot, 4'd0};
              end else begin
                step <= STEP_LOAD;
                lzma_state <= state_is_literal ? 4'd8 : 4'd11;
                position_state <= position_state + length_symbol[1:0] + 2'd2;
              end
            end
          end
          STEP_SLOT: begin
            tree_node <= {tree_node[6:0], tree_bit};
            bit_value <= {bit_value[8:0], 1'b0};
            bits_left <= bits_left - 4'd1;
            if (last_bit) begin
              tree_node <= 8'd1;
              if (slot < 5'd4) begin
                step <= STEP_LOAD;
                lzma_state <= state_is_literal ? 4'd7 : 4'd10;
                position_state <= position_state + length_symbol[1:0] + 2'd2;
              end else if (slot < 5'd14) begin
                step <= STEP_SPEC;
                tree_base <= spec_base;
                bits_left <= footer_bits;
                bit_value <= distance[9:0];
                reverse <= 1'b1;
              end else begin
                step <= STEP_DIRECT;
                bits_left <= footer_bits - 4'd4;
                bit_value <= distance[9:0] << (4'd10 - footer_bits);
                reverse <= 1'b0;
              end
            end
          end
          STEP_SPEC, STEP_ALIGN: begin
            tree_node <= {tree_node[6:0], tree_bit};
            bit_value <= {1'b0, bit_value[9:1]};
            bits_left <= bits_left - 4'd1;
            if (last_bit) begin
              step <= STEP_LOAD;
              lzma_state <= state_is_literal ? 4'd7 : 4'd10;
              position_state <= position_state + length_symbol[1:0] + 2'd2;
            end
          end
          STEP_DIRECT: begin
            bit_value <= {bit_value[8:0], 1'b0};
            bits_left <= bits_left - 4'd1;
            if (last_bit) begin
              step <= STEP_ALIGN;
              tree_base <= 12'(PROB_ALIGN);
              tree_node <= 8'd1;
              bits_left <= 4'd4;
              bit_value <= {6'd0, distance[3:0]};
              reverse <= 1'b1;
            end
          end
          STEP_LITERAL: begin
            tree_node <= {tree_node[6:0], current_byte[7]};
            current_byte <= {current_byte[6:0], 1'b0};
            match_byte <= {match_byte[6:0], 1'b0};
            matching <= matching & (match_bit == current_byte[7]);
            bits_left <= bits_left - 4'd1;
            if (last_bit) begin
              step <= STEP_LOAD;
              lzma_state <= literal_next_state;
              position_state <= position_state + 2'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // index to row and field, two registered stages
  logic        index_valid;
  logic [11:0] index_value;
  logic        index_bit;
  logic        index_direct;
  logic        row_valid;
  logic [11:0] row_index;
  logic [7:0]  row_value;
  logic        row_bit;
  logic        row_direct;
  logic [21:0] row_product;
  logic [3:0]  row_times_eleven;
  logic [3:0]  field_value;

  // index * 745 >> 13 equals index / 11 for every index below 2,614
  assign row_product = {10'd0, index_value} * 22'd745;
  assign row_times_eleven = row_value[3:0] * 4'd11;
  assign field_value = row_index[3:0] - row_times_eleven;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      index_valid <= 1'b0;
      index_value <= '0;
      index_bit <= 1'b0;
      index_direct <= 1'b0;
      row_valid <= 1'b0;
      row_index <= '0;
      row_value <= '0;
      row_bit <= 1'b0;
      row_direct <= 1'b0;
    end else begin
      index_valid <= issue;
      index_value <= issue_index;
      index_bit <= issue_bit;
      index_direct <= issue_direct;
      row_valid <= index_valid;
      row_index <= index_value;
      row_value <= row_product[20:13];
      row_bit <= index_bit;
      row_direct <= index_direct;
    end
  end

  // decision queue
  logic [13:0] queue_head;

  lze_fifo #(.WIDTH(14), .DEPTH(CREDITS)) u_decision_queue (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .push      (row_valid),
    .push_data ({row_value, field_value, row_bit, row_direct}),
    .pop       (decision_pop),
    .head      (queue_head),
    .not_empty (decision_valid),
    .full      (),
    .count     ()
  );

  assign decision_row = queue_head[13:6];
  assign decision_field = queue_head[5:2];
  assign decision_bit = queue_head[1];
  assign decision_direct = queue_head[0];

  // issue credits
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      credits <= '0;
    end else begin
      credits <= credits + {2'd0, issue} - {2'd0, decision_pop & decision_valid};
    end
  end

  assign idle = (step == STEP_LOAD) & ~run_active & ~command_available & (credits == 3'd0);

endmodule
