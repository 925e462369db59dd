// Encoder lane, one chunk at a time, on its own gated clock.
// The raw beats are written to the raw RAM while the probability rows are
// reset. Then we walk the chunk's tokens, code them through the sequencer,
// probability store, range coder and byte writer, flush, and wait for the
// packer to read the coded or raw RAM and release the lane. A bad chunk, a
// STORE_ALL chunk and a chunk that can no longer beat its raw size are still
// walked to tlast but go out stored.
module lze_lane
  import lze_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load_valid,
  input  logic [127:0] load_data,
  input  logic         load_last,
  input  logic [4:0]   load_bytes,
  input  logic         load_end_stream,
  input  logic         load_store_all,
  output logic         lane_free,

  input  logic         token_valid,
  input  logic [63:0]  token_data,
  input  logic         token_last,
  output logic         token_pop,

  output logic         pack_ready,
  output logic         pack_stored,
  output logic         pack_bad,
  output logic         pack_end_stream,
  output logic [12:0]  pack_raw_bytes,
  output logic [12:0]  pack_coded_bytes,
  input  logic         pack_read,
  input  logic [7:0]   pack_addr,
  input  logic         pack_from_raw,
  output logic         pack_data_valid,
  output logic [127:0] pack_data,
  input  logic         pack_release
);

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_LOAD,
    LANE_CODE,
    LANE_FLUSH,
    LANE_DRAIN,
    LANE_DONE
  } lane_state_t;

  lane_state_t state;
  logic        lane_clk;
  logic        gate_enable;

  // lane clock gate, opened by reset, activity and pending work
  logic        queue_not_empty;
  logic        pack_busy;

  // The gate stays open until lane_free is set, because reset clears it and an idle lane sets it only on a
  // clock edge of its own.
  assign gate_enable = rst | ~lane_free | (state != LANE_IDLE) | queue_not_empty | token_pop | pack_busy | token_valid |
                       load_valid;

  lze_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // chunk registers
  logic [15:0] lane_chunk;
  logic [7:0]  load_beat;
  logic        load_done;
  logic [12:0] chunk_size;
  logic        store_all;
  logic        end_stream;
  logic        stopped;
  logic [12:0] shift_total;
  logic        chunk_start;
  logic        load_write;

  assign chunk_start = (state == LANE_IDLE) & load_valid;
  assign load_write = load_valid & ((state == LANE_IDLE) | ((state == LANE_LOAD) & ~load_done));

  // token queue and walker
  logic        queue_head_valid;
  logic [3:0]  queue_head_kind;
  logic [11:0] queue_head_count;
  logic [11:0] queue_head_distance;
  logic [15:0] queue_head_chunk;
  logic        queue_head_reserved;
  logic        queue_head_last;
  logic        queue_pop;

  lze_token_queue u_token_queue (
    .clk           (lane_clk),
    .rst           (rst),
    .push          (token_valid),
    .push_token    (token_data),
    .push_last     (token_last),
    .pop           (queue_pop),
    .head_valid    (queue_head_valid),
    .head_kind     (queue_head_kind),
    .head_count    (queue_head_count),
    .head_distance (queue_head_distance),
    .head_chunk    (queue_head_chunk),
    .head_reserved (queue_head_reserved),
    .head_last     (queue_head_last),
    .not_empty     (queue_not_empty)
  );

  logic        walking;
  logic        coding;
  logic        command_ready;
  logic        command_push;
  logic [2:0]  command_kind;
  logic [11:0] command_count;
  logic [11:0] command_distance;
  logic [11:0] command_position;
  logic [11:0] command_rep0;
  logic        bad;
  logic        walk_done;

  assign walking = (state == LANE_CODE);
  assign coding = ~store_all & ~bad & ~stopped;

  lze_token_check u_token_check (
    .clk              (lane_clk),
    .rst              (rst),
    .chunk_start      (chunk_start),
    .walking          (walking),
    .coding           (coding),
    .lane_chunk       (lane_chunk),
    .chunk_size       (chunk_size),
    .head_valid       (queue_head_valid),
    .head_kind        (queue_head_kind),
    .head_count       (queue_head_count),
    .head_distance    (queue_head_distance),
    .head_chunk       (queue_head_chunk),
    .head_reserved    (queue_head_reserved),
    .head_last        (queue_head_last),
    .pop              (queue_pop),
    .command_ready    (command_ready),
    .command_push     (command_push),
    .command_kind     (command_kind),
    .command_count    (command_count),
    .command_distance (command_distance),
    .command_position (command_position),
    .command_rep0     (command_rep0),
    .bad              (bad),
    .walk_done        (walk_done)
  );

  // coding units, held clear unless the chunk is being coded
  logic         code_clear;
  logic         seq_raw_read;
  logic [7:0]   seq_raw_address;
  logic [127:0] raw_read_data;
  logic         decision_valid;
  logic [7:0]   decision_row;
  logic [3:0]   decision_field;
  logic         decision_bit;
  logic         decision_direct;
  logic         decision_pop;
  logic         seq_idle;

  assign code_clear = ~coding | ((state != LANE_CODE) & (state != LANE_FLUSH) & (state != LANE_DRAIN));

  lze_seq u_seq (
    .clk              (lane_clk),
    .rst              (rst),
    .clear            (code_clear),
    .command_push     (command_push),
    .command_kind     (command_kind),
    .command_count    (command_count),
    .command_distance (command_distance),
    .command_position (command_position),
    .command_rep0     (command_rep0),
    .command_ready    (command_ready),
    .raw_read         (seq_raw_read),
    .raw_address      (seq_raw_address),
    .raw_data         (raw_read_data),
    .decision_valid   (decision_valid),
    .decision_row     (decision_row),
    .decision_field   (decision_field),
    .decision_bit     (decision_bit),
    .decision_direct  (decision_direct),
    .decision_pop     (decision_pop),
    .idle             (seq_idle)
  );

  logic        hold;
  logic        prob_init_busy;
  logic        prob_valid;
  logic [10:0] prob_value;
  logic        prob_bit;
  logic        prob_direct;
  logic        prob_busy;

  lze_prob u_prob (
    .clk             (lane_clk),
    .rst             (rst),
    .clear           (code_clear),
    .hold            (hold),
    .init_start      (chunk_start),
    .init_busy       (prob_init_busy),
    .decision_valid  (decision_valid),
    .decision_row    (decision_row),
    .decision_field  (decision_field),
    .decision_bit    (decision_bit),
    .decision_direct (decision_direct),
    .decision_pop    (decision_pop),
    .out_valid       (prob_valid),
    .out_probability (prob_value),
    .out_bit         (prob_bit),
    .out_direct      (prob_direct),
    .busy            (prob_busy)
  );

  logic       flush_start;
  logic       flush_done;
  logic       shift_valid;
  logic [8:0] shift_value;
  logic       rc_busy;

  lze_rc u_rc (
    .clk            (lane_clk),
    .rst            (rst),
    .clear          (code_clear),
    .hold           (hold),
    .in_valid       (prob_valid),
    .in_probability (prob_value),
    .in_bit         (prob_bit),
    .in_direct      (prob_direct),
    .flush_start    (flush_start),
    .flush_done     (flush_done),
    .shift_valid    (shift_valid),
    .shift_value    (shift_value),
    .busy           (rc_busy)
  );

  logic         drained;
  logic         coded_write;
  logic [7:0]   coded_write_address;
  logic [127:0] coded_write_data;
  logic [12:0]  coded_bytes;

  lze_bytes u_bytes (
    .clk            (lane_clk),
    .rst            (rst),
    .clear          (code_clear),
    .shift_valid    (shift_valid),
    .shift_value    (shift_value),
    .hold           (hold),
    .drain          (state == LANE_DRAIN),
    .drained        (drained),
    .ram_write      (coded_write),
    .ram_address    (coded_write_address),
    .ram_write_data (coded_write_data),
    .byte_count     (coded_bytes)
  );

  // lane control
  logic code_finished;
  logic stop_now;
  logic stored_final;

  assign code_finished = walk_done & seq_idle & ~prob_busy & ~rc_busy;
  assign flush_start = (state == LANE_CODE) & coding & code_finished;
  assign stop_now = ({1'b0, shift_total} + 14'd7 >= {1'b0, chunk_size});
  assign stored_final = store_all | bad | stopped | ({1'b0, coded_bytes} + 14'd2 >= {1'b0, chunk_size});

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      state <= LANE_IDLE;
      lane_free <= 1'b0;
      lane_chunk <= 16'(INDEX);
      load_beat <= '0;
      load_done <= 1'b0;
      chunk_size <= '0;
      store_all <= 1'b0;
      end_stream <= 1'b0;
      stopped <= 1'b0;
      shift_total <= '0;
      pack_stored <= 1'b0;
      pack_bad <= 1'b0;
      pack_coded_bytes <= '0;
    end else begin
      lane_free <= 1'b0;

      // raw load
      if (load_write) begin
        load_beat <= load_beat + 8'd1;
        if (load_last) begin
          load_done <= 1'b1;
          chunk_size <= {load_beat, 4'd0} + {8'd0, load_bytes};
          end_stream <= load_end_stream;
        end
      end

      // shifts so far, for the size stop
      if (shift_valid) begin
        shift_total <= shift_total + 13'd1;
      end

      case (state)
        LANE_IDLE: begin
          lane_free <= ~load_valid;
          if (load_valid) begin
            state <= LANE_LOAD;
            load_beat <= 8'd1;
            load_done <= load_last;
            chunk_size <= {8'd0, load_bytes};
            store_all <= load_store_all;
            end_stream <= load_end_stream;
            stopped <= 1'b0;
            shift_total <= '0;
          end
        end
        LANE_LOAD: begin
          if (load_done & ~prob_init_busy) begin
            state <= LANE_CODE;
          end
        end
        LANE_CODE: begin
          if (coding & stop_now & ~flush_start) begin
            stopped <= 1'b1;
          end
          if (walk_done & ~coding) begin
            state <= LANE_DONE;
            pack_stored <= 1'b1;
            pack_bad <= bad;
            pack_coded_bytes <= '0;
          end else if (flush_start) begin
            state <= LANE_FLUSH;
          end
        end
        LANE_FLUSH: begin
          if (flush_done) begin
            state <= LANE_DRAIN;
          end
        end
        LANE_DRAIN: begin
          if (drained) begin
            state <= LANE_DONE;
            pack_stored <= stored_final;
            pack_bad <= 1'b0;
            pack_coded_bytes <= stored_final ? 13'd0 : coded_bytes;
          end
        end
        default: begin
          if (pack_release) begin
            state <= LANE_IDLE;
            lane_free <= 1'b1;
            lane_chunk <= lane_chunk + 16'(LANES);
          end
        end
      endcase
    end
  end

  assign pack_ready = (state == LANE_DONE);
  assign pack_end_stream = end_stream;
  assign pack_raw_bytes = chunk_size;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      token_pop <= 1'b0;
    end else begin
      token_pop <= queue_pop;
    end
  end

  // pack port, three registered stages
  logic [127:0] coded_read_data;
  logic       pack_read_stage;
  logic [7:0] pack_address_stage;
  logic       pack_raw_stage;
  logic       pack_data_stage;
  logic       pack_data_raw;

  assign pack_busy = pack_read_stage | pack_data_stage | pack_data_valid;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      pack_read_stage <= 1'b0;
      pack_address_stage <= '0;
      pack_raw_stage <= 1'b0;
      pack_data_stage <= 1'b0;
      pack_data_raw <= 1'b0;
      pack_data_valid <= 1'b0;
      pack_data <= '0;
    end else begin
      pack_read_stage <= pack_read;
      pack_address_stage <= pack_addr;
      pack_raw_stage <= pack_from_raw;
      pack_data_stage <= pack_read_stage;
      pack_data_raw <= pack_raw_stage;
      pack_data_valid <= pack_data_stage;
      if (pack_data_stage) begin
        pack_data <= pack_data_raw ? raw_read_data : coded_read_data;
      end else begin
        pack_data <= '0;
      end
    end
  end

  // raw RAM: load, literal fetch, pack
  logic         raw_read;
  logic         raw_write;
  logic [7:0]   raw_address;

  always_comb begin
    raw_read = 1'b0;
    raw_write = 1'b0;
    raw_address = seq_raw_address;
    if (pack_read_stage) begin
      raw_read = pack_raw_stage;
      raw_address = pack_address_stage;
    end else if (load_write) begin
      raw_write = 1'b1;
      raw_address = (state == LANE_IDLE) ? 8'd0 : load_beat;
    end else begin
      raw_read = seq_raw_read;
    end
  end

  lze_ram u_raw_ram (
    .clk        (lane_clk),
    .read       (raw_read),
    .write      (raw_write),
    .address    (raw_address),
    .write_data (load_data),
    .read_data  (raw_read_data)
  );

  // coded RAM: byte writer, pack
  logic       coded_read;
  logic [7:0] coded_address;

  assign coded_read = pack_read_stage & ~pack_raw_stage;
  assign coded_address = pack_read_stage ? pack_address_stage : coded_write_address;

  lze_ram u_coded_ram (
    .clk        (lane_clk),
    .read       (coded_read),
    .write      (coded_write & ~pack_read_stage),
    .address    (coded_address),
    .write_data (coded_write_data),
    .read_data  (coded_read_data)
  );

endmodule
